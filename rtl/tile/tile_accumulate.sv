// Accumulate loop, result history for forwarding, bank write data and READ response.
module tile_accumulate
    import elevation_pkg::*;
(
    input  logic               clk,
    input  logic               rst_q,
    input  logic [7:0]         frame,

    // STAGE 5
    input  logic [35:0]        decayed_sum,
    input  logic [19:0]        decayed_weight,
    input  logic               decayed_empty,
    input  logic [DISTANCE_BITS-1:0] decayed_distance,
    input  logic               chain,              // operand is the last result
    input  logic               previous,           // operand is the result before it
    input  logic               accumulate_update,
    input  logic [11:0]        weight,             // zero unless an update
    input  logic signed [27:0] weighted_height,
    input  logic signed [29:0] halving_height,     // (2 * w + 1) * h
    output logic               refresh_empty,

    // STAGE 6
    output logic [63:0]        write_data,
    output logic [35:0]        history_sum    [4],
    output logic [19:0]        history_weight [4],
    output logic [3:0]         history_empty,
    input  logic               response_valid,
    input  logic [7:0]         response_tag,

    // READ RESPONSE
    output logic               rsp_valid,
    output logic [7:0]         rsp_tag,
    output logic [35:0]        rsp_sum,
    output logic [19:0]        rsp_weight,
    output logic [DISTANCE_BITS-1:0] rsp_distance
);

    logic [35:0] older_sum    [3];
    logic [19:0] older_weight [3];
    logic [2:0]  older_empty;
    logic [35:0] result_sum;
    logic [19:0] result_weight;
    logic [7:0]  result_age;
    logic        result_empty;
    logic [DISTANCE_BITS-1:0] result_distance;

    // UPDATE
    // Halve when W + w would pass its maximum, then add w*h and w. The halving rounds W
    // up and adds h to an odd W's sum, so that S / W stays a weighted mean of the old
    // mean and h. Both the plain and the halved sums are formed, and the carry out of
    // W + w picks one. The sums are carry-select, split at bit 18.
    function automatic logic [55:0] apply_update(
        input logic [35:0] sum,
        input logic [19:0] weight_in,
        input logic [11:0] weight_add,
        input logic [35:0] height_term,
        input logic [36:0] halving_even,    // 2 * w * h
        input logic [36:0] halving_odd      // (2 * w + 1) * h
    );
        logic [20:0] weight_total;
        logic [19:0] weight_halved;
        logic [36:0] sum_wide;
        logic [36:0] halving_term;
        logic [18:0] total_low;
        logic [17:0] total_high;
        logic [17:0] total_high_carry;
        logic [19:0] halved_low;
        logic [17:0] halved_high;
        logic [17:0] halved_high_carry;

        weight_total      = {1'b0, weight_in} + {9'd0, weight_add};
        weight_halved     = {1'b0, weight_in[19:1]} + {8'd0, weight_add} + {19'd0, weight_in[0]};
        sum_wide          = {sum[35], sum};
        halving_term      = weight_in[0] ? halving_odd : halving_even;
        total_low         = {1'b0, sum[17:0]} + {1'b0, height_term[17:0]};
        total_high        = sum[35:18] + height_term[35:18];
        total_high_carry  = sum[35:18] + height_term[35:18] + 18'd1;
        halved_low        = {1'b0, sum_wide[18:0]} + {1'b0, halving_term[18:0]};
        halved_high       = sum_wide[36:19] + halving_term[36:19];
        halved_high_carry = sum_wide[36:19] + halving_term[36:19] + 18'd1;

        if (weight_total[20])
            apply_update = {weight_halved, halved_low[19] ? halved_high_carry : halved_high, halved_low[18:1]};
        else
            apply_update = {weight_total[19:0], total_low[18] ? total_high_carry : total_high, total_low[17:0]};
    endfunction

    // OPERANDS
    // The last result feeds its own adders, so the loop sees no operand mux.
    logic [35:0] other_sum;
    logic [19:0] other_weight;
    logic        other_empty;
    logic [35:0] height_term;
    logic [55:0] chained;
    logic [55:0] unchained;

    assign other_sum     = previous ? older_sum[0] : decayed_sum;
    assign other_weight  = previous ? older_weight[0] : decayed_weight;
    assign other_empty   = previous ? older_empty[0] : decayed_empty;
    assign refresh_empty = chain ? result_empty : other_empty;
    logic [36:0] halving_even;
    logic [36:0] halving_odd;

    assign height_term   = 36'(weighted_height);
    assign halving_even  = 37'(weighted_height) << 1;
    assign halving_odd   = 37'(halving_height);
    assign chained       = apply_update(result_sum, result_weight, weight, height_term, halving_even, halving_odd);
    assign unchained     = apply_update(other_sum, other_weight, weight, height_term, halving_even, halving_odd);

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            result_sum    <= 36'd0;
            result_weight <= 20'd0;
            result_age      <= 8'd0;
            result_empty    <= 1'b1;
            result_distance <= '0;
        end else begin
            {result_weight, result_sum} <= chain ? chained : unchained;
            result_age                  <= accumulate_update ? frame : 8'd0;
            result_empty                <= refresh_empty & ~accumulate_update;
            result_distance             <= (chain | previous) ? '0 : decayed_distance;
        end
    end

    assign write_data = {result_age, result_weight, result_sum};

    // HISTORY
    // Slot n holds the result made n cycles before the current one. The decay merge
    // takes slots 0 to 3 for producers three to six issues back.

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            for (int i = 0; i < 3; i++) begin
                older_sum[i]    <= 36'd0;
                older_weight[i] <= 20'd0;
            end
            older_empty <= 3'b111;
        end else begin
            older_sum[0]    <= result_sum;
            older_weight[0] <= result_weight;
            older_empty[0]  <= result_empty;
            for (int i = 1; i < 3; i++) begin
                older_sum[i]    <= older_sum[i-1];
                older_weight[i] <= older_weight[i-1];
                older_empty[i]  <= older_empty[i-1];
            end
        end
    end

    always_comb begin
        history_sum[0]    = result_sum;
        history_weight[0] = result_weight;
        history_empty[0]  = result_empty;
        for (int i = 1; i < 4; i++) begin
            history_sum[i]    = older_sum[i-1];
            history_weight[i] = older_weight[i-1];
            history_empty[i]  = older_empty[i-1];
        end
    end

    // READ RESPONSE
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            rsp_valid    <= 1'b0;
            rsp_tag      <= 8'd0;
            rsp_sum      <= 36'd0;
            rsp_weight   <= 20'd0;
            rsp_distance <= '0;
        end else begin
            rsp_valid <= response_valid;
            if (response_valid) begin
                rsp_tag      <= response_tag;
                rsp_sum      <= result_sum;
                rsp_weight   <= result_weight;
                rsp_distance <= result_distance;
            end
        end
    end

endmodule
