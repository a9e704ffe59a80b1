// Range weight from the integer disparity, delayed to meet the pose result at stage 14.
module range_weight (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] disparity,      // stage 2, integer pixels
    input  logic [11:0] weight_gain,
    output logic [7:0]  weight          // stage 14
);

    // Both products are summed as radix-4 Booth rows, reduced to carry-save form and added
    // in the following stage. A row carries its sign as an inverted top bit, and the +1 of
    // a negative digit sits in the free bits below the next digit's row.
    localparam int DIGITS        = 7;
    localparam int ROWS          = DIGITS + 1;
    localparam int LEVELS        = 4;
    localparam int SQUARE_WIDTH  = 24;
    localparam int SCALED_WIDTH  = 36;
    localparam int LAST_DELAY    = 14;

    // SQUARE di * di
    logic [14:0]             disparity_bits;
    logic [SQUARE_WIDTH-1:0] square_tree [LEVELS + 1][ROWS];
    logic [SQUARE_WIDTH-1:0] square_sum;        // stage 3
    logic [SQUARE_WIDTH-1:0] square_carry;
    logic [SQUARE_WIDTH-1:0] square;            // stage 4

    assign disparity_bits = {2'b00, disparity, 1'b0};

    always_comb begin
        for (int level = 0; level <= LEVELS; level++) begin
            for (int index = 0; index < ROWS; index++) begin
                square_tree[level][index] = '0;
            end
        end
        for (int digit = 0; digit < DIGITS; digit++) begin
            square_tree[0][digit] = SQUARE_WIDTH'(disparity_row(disparity_bits[2 * digit +: 3], disparity)) << (2 * digit);
            if (digit != 0) begin
                square_tree[0][digit][2 * digit - 2] = disparity_bits[2 * digit];
            end
        end
        square_tree[0][DIGITS] = SQUARE_WIDTH'(sign_correction(14, SQUARE_WIDTH));
        for (int level = 0; level < LEVELS; level++) begin
            for (int group = 0; group < rows_at(level) / 3; group++) begin
                square_tree[level + 1][2 * group] = SQUARE_WIDTH'(add_sum(square_tree[level][3 * group],
                                                                         square_tree[level][3 * group + 1],
                                                                         square_tree[level][3 * group + 2]));
                square_tree[level + 1][2 * group + 1] = SQUARE_WIDTH'(add_carry(square_tree[level][3 * group],
                                                                             square_tree[level][3 * group + 1],
                                                                             square_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(level) % 3; spare++) begin
                square_tree[level + 1][2 * (rows_at(level) / 3) + spare] = square_tree[level][3 * (rows_at(level) / 3) + spare];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_sum   <= '0;
            square_carry <= '0;
            square       <= '0;
        end else begin
            square_sum   <= square_tree[LEVELS][0];
            square_carry <= square_tree[LEVELS][1];
            square       <= square_sum + square_carry;
        end
    end

    // GAIN di^2 * WEIGHT_GAIN
    logic [14:0]             gain_bits;
    logic [SCALED_WIDTH-1:0] scaled_tree [LEVELS + 1][ROWS];
    logic [SCALED_WIDTH-1:0] scaled_sum;        // stage 5
    logic [SCALED_WIDTH-1:0] scaled_carry;

    assign gain_bits = {2'b00, weight_gain, 1'b0};

    always_comb begin
        for (int level = 0; level <= LEVELS; level++) begin
            for (int index = 0; index < ROWS; index++) begin
                scaled_tree[level][index] = '0;
            end
        end
        for (int digit = 0; digit < DIGITS; digit++) begin
            scaled_tree[0][digit] = SCALED_WIDTH'(square_row(gain_bits[2 * digit +: 3], square)) << (2 * digit);
            if (digit != 0) begin
                scaled_tree[0][digit][2 * digit - 2] = gain_bits[2 * digit];
            end
        end
        scaled_tree[0][DIGITS] = SCALED_WIDTH'(sign_correction(26, SCALED_WIDTH));
        for (int level = 0; level < LEVELS; level++) begin
            for (int group = 0; group < rows_at(level) / 3; group++) begin
                scaled_tree[level + 1][2 * group] = SCALED_WIDTH'(add_sum(scaled_tree[level][3 * group],
                                                                         scaled_tree[level][3 * group + 1],
                                                                         scaled_tree[level][3 * group + 2]));
                scaled_tree[level + 1][2 * group + 1] = SCALED_WIDTH'(add_carry(scaled_tree[level][3 * group],
                                                                             scaled_tree[level][3 * group + 1],
                                                                             scaled_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(level) % 3; spare++) begin
                scaled_tree[level + 1][2 * (rows_at(level) / 3) + spare] = scaled_tree[level][3 * (rows_at(level) / 3) + spare];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaled_sum   <= '0;
            scaled_carry <= '0;
        end else begin
            scaled_sum   <= scaled_tree[LEVELS][0];
            scaled_carry <= scaled_tree[LEVELS][1];
        end
    end

    // SHIFT AND CLAMP
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCALED_WIDTH-1:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]              clamped;

    assign scaled = scaled_sum + scaled_carry;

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
    logic [7:0] weight_delay [6:LAST_DELAY];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 6; stage <= LAST_DELAY; stage++) begin
                weight_delay[stage] <= 8'd0;
            end
        end else begin
            weight_delay[6] <= clamped;
            for (int stage = 7; stage <= LAST_DELAY; stage++) begin
                weight_delay[stage] <= weight_delay[stage - 1];
            end
        end
    end

    assign weight = weight_delay[LAST_DELAY];

    // ARITHMETIC HELPERS
    // Booth row of one digit times di, sign bit inverted.
    function automatic logic [13:0] disparity_row(input logic [2:0] bits, input logic [11:0] value);
        logic        negative;
        logic        single;
        logic        double;
        logic [13:0] selected;
        logic [13:0] pattern;
        negative = bits[2];
        single   = bits[1] ^ bits[0];
        double   = (bits == 3'b100) || (bits == 3'b011);
        selected = ({14{single}} & {2'b00, value}) | ({14{double}} & {1'b0, value, 1'b0});
        pattern  = selected ^ {14{negative}};
        return {~pattern[13], pattern[12:0]};
    endfunction

    // Booth row of one digit times di^2, sign bit inverted.
    function automatic logic [25:0] square_row(input logic [2:0] bits, input logic [23:0] value);
        logic        negative;
        logic        single;
        logic        double;
        logic [25:0] selected;
        logic [25:0] pattern;
        negative = bits[2];
        single   = bits[1] ^ bits[0];
        double   = (bits == 3'b100) || (bits == 3'b011);
        selected = ({26{single}} & {2'b00, value}) | ({26{double}} & {1'b0, value, 1'b0});
        pattern  = selected ^ {26{negative}};
        return {~pattern[25], pattern[24:0]};
    endfunction

    // Removes the 2^(row_bits-1+2i) that each inverted sign bit adds.
    function automatic logic [63:0] sign_correction(input int row_bits, input int width);
        logic [63:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total - (64'd1 << (row_bits - 1 + 2 * digit));
        end
        return total & ((64'd1 << width) - 64'd1);
    endfunction

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic logic [63:0] add_sum(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [63:0] add_carry(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

endmodule
