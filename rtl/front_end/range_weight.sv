// Range weight from the integer disparity, delayed to meet the pose result at stage 15.
module range_weight (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] disparity,      // stage 2, integer pixels
    input  logic [11:0] weight_gain,
    output logic [7:0]  weight          // stage 15
);

    localparam int FIRST_DELAY = 7;
    localparam int LAST_DELAY  = 15;

    logic [17:0] square_low;        // stage 3
    logic [17:0] square_high;
    logic [23:0] square;            // stage 4
    logic [29:0] scaled_low;        // stage 5
    logic [29:0] scaled_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  clamped;
    logic [7:0]  weight_delay [6:LAST_DELAY];

    // SQUARE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_low  <= '0;
            square_high <= '0;
            square      <= '0;
        end else begin
            square_low  <= disparity * disparity[5:0];
            square_high <= disparity * disparity[11:6];
            square      <= {6'd0, square_low} + {square_high, 6'd0};
        end
    end

    // GAIN
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaled_low  <= '0;
            scaled_high <= '0;
        end else begin
            scaled_low  <= square * weight_gain[5:0];
            scaled_high <= square * weight_gain[11:6];
        end
    end

    // SHIFT AND CLAMP
    assign scaled = {6'd0, scaled_low} + {scaled_high, 6'd0};

    always_comb begin
        if (scaled[35:16] == 20'd0) begin
            clamped = 8'd1;
        end else if (scaled[35:24] != 12'd0) begin
            clamped = 8'd255;
        end else begin
            clamped = scaled[23:16];
        end
    end

    // DELAY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 6; stage <= LAST_DELAY; stage++) begin
                weight_delay[stage] <= 8'd0;
            end
        end else begin
            weight_delay[6] <= clamped;
            for (int stage = FIRST_DELAY; stage <= LAST_DELAY; stage++) begin
                weight_delay[stage] <= weight_delay[stage - 1];
            end
        end
    end

    assign weight = weight_delay[LAST_DELAY];

endmodule
