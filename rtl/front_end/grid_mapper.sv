// Grid mapping of a transformed point and assembly of the point word.
module grid_mapper
    import elevation_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic signed [32:0] point_x,         // stage 14, 33 bits, not clamped
    input  logic signed [32:0] point_y,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic signed [32:0] point_z,
    input  logic        [7:0]  weight,
    input  logic               word_valid,
    input  logic        [1:0]  word_kind,
    input  logic               header_valid,
    input  logic        [2:0]  header_index,
    input  logic        [15:0] header_high,

    output logic               write_valid,     // stage 15, FIFO write register
    output logic        [63:0] write_word
);

    // ROW BASE
    // Header beat 4 carries B in its upper half.
    logic [15:0] row_base;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_base <= '0;
        end else if (header_valid && (header_index == 3'd4)) begin
            row_base <= header_high;
        end
    end

    // FIELDS
    logic        in_window;
    logic [6:0]  row;
    logic [5:0]  column;
    logic [6:0]  ring_row;
    logic [15:0] height;

    assign in_window = (point_x[32:15] == 18'd0) && (point_y[32:14] == 19'd0);
    assign row       = point_x[14:8];
    assign column    = point_y[13:8];
    assign ring_row  = row + row_base[6:0];

    always_comb begin
        if ((point_z[32:15] == 18'h00000) || (point_z[32:15] == 18'h3ffff)) begin
            height = point_z[15:0];
        end else begin
            height = point_z[32] ? 16'h8000 : 16'h7fff;
        end
    end

    // WORD
    logic [46:0] point_payload;
    logic [46:0] next_payload;
    logic        next_valid;

    always_comb begin
        point_payload = '0;
        point_payload[F_ROW_LSB +: 7]     = ring_row;
        point_payload[F_COL_LSB +: 6]     = column;
        point_payload[F_VOID_R1]          = row == 7'd127;
        point_payload[F_VOID_C1]          = column == 6'd63;
        point_payload[F_FX_LSB +: 4]      = point_x[7:4];
        point_payload[F_FY_LSB +: 4]      = point_y[7:4];
        point_payload[F_WRANGE_LSB +: 8]  = weight;
        point_payload[F_HEIGHT_LSB +: 16] = height;
    end

    always_comb begin
        next_valid   = word_valid;
        next_payload = '0;
        case (word_kind)
            PT_POINT: begin
                next_valid   = word_valid && in_window;
                next_payload = point_payload;
            end
            PT_START: begin
                next_payload = {31'd0, row_base};
            end
            default: begin
            end
        endcase
    end

    logic [1:0]  kind;
    logic [46:0] payload;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            kind        <= PT_POINT;
            payload     <= '0;
        end else begin
            write_valid <= next_valid;
            kind        <= word_kind;
            payload     <= next_payload;
        end
    end

    assign write_word = {kind, 15'd0, payload};

endmodule
