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
    input  logic        merge_clear,
    input  logic [3:0]  merge_forward,
    input  logic [35:0] history_sum    [4],
    input  logic [19:0] history_weight [4],
    input  logic [3:0]  history_empty,

    // STAGE 5
    output logic [35:0] decayed_sum,
    output logic [19:0] decayed_weight,
    output logic        decayed_empty       // by the REFRESH rule, W = 0 or aged out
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

    // FACTOR AND EMPTY TESTS
    // A cell is empty by the REFRESH rule when W = 0 or it has aged out. It decays
    // to nothing also when W * k[d] rounds to zero, which is found without the product.
    logic [7:0] distance;
    logic [2:0] limit;
    logic       empty;
    logic       vanished;

    assign distance = frame - stored[63:56];
    assign limit    = zero_limit(distance[4:0]);
    assign empty    = (distance >= 8'(AGE_LIMIT)) | (stored[55:36] == 20'd0);
    assign vanished = (distance >= 8'(AGE_LIMIT)) | ((stored[55:39] == 17'd0) & (stored[38:36] <= limit));

    // STAGE 3 REGISTERS
    logic [35:0] sum_3;
    logic [19:0] weight_3;
    logic [8:0]  factor_3;
    logic        empty_3;
    logic        vanished_3;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            sum_3      <= 36'd0;
            weight_3   <= 20'd0;
            factor_3   <= 9'd0;
            empty_3    <= 1'b1;
            vanished_3 <= 1'b1;
        end else begin
            sum_3      <= stored[35:0];
            weight_3   <= stored[55:36];
            factor_3   <= decay_factor(distance[4:0]);
            empty_3    <= empty;
            vanished_3 <= vanished;
        end
    end

    // PARTIAL PRODUCTS
    // Nine rows each: the factor bits, with k = 256 folded into row 7 since it
    // excludes every other bit, and the rounding constant 128.
    logic [43:0] sum_wide;
    logic [28:0] weight_wide;
    logic [43:0] sum_row    [9];
    logic [28:0] weight_row [9];

    assign sum_wide    = {{8{sum_3[35]}}, sum_3};
    assign weight_wide = {9'd0, weight_3};

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            sum_row[j]    = factor_3[j] ? sum_wide << j : 44'd0;
            weight_row[j] = factor_3[j] ? weight_wide << j : 29'd0;
        end
        sum_row[7]    = factor_3[7] ? sum_wide << 7 : (factor_3[8] ? sum_wide << 8 : 44'd0);
        weight_row[7] = factor_3[7] ? weight_wide << 7 : (factor_3[8] ? weight_wide << 8 : 29'd0);
        sum_row[8]    = 44'd128;
        weight_row[8] = 29'd128;
    end

    // CARRY-SAVE LEVELS 1 TO 4
    logic [43:0] sum_level1    [6];
    logic [28:0] weight_level1 [6];
    logic [43:0] sum_level2    [4];
    logic [28:0] weight_level2 [4];
    logic [43:0] sum_level3    [3];
    logic [28:0] weight_level3 [3];
    logic [43:0] sum_level4    [2];
    logic [28:0] weight_level4 [2];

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
        sum_level3[0]    = sum_level2[0] ^ sum_level2[1] ^ sum_level2[2];
        sum_level3[1]    = ((sum_level2[0] & sum_level2[1]) | (sum_level2[0] & sum_level2[2])
                         | (sum_level2[1] & sum_level2[2])) << 1;
        sum_level3[2]    = sum_level2[3];
        weight_level3[0] = weight_level2[0] ^ weight_level2[1] ^ weight_level2[2];
        weight_level3[1] = ((weight_level2[0] & weight_level2[1]) | (weight_level2[0] & weight_level2[2])
                         | (weight_level2[1] & weight_level2[2])) << 1;
        weight_level3[2] = weight_level2[3];
        sum_level4[0]    = sum_level3[0] ^ sum_level3[1] ^ sum_level3[2];
        sum_level4[1]    = ((sum_level3[0] & sum_level3[1]) | (sum_level3[0] & sum_level3[2])
                         | (sum_level3[1] & sum_level3[2])) << 1;
        weight_level4[0] = weight_level3[0] ^ weight_level3[1] ^ weight_level3[2];
        weight_level4[1] = ((weight_level3[0] & weight_level3[1]) | (weight_level3[0] & weight_level3[2])
                         | (weight_level3[1] & weight_level3[2])) << 1;
    end

    // FORWARD MERGE
    // A forwarded result enters as a single row aligned with the product, so the
    // final addition passes it through unchanged.
    logic [35:0] forward_sum;
    logic [19:0] forward_weight;
    logic        forwarded;
    logic        keep_product;

    always_comb begin
        forward_sum    = 36'd0;
        forward_weight = 20'd0;
        for (int i = 0; i < 4; i++) begin
            forward_sum    = forward_sum | ({36{merge_forward[i]}} & history_sum[i]);
            forward_weight = forward_weight | ({20{merge_forward[i]}} & history_weight[i]);
        end
    end

    assign forwarded    = |merge_forward;
    assign keep_product = ~forwarded & ~merge_clear & ~vanished_3;

    // STAGE 4 REGISTERS
    logic [43:0] sum_rows_4    [2];
    logic [28:0] weight_rows_4 [2];
    logic        empty_4;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            sum_rows_4[0]    <= 44'd0;
            sum_rows_4[1]    <= 44'd0;
            weight_rows_4[0] <= 29'd0;
            weight_rows_4[1] <= 29'd0;
            empty_4          <= 1'b1;
        end else begin
            sum_rows_4[0]    <= ({44{keep_product}} & sum_level4[0]) | ({44{forwarded}} & {forward_sum, 8'd0});
            sum_rows_4[1]    <= {44{keep_product}} & sum_level4[1];
            weight_rows_4[0] <= ({29{keep_product}} & weight_level4[0]) | ({29{forwarded}} & {1'b0, forward_weight, 8'd0});
            weight_rows_4[1] <= {29{keep_product}} & weight_level4[1];
            empty_4          <= forwarded ? |(merge_forward & history_empty) : (merge_clear | empty_3);
        end
    end

    // ROUNDED RESULT
    // Carry-select: the upper part is formed for both carries out of the lower one.
    logic [14:0] sum_low;           // carry and bits 21 to 8
    logic [21:0] sum_high;
    logic [21:0] sum_high_carry;
    logic [6:0]  weight_low;        // carry and bits 13 to 8
    logic [13:0] weight_high;
    logic [13:0] weight_high_carry;

    assign sum_low           = 15'(({1'b0, sum_rows_4[0][21:0]} + {1'b0, sum_rows_4[1][21:0]}) >> 8);
    assign sum_high          = sum_rows_4[0][43:22] + sum_rows_4[1][43:22];
    assign sum_high_carry    = sum_rows_4[0][43:22] + sum_rows_4[1][43:22] + 22'd1;
    assign weight_low        = 7'(({1'b0, weight_rows_4[0][13:0]} + {1'b0, weight_rows_4[1][13:0]}) >> 8);
    assign weight_high       = weight_rows_4[0][27:14] + weight_rows_4[1][27:14];
    assign weight_high_carry = weight_rows_4[0][27:14] + weight_rows_4[1][27:14] + 14'd1;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            decayed_sum    <= 36'd0;
            decayed_weight <= 20'd0;
            decayed_empty  <= 1'b1;
        end else begin
            decayed_sum    <= {sum_low[14] ? sum_high_carry : sum_high, sum_low[13:0]};
            decayed_weight <= {weight_low[6] ? weight_high_carry : weight_high, weight_low[5:0]};
            decayed_empty  <= empty_4;
        end
    end

endmodule
