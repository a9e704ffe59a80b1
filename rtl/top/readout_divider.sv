// Shared radix-2 divider that turns one cell's sum and weight into height and variance.
module readout_divider (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [35:0] sum,
    input  logic [19:0] weight,
    input  logic [19:0] decayed_weight,
    input  logic [23:0] ref_variance,
    output logic        busy,

    output logic        done,
    output logic [15:0] height,
    output logic [15:0] variance
);

    typedef enum logic [2:0] {
        DIV_IDLE,
        DIV_NEGATE,
        DIV_HEIGHT_CHECK,
        DIV_HEIGHT_STEP,
        DIV_VARIANCE_LOAD,
        DIV_VARIANCE_CHECK,
        DIV_VARIANCE_STEP,
        DIV_FINISH
    } div_state_t;

    div_state_t  state;
    logic [19:0] divisor;
    logic [19:0] variance_divisor;
    logic [19:0] remainder;     // upper dividend bits before the steps
    logic [15:0] dividend;      // low bits still to be shifted in
    logic [15:0] quotient;
    logic [3:0]  step;
    logic        negative;
    logic        overflow;      // quotient is 65536 or more
    logic        empty;

    // MAGNITUDE OF THE SUM
    // The 36-bit negation is split at bit 16 and the upper increment is selected, to keep
    // the carry chain short.
    logic        low_zero;
    logic [15:0] negated_low;
    logic [19:0] negated_high;

    assign low_zero     = dividend == '0;
    assign negated_low  = ~dividend + 16'd1;
    assign negated_high = low_zero ? (~remainder + 20'd1) : ~remainder;

    // RADIX-2 STEP
    // Carry select at bit 10 halves the subtractor's carry chain.
    // The remainder stays below the divisor, so it fits 20 bits after either choice.
    // verilator lint_off UNUSEDSIGNAL
    logic [20:0] partial;
    logic [21:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    logic [10:0] low_difference;
    logic [11:0] high_difference;
    logic [11:0] high_borrowed;
    logic        digit;
    logic [19:0] next_remainder;

    assign partial         = {remainder, dividend[15]};
    assign low_difference  = {1'b0, partial[9:0]} - {1'b0, divisor[9:0]};
    assign high_difference = {1'b0, partial[20:10]} - {2'b00, divisor[19:10]};
    assign high_borrowed   = {1'b0, partial[20:10]} + ~{2'b00, divisor[19:10]};
    assign difference      = low_difference[10] ? {high_borrowed, low_difference[9:0]} : {high_difference, low_difference[9:0]};
    assign digit           = !difference[21];
    assign next_remainder  = digit ? difference[19:0] : partial[19:0];

    // RESULTS
    logic [14:0] height_magnitude;

    assign height_magnitude = (overflow || quotient[15]) ? 15'h7FFF : quotient[14:0];

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state     <= DIV_IDLE;
            divisor   <= '0;
            variance_divisor <= '0;
            remainder <= '0;
            dividend  <= '0;
            quotient  <= '0;
            step      <= '0;
            negative  <= 1'b0;
            overflow  <= 1'b0;
            empty     <= 1'b0;
            done      <= 1'b0;
            height    <= '0;
            variance  <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                DIV_IDLE: begin
                    if (start) begin
                        divisor   <= weight;
                        variance_divisor <= decayed_weight;
                        negative  <= sum[35];
                        remainder <= sum[35:16];
                        dividend  <= sum[15:0];
                        empty     <= weight == '0;
                        if (weight == '0) begin
                            height   <= 16'h8000;
                            variance <= 16'hFFFF;
                            state    <= DIV_FINISH;
                        end else begin
                            state <= DIV_NEGATE;
                        end
                    end
                end

                DIV_NEGATE: begin
                    if (negative) begin
                        remainder <= negated_high;
                        dividend  <= negated_low;
                    end
                    state <= DIV_HEIGHT_CHECK;
                end

                DIV_HEIGHT_CHECK: begin
                    overflow <= remainder >= divisor;
                    step     <= '0;
                    state    <= DIV_HEIGHT_STEP;
                end

                DIV_HEIGHT_STEP: begin
                    remainder <= next_remainder;
                    dividend  <= {dividend[14:0], 1'b0};
                    quotient  <= {quotient[14:0], digit};
                    step      <= step + 4'd1;
                    if (step == 4'd15) begin
                        state <= DIV_VARIANCE_LOAD;
                    end
                end

                DIV_VARIANCE_LOAD: begin
                    height    <= negative ? (16'd0 - {1'b0, height_magnitude}) : {1'b0, height_magnitude};
                    divisor   <= variance_divisor;
                    remainder <= {12'd0, ref_variance[23:16]};
                    dividend  <= ref_variance[15:0];
                    state     <= DIV_VARIANCE_CHECK;
                end

                DIV_VARIANCE_CHECK: begin
                    overflow <= remainder >= divisor;
                    step     <= '0;
                    state    <= DIV_VARIANCE_STEP;
                end

                DIV_VARIANCE_STEP: begin
                    remainder <= next_remainder;
                    dividend  <= {dividend[14:0], 1'b0};
                    quotient  <= {quotient[14:0], digit};
                    step      <= step + 4'd1;
                    if (step == 4'd15) begin
                        state <= DIV_FINISH;
                    end
                end

                DIV_FINISH: begin
                    if (!empty) begin
                        variance <= (overflow || quotient == 16'hFFFF) ? 16'hFFFE : quotient;
                    end
                    done  <= 1'b1;
                    state <= DIV_IDLE;
                end

                default: begin
                    state <= DIV_IDLE;
                end
            endcase
        end
    end

    assign busy = state != DIV_IDLE;

endmodule
