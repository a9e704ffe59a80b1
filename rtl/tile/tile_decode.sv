// Turns one dispatched operation into this tile's queue entry.
module tile_decode
    import elevation_pkg::*;
(
    input  logic [1:0]               tile_id,   // {row parity, column parity}
    input  logic                     valid,
    input  logic [2:0]               op,
    input  logic [UPD_DATA_BITS-1:0] data,

    output logic                     is_point,      // owned corner, w not yet tested
    output logic                     weight_zero,
    output logic                     is_read,
    output logic                     is_clear,
    output logic                     is_refresh,
    output logic                     is_frame,
    output logic [2:0]               bank,
    output logic [7:0]               word,
    output logic [8:0]               footprint, // a * b, 0 to 256
    output logic [7:0]               range_weight,
    output logic [15:0]              payload    // height, or the READ tag in [7:0]
);

    // FIELDS
    logic [6:0]  ring_row;
    logic [5:0]  column;
    logic [4:0]  column_pair;
    logic        void_row;
    logic        void_column;
    logic [3:0]  fraction_x;
    logic [3:0]  fraction_y;
    logic [15:0] height;
    logic [7:0]  tag;

    assign ring_row     = data[F_ROW_LSB +: 7];
    assign column       = data[F_COL_LSB +: 6];
    assign column_pair  = data[F_COL_LSB +: 5];
    assign void_row     = data[F_VOID_R1];
    assign void_column  = data[F_VOID_C1];
    assign fraction_x   = data[F_FX_LSB +: 4];
    assign fraction_y   = data[F_FY_LSB +: 4];
    assign range_weight = data[F_WRANGE_LSB +: 8];
    assign height       = data[F_HEIGHT_LSB +: 16];
    assign tag          = data[F_TAG_LSB +: 8];

    // POINT CORNER
    logic       row_next;
    logic       column_next;
    logic [5:0] corner_row;
    logic [4:0] corner_column;
    logic [4:0] row_share;
    logic [4:0] column_share;
    logic       corner_void;

    assign row_next      = ring_row[0] ^ tile_id[1];
    assign column_next   = column[0] ^ tile_id[0];
    assign corner_row    = ring_row[6:1] + {5'd0, row_next & ring_row[0]};
    assign corner_column = column[5:1] + {4'd0, column_next & column[0]};
    assign row_share     = row_next ? {1'b0, fraction_x} : 5'd16 - {1'b0, fraction_x};
    assign column_share  = column_next ? {1'b0, fraction_y} : 5'd16 - {1'b0, fraction_y};
    assign corner_void   = (row_next & void_row) | (column_next & void_column);

    // WEIGHT ZERO TEST
    // w = (w_range * a * b) >> 4 is zero exactly when the product is below 16, so
    // with all three factors non-zero b must not exceed floor(15 / (a * w_range)).
    // A table of that bound keeps the test off the multiplier.
    function automatic logic [1023:0] product_limits();
        for (int i = 0; i < 16; i++) begin
            for (int j = 0; j < 16; j++) begin
                if (i == 0 || j == 0)
                    product_limits[(16 * i + j) * 4 +: 4] = 4'd15;
                else
                    product_limits[(16 * i + j) * 4 +: 4] = 4'(15 / (i * j));
            end
        end
    endfunction

    localparam logic [1023:0] PRODUCT_LIMIT = product_limits();

    logic [3:0] column_limit;
    logic       small_factors;
    logic       zero_factor;

    assign column_limit  = PRODUCT_LIMIT[{row_share[3:0], range_weight[3:0]} * 4 +: 4];
    assign small_factors = ~row_share[4] & ~column_share[4] & (range_weight[7:4] == 4'd0);
    assign zero_factor   = (row_share == 5'd0) | (column_share == 5'd0) | (range_weight == 8'd0);
    assign weight_zero   = zero_factor | (small_factors & (column_share[3:0] <= column_limit));

    logic [8:0] share_product;

    assign share_product = {4'd0, row_share} * {4'd0, column_share};

    // OWNERSHIP
    logic own_row;
    logic own_cell;

    assign own_row  = ring_row[0] == tile_id[1];
    assign own_cell = own_row & (column[0] == tile_id[0]);

    assign is_point   = valid & (op == OP_POINT) & ~corner_void;
    assign is_read    = valid & (op == OP_READ) & own_cell;
    assign is_clear   = valid & (op == OP_CLEAR) & own_row;
    assign is_refresh = valid & (op == OP_REFRESH) & own_row;
    assign is_frame   = valid & (op == OP_FRAME);

    // CELL ADDRESS
    logic [5:0] tile_row;
    logic [4:0] tile_column;

    always_comb begin
        tile_row    = ring_row[6:1];
        tile_column = column[5:1];
        if (op == OP_POINT) begin
            tile_row    = corner_row;
            tile_column = corner_column;
        end else if (op == OP_CLEAR || op == OP_REFRESH) begin
            tile_column = column_pair;
        end
    end

    assign bank = tile_column[2:0] + tile_row[2:0];
    assign word = {tile_row, tile_column[4:3]};

    assign footprint = share_product;
    assign payload   = (op == OP_READ) ? {8'd0, tag} : height;

endmodule
