// Accumulate loop, result history for forwarding, bank write data and READ response.
module tile_accumulate (
    input  logic               clk,
    input  logic               rst_q,
    input  logic [7:0]         frame,

    // STAGE 5
    input  logic [35:0]        decayed_sum,
    input  logic [19:0]        decayed_weight,
    input  logic               decayed_empty,
    input  logic               chain,              // operand is the last result
    input  logic               previous,           // operand is the result before it
    input  logic               direct,             // operand is the decayed cell
    input  logic               accumulate_update,
    input  logic [11:0]        weight,             // zero unless an update
    input  logic signed [27:0] weighted_height,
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
    output logic [19:0]        rsp_weight
);

    logic [35:0] older_sum    [3];
    logic [19:0] older_weight [3];
    logic [2:0]  older_empty;
    logic [35:0] result_sum;
    logic [19:0] result_weight;
    logic [7:0]  result_age;
    logic        result_empty;

    // OPERAND
    logic [35:0] current_sum;
    logic [19:0] current_weight;
    logic        current_empty;

    assign current_sum    = ({36{chain}} & result_sum) | ({36{previous}} & older_sum[0])
                          | ({36{direct}} & decayed_sum);
    assign current_weight = ({20{chain}} & result_weight) | ({20{previous}} & older_weight[0])
                          | ({20{direct}} & decayed_weight);
    assign current_empty  = (chain & result_empty) | (previous & older_empty[0])
                          | (direct & decayed_empty);
    assign refresh_empty  = current_empty;

    // UPDATE
    // Both the plain and the halved sums are formed at once, and the carry out of
    // W + w picks one. The sums are carry-select, split at bit 18, to keep the loop
    // short.
    logic [20:0] weight_total;
    logic [19:0] weight_halved;
    logic [35:0] height_term;
    logic [35:0] sum_halved_operand;
    logic        halve;

    assign weight_total       = {1'b0, current_weight} + {9'd0, weight};
    assign weight_halved      = {1'b0, current_weight[19:1]} + {8'd0, weight};
    assign height_term        = 36'(weighted_height);
    assign sum_halved_operand = {current_sum[35], current_sum[35:1]};
    assign halve              = weight_total[20];

    logic [18:0] total_low;
    logic [17:0] total_high;
    logic [17:0] total_high_carry;
    logic [18:0] halved_low;
    logic [17:0] halved_high;
    logic [17:0] halved_high_carry;
    logic [35:0] sum_total;
    logic [35:0] sum_halved;

    assign total_low         = {1'b0, current_sum[17:0]} + {1'b0, height_term[17:0]};
    assign total_high        = current_sum[35:18] + height_term[35:18];
    assign total_high_carry  = current_sum[35:18] + height_term[35:18] + 18'd1;
    assign halved_low        = {1'b0, sum_halved_operand[17:0]} + {1'b0, height_term[17:0]};
    assign halved_high       = sum_halved_operand[35:18] + height_term[35:18];
    assign halved_high_carry = sum_halved_operand[35:18] + height_term[35:18] + 18'd1;

    assign sum_total  = {total_low[18] ? total_high_carry : total_high, total_low[17:0]};
    assign sum_halved = {halved_low[18] ? halved_high_carry : halved_high, halved_low[17:0]};

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            result_sum    <= 36'd0;
            result_weight <= 20'd0;
            result_age    <= 8'd0;
            result_empty  <= 1'b1;
        end else begin
            result_sum    <= halve ? sum_halved : sum_total;
            result_weight <= halve ? weight_halved : weight_total[19:0];
            result_age    <= accumulate_update ? frame : 8'd0;
            result_empty  <= current_empty & ~accumulate_update;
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
            rsp_valid  <= 1'b0;
            rsp_tag    <= 8'd0;
            rsp_sum    <= 36'd0;
            rsp_weight <= 20'd0;
        end else begin
            rsp_valid <= response_valid;
            if (response_valid) begin
                rsp_tag    <= response_tag;
                rsp_sum    <= result_sum;
                rsp_weight <= result_weight;
            end
        end
    end

endmodule
