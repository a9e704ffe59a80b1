// Reciprocal of the disparity mantissa: seed table lookup and one Newton-Raphson step.
module reciprocal (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] beat_disparity,     // stage 1, queue head
    input  logic        beat_read,

    input  logic        fill_write,
    input  logic [5:0]  fill_index,

    output logic        seed_enable,        // stage 2, functional side of the seed table
    output logic        seed_write,
    output logic [5:0]  seed_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0] seed_word,          // stage 4, read data register
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [26:0] inverse,            // stage 8
    output logic [3:0]  shift
);

    // NORMALIZE
    logic [3:0]  leading_shift;
    logic [15:0] normalized;

    always_comb begin
        leading_shift = 4'd0;
        for (int position = 4; position <= 15; position++) begin
            if (beat_disparity[position]) begin
                leading_shift = 4'(15 - position);
            end
        end
    end

    assign normalized = beat_disparity << leading_shift;

    // SEED ADDRESS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_enable  <= 1'b0;
            seed_write   <= 1'b0;
            seed_address <= 6'd0;
        end else begin
            seed_enable  <= fill_write | beat_read;
            seed_write   <= fill_write;
            seed_address <= fill_write ? fill_index : normalized[14:9];
        end
    end

    // MANTISSA DELAY
    logic [15:0] mantissa [2:4];
    logic [3:0]  shift_delay [2:7];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 2; stage <= 4; stage++) begin
                mantissa[stage] <= '0;
            end
            for (int stage = 2; stage <= 7; stage++) begin
                shift_delay[stage] <= '0;
            end
        end else begin
            mantissa[2]    <= normalized;
            shift_delay[2] <= leading_shift;
            for (int stage = 3; stage <= 4; stage++) begin
                mantissa[stage] <= mantissa[stage - 1];
            end
            for (int stage = 3; stage <= 7; stage++) begin
                shift_delay[stage] <= shift_delay[stage - 1];
            end
        end
    end

    // PRODUCT m * seed
    // Only bits 35:0 of the product are kept, because the correction needs bits 35:22
    // and the product always lies within 2^35 of 2^42.
    logic [26:0] seed;
    logic [34:0] product_low;       // stage 5
    logic [27:0] product_high;
    logic [26:0] seed_product_stage;

    assign seed = seed_word[26:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_low        <= '0;
            product_high       <= '0;
            seed_product_stage <= '0;
        end else begin
            product_low        <= 35'(mantissa[4][7:0] * seed);
            product_high       <= 28'(mantissa[4][15:8] * seed);
            seed_product_stage <= seed;
        end
    end

    // CORRECTION
    // delta = (e >> 22) - 2^20, which fits in 14 signed bits for every table entry.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] negated_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0] delta;             // stage 6
    logic [26:0] seed_delta_stage;

    assign negated_product = 36'd0 - {1'b0, product_low} - {product_high, 8'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delta            <= '0;
            seed_delta_stage <= '0;
        end else begin
            delta            <= negated_product[35:22];
            seed_delta_stage <= seed_product_stage;
        end
    end

    // PRODUCT seed * delta
    logic signed [27:0] seed_operand;
    logic signed [6:0]  delta_high;
    logic        [33:0] refine_low;     // stage 7
    logic signed [34:0] refine_high;
    logic        [26:0] seed_refine_stage;

    assign seed_operand = {1'b0, seed_delta_stage};
    assign delta_high   = delta[13:7];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refine_low        <= '0;
            refine_high       <= '0;
            seed_refine_stage <= '0;
        end else begin
            refine_low        <= seed_delta_stage * delta[6:0];
            refine_high       <= seed_operand * delta_high;
            seed_refine_stage <= seed_delta_stage;
        end
    end

    // SUM
    // inv = (seed * (e >> 22)) >> 20 = seed + ((seed * delta) >> 20)
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] inverse_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign inverse_sum = {1'b0, seed_refine_stage, 20'd0}
                       + {14'd0, refine_low}
                       + {{6{refine_high[34]}}, refine_high, 7'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inverse <= '0;
            shift   <= '0;
        end else begin
            inverse <= inverse_sum[46:20];
            shift   <= shift_delay[7];
        end
    end

endmodule
