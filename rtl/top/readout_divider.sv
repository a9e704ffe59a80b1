// Shared radix-4 divider that turns one cell's sum and weight into height and variance.
module readout_divider (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [35:0] sum,
    input  logic [19:0] weight,
    input  logic [23:0] ref_variance,
    output logic        busy,

    output logic        done,
    output logic [15:0] height,
    output logic [15:0] variance
);

    typedef enum logic [2:0] {
        DIV_IDLE,
        DIV_HEIGHT_CHECK,
        DIV_HEIGHT_STEP,
        DIV_VARIANCE_LOAD,
        DIV_VARIANCE_CHECK,
        DIV_VARIANCE_STEP,
        DIV_FINISH
    } div_state_t;

    div_state_t  state;
    logic [19:0] divisor;
    logic [21:0] divisor_triple;
    logic [19:0] remainder;
    logic [15:0] dividend;      // low bits still to be shifted in
    logic [15:0] quotient;
    logic [2:0]  step;
    logic        negative;
    logic        overflow;      // quotient is 65536 or more
    logic        empty;

    // START
    logic [35:0] magnitude;

    assign magnitude = sum[35] ? (~sum + 36'd1) : sum;

    // RADIX-4 STEP
    logic [21:0] partial;
    // The remainder stays below the divisor, so a difference that does not borrow fits 20 bits.
    // verilator lint_off UNUSEDSIGNAL
    logic [22:0] minus_one;
    logic [22:0] minus_two;
    logic [22:0] minus_three;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0]  digit;
    logic [19:0] next_remainder;

    assign partial     = {remainder, dividend[15:14]};
    assign minus_one   = {1'b0, partial} - {3'b000, divisor};
    assign minus_two   = {1'b0, partial} - {2'b00, divisor, 1'b0};
    assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

    always_comb begin
        if (!minus_three[22]) begin
            digit          = 2'd3;
            next_remainder = minus_three[19:0];
        end else if (!minus_two[22]) begin
            digit          = 2'd2;
            next_remainder = minus_two[19:0];
        end else if (!minus_one[22]) begin
            digit          = 2'd1;
            next_remainder = minus_one[19:0];
        end else begin
            digit          = 2'd0;
            next_remainder = partial[19:0];
        end
    end

    // RESULTS
    logic [14:0] height_magnitude;

    assign height_magnitude = (overflow || quotient[15]) ? 15'h7FFF : quotient[14:0];

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= DIV_IDLE;
            divisor        <= '0;
            divisor_triple <= '0;
            remainder      <= '0;
            dividend       <= '0;
            quotient       <= '0;
            step           <= '0;
            negative       <= 1'b0;
            overflow       <= 1'b0;
            empty          <= 1'b0;
            done           <= 1'b0;
            height         <= '0;
            variance       <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                DIV_IDLE: begin
                    if (start) begin
                        divisor        <= weight;
                        divisor_triple <= {2'b00, weight} + {1'b0, weight, 1'b0};
                        negative       <= sum[35];
                        remainder      <= magnitude[35:16];
                        dividend       <= magnitude[15:0];
                        empty          <= weight == '0;
                        if (weight == '0) begin
                            height   <= 16'h8000;
                            variance <= 16'hFFFF;
                            state    <= DIV_FINISH;
                        end else begin
                            state <= DIV_HEIGHT_CHECK;
                        end
                    end
                end

                DIV_HEIGHT_CHECK: begin
                    overflow <= remainder >= divisor;
                    step     <= '0;
                    state    <= DIV_HEIGHT_STEP;
                end

                DIV_HEIGHT_STEP: begin
                    remainder <= next_remainder;
                    dividend  <= {dividend[13:0], 2'b00};
                    quotient  <= {quotient[13:0], digit};
                    step      <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= DIV_VARIANCE_LOAD;
                    end
                end

                DIV_VARIANCE_LOAD: begin
                    height    <= negative ? (16'd0 - {1'b0, height_magnitude}) : {1'b0, height_magnitude};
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
                    dividend  <= {dividend[13:0], 2'b00};
                    quotient  <= {quotient[13:0], digit};
                    step      <= step + 3'd1;
                    if (step == 3'd7) begin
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
