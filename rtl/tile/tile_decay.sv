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
    input  logic        identity,           // a READ, which returns the stored cell
    input  logic signed [15:0] update_height,   // h of an update, zero otherwise

    // STAGE 3
    input  logic        merge_clear,
    input  logic [3:0]  merge_forward,
    input  logic [35:0] history_sum    [4],
    input  logic [19:0] history_weight [4],
    input  logic [3:0]  history_empty,

    // STAGE 5
    output logic [35:0] decayed_sum,
    output logic [19:0] decayed_weight,
    output logic        decayed_empty,      // by the REFRESH rule, W = 0 or aged out
    output logic [DISTANCE_BITS-1:0] decayed_distance
);

    // 3:2 COMPRESSOR
    function automatic logic [43:0] save_sum(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
        save_sum = a ^ b ^ c;
    endfunction

    function automatic logic [43:0] save_carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
        save_carry = ((a & b) | (a & c) | (b & c)) << 1;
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
    logic [8:0] factor;
    logic [2:0] limit;
    logic       empty;
    logic       vanished;

    assign distance = frame - stored[63:56];
    assign factor   = identity ? 9'd256 : decay_factor(distance[4:0]);
    assign limit    = zero_limit(distance[4:0]);
    assign empty    = (distance >= 8'(AGE_LIMIT)) | (stored[55:36] == 20'd0);
    assign vanished = (distance >= 8'(AGE_LIMIT)) | ((stored[55:39] == 17'd0) & (stored[38:36] <= limit));

    // ROUNDING RESIDUAL OF W
    // (W * k + 128) mod 256 needs only the low bytes. S takes h * (128 - residual),
    // which is h times 256 * W' - W * k, so that the update after it sees its old mean
    // weighted by the exact W * k / 256.
    logic [7:0] residual;

    assign residual = 8'(stored[43:36] * factor[7:0]) + 8'd128;

    // STAGE 3 REGISTERS
    logic [35:0] sum_3;
    logic [19:0] weight_3;
    logic [8:0]  factor_3;
    logic [7:0]  residual_3;
    logic [16:0] height_next_3;     // h + 1
    logic [16:0] height_negated_3;  // -h
    logic [DISTANCE_BITS-1:0] distance_3;
    logic        empty_3;
    logic        vanished_3;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            sum_3            <= 36'd0;
            weight_3         <= 20'd0;
            factor_3         <= 9'd0;
            residual_3       <= 8'd0;
            height_next_3    <= 17'd1;
            height_negated_3 <= 17'd0;
            distance_3       <= '0;
            empty_3          <= 1'b1;
            vanished_3       <= 1'b1;
        end else begin
            sum_3            <= stored[35:0];
            weight_3         <= stored[55:36];
            factor_3         <= factor;
            residual_3       <= residual;
            height_next_3    <= 17'(update_height) + 17'd1;
            height_negated_3 <= 17'd0 - 17'(update_height);
            distance_3       <= distance[DISTANCE_BITS-1:0];
            empty_3          <= empty;
            vanished_3       <= vanished;
        end
    end

    // PARTIAL PRODUCTS
    // S * k takes eight rows, with k = 256 folded into row 7 since it excludes every
    // other bit. Row 8 is (h + 1) * 128, the rounding constant with h * 128, and rows
    // 9 to 16 are -h * residual. W * k takes nine rows with its rounding constant.
    logic [43:0] sum_wide;
    logic [43:0] next_wide;
    logic [43:0] negated_wide;
    logic [28:0] weight_wide;
    logic [43:0] sum_row    [17];
    logic [28:0] weight_row [9];

    assign sum_wide     = {{8{sum_3[35]}}, sum_3};
    assign next_wide    = {{27{height_next_3[16]}}, height_next_3};
    assign negated_wide = {{27{height_negated_3[16]}}, height_negated_3};
    assign weight_wide  = {9'd0, weight_3};

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            sum_row[j]    = factor_3[j] ? sum_wide << j : 44'd0;
            weight_row[j] = factor_3[j] ? weight_wide << j : 29'd0;
        end
        sum_row[7]    = factor_3[7] ? sum_wide << 7 : (factor_3[8] ? sum_wide << 8 : 44'd0);
        weight_row[7] = factor_3[7] ? weight_wide << 7 : (factor_3[8] ? weight_wide << 8 : 29'd0);
        sum_row[8]    = next_wide << 7;
        weight_row[8] = 29'd128;
        for (int j = 0; j < 8; j++)
            sum_row[9+j] = residual_3[j] ? negated_wide << j : 44'd0;
    end

    // CARRY-SAVE LEVELS
    // The sum goes from 17 rows to 2 in six levels, the weight from 9 to 2 in four.
    logic [43:0] sum_level1    [12];
    logic [43:0] sum_level2    [8];
    logic [43:0] sum_level3    [6];
    logic [43:0] sum_level4    [4];
    logic [43:0] sum_level5    [3];
    logic [43:0] sum_level6    [2];
    logic [28:0] weight_level1 [6];
    logic [28:0] weight_level2 [4];
    logic [28:0] weight_level3 [3];
    logic [28:0] weight_level4 [2];

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            sum_level1[2*i]   = save_sum(sum_row[3*i], sum_row[3*i+1], sum_row[3*i+2]);
            sum_level1[2*i+1] = save_carry(sum_row[3*i], sum_row[3*i+1], sum_row[3*i+2]);
        end
        sum_level1[10] = sum_row[15];
        sum_level1[11] = sum_row[16];
        for (int i = 0; i < 4; i++) begin
            sum_level2[2*i]   = save_sum(sum_level1[3*i], sum_level1[3*i+1], sum_level1[3*i+2]);
            sum_level2[2*i+1] = save_carry(sum_level1[3*i], sum_level1[3*i+1], sum_level1[3*i+2]);
        end
        for (int i = 0; i < 2; i++) begin
            sum_level3[2*i]   = save_sum(sum_level2[3*i], sum_level2[3*i+1], sum_level2[3*i+2]);
            sum_level3[2*i+1] = save_carry(sum_level2[3*i], sum_level2[3*i+1], sum_level2[3*i+2]);
        end
        sum_level3[4] = sum_level2[6];
        sum_level3[5] = sum_level2[7];
        for (int i = 0; i < 2; i++) begin
            sum_level4[2*i]   = save_sum(sum_level3[3*i], sum_level3[3*i+1], sum_level3[3*i+2]);
            sum_level4[2*i+1] = save_carry(sum_level3[3*i], sum_level3[3*i+1], sum_level3[3*i+2]);
        end
        sum_level5[0] = save_sum(sum_level4[0], sum_level4[1], sum_level4[2]);
        sum_level5[1] = save_carry(sum_level4[0], sum_level4[1], sum_level4[2]);
        sum_level5[2] = sum_level4[3];
        sum_level6[0] = save_sum(sum_level5[0], sum_level5[1], sum_level5[2]);
        sum_level6[1] = save_carry(sum_level5[0], sum_level5[1], sum_level5[2]);
    end

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            weight_level1[2*i]   = weight_row[3*i] ^ weight_row[3*i+1] ^ weight_row[3*i+2];
            weight_level1[2*i+1] = ((weight_row[3*i] & weight_row[3*i+1]) | (weight_row[3*i] & weight_row[3*i+2])
                                 | (weight_row[3*i+1] & weight_row[3*i+2])) << 1;
        end
        for (int i = 0; i < 2; i++) begin
            weight_level2[2*i]   = weight_level1[3*i] ^ weight_level1[3*i+1] ^ weight_level1[3*i+2];
            weight_level2[2*i+1] = ((weight_level1[3*i] & weight_level1[3*i+1]) | (weight_level1[3*i] & weight_level1[3*i+2])
                                 | (weight_level1[3*i+1] & weight_level1[3*i+2])) << 1;
        end
        weight_level3[0] = weight_level2[0] ^ weight_level2[1] ^ weight_level2[2];
        weight_level3[1] = ((weight_level2[0] & weight_level2[1]) | (weight_level2[0] & weight_level2[2])
                         | (weight_level2[1] & weight_level2[2])) << 1;
        weight_level3[2] = weight_level2[3];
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
    logic [DISTANCE_BITS-1:0] distance_4;
    logic        empty_4;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            sum_rows_4[0]    <= 44'd0;
            sum_rows_4[1]    <= 44'd0;
            weight_rows_4[0] <= 29'd0;
            weight_rows_4[1] <= 29'd0;
            distance_4       <= '0;
            empty_4          <= 1'b1;
        end else begin
            sum_rows_4[0]    <= ({44{keep_product}} & sum_level6[0]) | ({44{forwarded}} & {forward_sum, 8'd0});
            sum_rows_4[1]    <= {44{keep_product}} & sum_level6[1];
            weight_rows_4[0] <= ({29{keep_product}} & weight_level4[0]) | ({29{forwarded}} & {1'b0, forward_weight, 8'd0});
            weight_rows_4[1] <= {29{keep_product}} & weight_level4[1];
            distance_4       <= keep_product ? distance_3 : '0;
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
            decayed_sum      <= 36'd0;
            decayed_weight   <= 20'd0;
            decayed_distance <= '0;
            decayed_empty    <= 1'b1;
        end else begin
            decayed_sum      <= {sum_low[14] ? sum_high_carry : sum_high, sum_low[13:0]};
            decayed_weight   <= {weight_low[6] ? weight_high_carry : weight_high, weight_low[5:0]};
            decayed_distance <= distance_4;
            decayed_empty    <= empty_4;
        end
    end

endmodule
