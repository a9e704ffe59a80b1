// Lazy decay of the cell read from a bank, merged with forwarded results.
module tile_decay
    import elevation_pkg::*;
(
    input  logic        clk,
    input  logic        rst_q,
    input  logic [7:0]  frame,

    // STAGE 2
    input  logic [63:0] bank_data [8],      // read data registers
    input  logic [7:0]  data_select,

    // STAGE 3
    input  logic        decay_clear,
    input  logic [3:0]  decay_forward,
    input  logic [35:0] history_sum    [4],
    input  logic [19:0] history_weight [4],
    input  logic [3:0]  history_empty,

    // STAGE 4
    output logic [35:0] operand_sum,
    output logic [19:0] operand_weight,
    output logic        operand_empty
);

    // k[d] = round(256 * 2^(-d/8))
    function automatic logic [8:0] decay_factor(input logic [4:0] distance);
        case (distance)
            5'd0:  decay_factor = 9'd256;
            5'd1:  decay_factor = 9'd235;
            5'd2:  decay_factor = 9'd215;
            5'd3:  decay_factor = 9'd197;
            5'd4:  decay_factor = 9'd181;
            5'd5:  decay_factor = 9'd166;
            5'd6:  decay_factor = 9'd152;
            5'd7:  decay_factor = 9'd140;
            5'd8:  decay_factor = 9'd128;
            5'd9:  decay_factor = 9'd117;
            5'd10: decay_factor = 9'd108;
            5'd11: decay_factor = 9'd99;
            5'd12: decay_factor = 9'd91;
            5'd13: decay_factor = 9'd83;
            5'd14: decay_factor = 9'd76;
            5'd15: decay_factor = 9'd70;
            5'd16: decay_factor = 9'd64;
            5'd17: decay_factor = 9'd59;
            5'd18: decay_factor = 9'd54;
            5'd19: decay_factor = 9'd49;
            5'd20: decay_factor = 9'd45;
            5'd21: decay_factor = 9'd41;
            5'd22: decay_factor = 9'd38;
            5'd23: decay_factor = 9'd35;
            5'd24: decay_factor = 9'd32;
            5'd25: decay_factor = 9'd29;
            5'd26: decay_factor = 9'd27;
            5'd27: decay_factor = 9'd25;
            5'd28: decay_factor = 9'd23;
            5'd29: decay_factor = 9'd21;
            5'd30: decay_factor = 9'd19;
            5'd31: decay_factor = 9'd17;
            default: decay_factor = 9'd0;
        endcase
    endfunction

    // Largest W that decays to zero, floor(127 / k[d])
    function automatic logic [2:0] zero_limit(input logic [4:0] distance);
        if (distance <= 5'd8)
            zero_limit = 3'd0;
        else if (distance <= 5'd16)
            zero_limit = 3'd1;
        else if (distance <= 5'd20)
            zero_limit = 3'd2;
        else if (distance <= 5'd24)
            zero_limit = 3'd3;
        else if (distance <= 5'd26)
            zero_limit = 3'd4;
        else if (distance <= 5'd28)
            zero_limit = 3'd5;
        else if (distance <= 5'd30)
            zero_limit = 3'd6;
        else
            zero_limit = 3'd7;
    endfunction

    // BANK SELECT
    logic [63:0] stored;

    always_comb begin
        stored = 64'd0;
        for (int b = 0; b < 8; b++)
            stored = stored | ({64{data_select[b]}} & bank_data[b]);
    end

    // FACTOR AND EMPTY TEST
    logic [35:0] sum;
    logic [19:0] weight;
    logic [7:0]  distance;
    logic [8:0]  factor;
    logic [2:0]  limit;
    logic        empty;

    assign sum      = stored[35:0];
    assign weight   = stored[55:36];
    assign distance = frame - stored[63:56];
    assign factor   = decay_factor(distance[4:0]);
    assign limit    = zero_limit(distance[4:0]);

    // Empty by age, by W = 0, or because W * k[d] rounds to zero.
    assign empty = (distance >= 8'(AGE_LIMIT)) | ((weight[19:3] == 17'd0) & (weight[2:0] <= limit));

    // PARTIAL PRODUCTS
    // Nine rows each: the factor bits, with k = 256 folded into row 7 since it
    // excludes every other bit, and the rounding constant 128.
    logic [43:0] sum_wide;
    logic [43:0] sum_row    [9];
    logic [28:0] weight_row [9];

    assign sum_wide = {{8{sum[35]}}, sum};

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            sum_row[j]    = factor[j] ? sum_wide << j : 44'd0;
            weight_row[j] = factor[j] ? {9'd0, weight} << j : 29'd0;
        end
        sum_row[7]    = factor[7] ? sum_wide << 7 : (factor[8] ? sum_wide << 8 : 44'd0);
        weight_row[7] = factor[7] ? {9'd0, weight} << 7 : (factor[8] ? {9'd0, weight} << 8 : 29'd0);
        sum_row[8]    = 44'd128;
        weight_row[8] = 29'd128;
    end

    // CARRY-SAVE LEVELS 1 AND 2
    logic [43:0] sum_level1    [6];
    logic [28:0] weight_level1 [6];
    logic [43:0] sum_level2    [4];
    logic [28:0] weight_level2 [4];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            sum_level1[2*i]      = sum_row[3*i] ^ sum_row[3*i+1] ^ sum_row[3*i+2];
            sum_level1[2*i+1]    = ((sum_row[3*i] & sum_row[3*i+1]) | (sum_row[3*i] & sum_row[3*i+2])
                                 | (sum_row[3*i+1] & sum_row[3*i+2])) << 1;
            weight_level1[2*i]   = weight_row[3*i] ^ weight_row[3*i+1] ^ weight_row[3*i+2];
            weight_level1[2*i+1] = ((weight_row[3*i] & weight_row[3*i+1]) | (weight_row[3*i] & weight_row[3*i+2])
                                 | (weight_row[3*i+1] & weight_row[3*i+2])) << 1;
        end
        for (int i = 0; i < 2; i++) begin
            sum_level2[2*i]      = sum_level1[3*i] ^ sum_level1[3*i+1] ^ sum_level1[3*i+2];
            sum_level2[2*i+1]    = ((sum_level1[3*i] & sum_level1[3*i+1]) | (sum_level1[3*i] & sum_level1[3*i+2])
                                 | (sum_level1[3*i+1] & sum_level1[3*i+2])) << 1;
            weight_level2[2*i]   = weight_level1[3*i] ^ weight_level1[3*i+1] ^ weight_level1[3*i+2];
            weight_level2[2*i+1] = ((weight_level1[3*i] & weight_level1[3*i+1]) | (weight_level1[3*i] & weight_level1[3*i+2])
                                 | (weight_level1[3*i+1] & weight_level1[3*i+2])) << 1;
        end
    end

    // STAGE 3 REGISTERS
    logic [43:0] sum_rows_3    [4];
    logic [28:0] weight_rows_3 [4];
    logic        empty_3;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            for (int i = 0; i < 4; i++) begin
                sum_rows_3[i]    <= 44'd0;
                weight_rows_3[i] <= 29'd0;
            end
            empty_3 <= 1'b1;
        end else begin
            for (int i = 0; i < 4; i++) begin
                sum_rows_3[i]    <= sum_level2[i];
                weight_rows_3[i] <= weight_level2[i];
            end
            empty_3 <= empty;
        end
    end

    // CARRY-SAVE LEVELS 3 AND 4
    logic [43:0] sum_level3    [2];
    logic [28:0] weight_level3 [2];
    logic [43:0] sum_level4    [2];
    logic [28:0] weight_level4 [2];

    assign sum_level3[0]    = sum_rows_3[0] ^ sum_rows_3[1] ^ sum_rows_3[2];
    assign sum_level3[1]    = ((sum_rows_3[0] & sum_rows_3[1]) | (sum_rows_3[0] & sum_rows_3[2])
                            | (sum_rows_3[1] & sum_rows_3[2])) << 1;
    assign weight_level3[0] = weight_rows_3[0] ^ weight_rows_3[1] ^ weight_rows_3[2];
    assign weight_level3[1] = ((weight_rows_3[0] & weight_rows_3[1]) | (weight_rows_3[0] & weight_rows_3[2])
                            | (weight_rows_3[1] & weight_rows_3[2])) << 1;

    assign sum_level4[0]    = sum_level3[0] ^ sum_level3[1] ^ sum_rows_3[3];
    assign sum_level4[1]    = ((sum_level3[0] & sum_level3[1]) | (sum_level3[0] & sum_rows_3[3])
                            | (sum_level3[1] & sum_rows_3[3])) << 1;
    assign weight_level4[0] = weight_level3[0] ^ weight_level3[1] ^ weight_rows_3[3];
    assign weight_level4[1] = ((weight_level3[0] & weight_level3[1]) | (weight_level3[0] & weight_rows_3[3])
                            | (weight_level3[1] & weight_rows_3[3])) << 1;

    // ROUNDED RESULT
    logic [35:0] decayed_sum;
    logic [19:0] decayed_weight;

    assign decayed_sum    = empty_3 ? 36'd0 : 36'((sum_level4[0] + sum_level4[1]) >> 8);
    assign decayed_weight = empty_3 ? 20'd0 : 20'((weight_level4[0] + weight_level4[1]) >> 8);

    // FORWARD MERGE
    logic [35:0] forward_sum;
    logic [19:0] forward_weight;
    logic        forward_empty;
    logic        forwarded;

    always_comb begin
        forward_sum    = 36'd0;
        forward_weight = 20'd0;
        for (int i = 0; i < 4; i++) begin
            forward_sum    = forward_sum | ({36{decay_forward[i]}} & history_sum[i]);
            forward_weight = forward_weight | ({20{decay_forward[i]}} & history_weight[i]);
        end
    end

    assign forward_empty = |(decay_forward & history_empty);
    assign forwarded     = |decay_forward;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            operand_sum    <= 36'd0;
            operand_weight <= 20'd0;
            operand_empty  <= 1'b1;
        end else if (decay_clear) begin
            operand_sum    <= 36'd0;
            operand_weight <= 20'd0;
            operand_empty  <= 1'b1;
        end else if (forwarded) begin
            operand_sum    <= forward_sum;
            operand_weight <= forward_weight;
            operand_empty  <= forward_empty;
        end else begin
            operand_sum    <= decayed_sum;
            operand_weight <= decayed_weight;
            operand_empty  <= empty_3;
        end
    end

endmodule
