// Corner weight w and weighted height w*h, pipelined beside the bank read.
module tile_weight (
    input  logic               clk,
    input  logic               rst_q,

    input  logic               issue_update,
    input  logic [8:0]         footprint,          // a * b of the issuing operation
    input  logic [7:0]         range_weight,
    input  logic [15:0]        height,

    output logic signed [15:0] update_height,      // stage 2, zero unless an update
    output logic [11:0]        weight,             // stage 5, zero unless an update
    output logic signed [27:0] weighted_height,    // stage 5
    output logic signed [29:0] halving_height      // stage 5, (2 * w + 1) * h
);

    // STAGE 0
    logic        update_0;
    logic [8:0]  footprint_0;
    logic [7:0]  range_0;
    logic [15:0] height_0;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            update_0    <= 1'b0;
            footprint_0 <= 9'd0;
            range_0     <= 8'd0;
            height_0    <= 16'd0;
        end else begin
            update_0    <= issue_update;
            footprint_0 <= footprint;
            range_0     <= range_weight;
            height_0    <= height;
        end
    end

    // STAGE 1: w_range * a * b in carry-save form
    logic [16:0] range_row   [9];
    logic [16:0] range_level1 [6];
    logic [16:0] range_level2 [4];
    logic [16:0] range_level3 [3];
    logic [16:0] range_level4 [2];

    always_comb begin
        for (int j = 0; j < 9; j++)
            range_row[j] = (update_0 & footprint_0[j]) ? {9'd0, range_0} << j : 17'd0;
        for (int i = 0; i < 3; i++) begin
            range_level1[2*i]   = range_row[3*i] ^ range_row[3*i+1] ^ range_row[3*i+2];
            range_level1[2*i+1] = ((range_row[3*i] & range_row[3*i+1]) | (range_row[3*i] & range_row[3*i+2])
                                | (range_row[3*i+1] & range_row[3*i+2])) << 1;
        end
        for (int i = 0; i < 2; i++) begin
            range_level2[2*i]   = range_level1[3*i] ^ range_level1[3*i+1] ^ range_level1[3*i+2];
            range_level2[2*i+1] = ((range_level1[3*i] & range_level1[3*i+1]) | (range_level1[3*i] & range_level1[3*i+2])
                                | (range_level1[3*i+1] & range_level1[3*i+2])) << 1;
        end
        range_level3[0] = range_level2[0] ^ range_level2[1] ^ range_level2[2];
        range_level3[1] = ((range_level2[0] & range_level2[1]) | (range_level2[0] & range_level2[2])
                        | (range_level2[1] & range_level2[2])) << 1;
        range_level3[2] = range_level2[3];
        range_level4[0] = range_level3[0] ^ range_level3[1] ^ range_level3[2];
        range_level4[1] = ((range_level3[0] & range_level3[1]) | (range_level3[0] & range_level3[2])
                        | (range_level3[1] & range_level3[2])) << 1;
    end

    logic [16:0] range_rows_1 [2];
    logic [15:0] height_1;
    logic        update_1;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            range_rows_1[0] <= 17'd0;
            range_rows_1[1] <= 17'd0;
            height_1        <= 16'd0;
            update_1        <= 1'b0;
        end else begin
            range_rows_1[0] <= range_level4[0];
            range_rows_1[1] <= range_level4[1];
            height_1        <= height_0;
            update_1        <= update_0;
        end
    end

    // STAGE 2: w
    logic [11:0] weight_2;
    logic [15:0] height_2;
    logic        update_2;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            weight_2 <= 12'd0;
            height_2 <= 16'd0;
            update_2 <= 1'b0;
        end else begin
            weight_2 <= 12'((range_rows_1[0] + range_rows_1[1]) >> 4);
            height_2 <= height_1;
            update_2 <= update_1;
        end
    end

    assign update_height = update_2 ? height_2 : 16'sd0;

    // STAGE 3: w * h, twelve signed rows reduced to four
    // The rows are two bits wider than w * h needs, so that the halving product below
    // can be formed from them.
    logic [29:0] height_wide;
    logic [29:0] height_row    [12];
    logic [29:0] height_level1 [8];
    logic [29:0] height_level2 [6];
    logic [29:0] height_level3 [4];

    assign height_wide = {{14{height_2[15]}}, height_2};

    always_comb begin
        for (int j = 0; j < 12; j++)
            height_row[j] = weight_2[j] ? height_wide << j : 30'd0;
        for (int i = 0; i < 4; i++) begin
            height_level1[2*i]   = height_row[3*i] ^ height_row[3*i+1] ^ height_row[3*i+2];
            height_level1[2*i+1] = ((height_row[3*i] & height_row[3*i+1]) | (height_row[3*i] & height_row[3*i+2])
                                 | (height_row[3*i+1] & height_row[3*i+2])) << 1;
        end
        for (int i = 0; i < 2; i++) begin
            height_level2[2*i]   = height_level1[3*i] ^ height_level1[3*i+1] ^ height_level1[3*i+2];
            height_level2[2*i+1] = ((height_level1[3*i] & height_level1[3*i+1]) | (height_level1[3*i] & height_level1[3*i+2])
                                 | (height_level1[3*i+1] & height_level1[3*i+2])) << 1;
        end
        height_level2[4] = height_level1[6];
        height_level2[5] = height_level1[7];
        for (int i = 0; i < 2; i++) begin
            height_level3[2*i]   = height_level2[3*i] ^ height_level2[3*i+1] ^ height_level2[3*i+2];
            height_level3[2*i+1] = ((height_level2[3*i] & height_level2[3*i+1]) | (height_level2[3*i] & height_level2[3*i+2])
                                 | (height_level2[3*i+1] & height_level2[3*i+2])) << 1;
        end
    end

    logic [29:0] height_rows_3 [4];
    logic [11:0] weight_3;
    logic [15:0] height_3;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            for (int i = 0; i < 4; i++)
                height_rows_3[i] <= 30'd0;
            weight_3 <= 12'd0;
            height_3 <= 16'd0;
        end else begin
            for (int i = 0; i < 4; i++)
                height_rows_3[i] <= height_level3[i];
            weight_3 <= weight_2;
            height_3 <= update_2 ? height_2 : 16'd0;
        end
    end

    // STAGE 4: four rows to two
    logic [29:0] height_level4 [3];
    logic [29:0] height_level5 [2];

    always_comb begin
        height_level4[0] = height_rows_3[0] ^ height_rows_3[1] ^ height_rows_3[2];
        height_level4[1] = ((height_rows_3[0] & height_rows_3[1]) | (height_rows_3[0] & height_rows_3[2])
                         | (height_rows_3[1] & height_rows_3[2])) << 1;
        height_level4[2] = height_rows_3[3];
        height_level5[0] = height_level4[0] ^ height_level4[1] ^ height_level4[2];
        height_level5[1] = ((height_level4[0] & height_level4[1]) | (height_level4[0] & height_level4[2])
                         | (height_level4[1] & height_level4[2])) << 1;
    end

    logic [29:0] height_rows_4 [2];
    logic [11:0] weight_4;
    logic [15:0] height_4;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            height_rows_4[0] <= 30'd0;
            height_rows_4[1] <= 30'd0;
            weight_4         <= 12'd0;
            height_4         <= 16'd0;
        end else begin
            height_rows_4[0] <= height_level5[0];
            height_rows_4[1] <= height_level5[1];
            weight_4         <= weight_3;
            height_4         <= height_3;
        end
    end

    // STAGE 5: (2 * w + 1) * h for the halving, from both rows doubled and h
    logic [29:0] odd_row    [3];
    logic [29:0] odd_level  [2];

    assign odd_row[0]   = height_rows_4[0] << 1;
    assign odd_row[1]   = height_rows_4[1] << 1;
    assign odd_row[2]   = {{14{height_4[15]}}, height_4};
    assign odd_level[0] = odd_row[0] ^ odd_row[1] ^ odd_row[2];
    assign odd_level[1] = ((odd_row[0] & odd_row[1]) | (odd_row[0] & odd_row[2]) | (odd_row[1] & odd_row[2])) << 1;

    // STAGE 5: w * h, carry-select at bit 14
    logic [14:0] product_low;
    logic [13:0] product_high;
    logic [13:0] product_high_carry;

    assign product_low        = {1'b0, height_rows_4[0][13:0]} + {1'b0, height_rows_4[1][13:0]};
    assign product_high       = height_rows_4[0][27:14] + height_rows_4[1][27:14];
    assign product_high_carry = height_rows_4[0][27:14] + height_rows_4[1][27:14] + 14'd1;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            weight          <= 12'd0;
            weighted_height <= 28'sd0;
            halving_height  <= 30'sd0;
        end else begin
            weight          <= weight_4;
            weighted_height <= {product_low[14] ? product_high_carry : product_high, product_low[13:0]};
            halving_height  <= odd_level[0] + odd_level[1];
        end
    end

endmodule
