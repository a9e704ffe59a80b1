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

    // Both products are summed as radix-4 Booth rows, reduced to carry-save form and
    // added in the following stage. A row carries its sign as an inverted top bit, and
    // the +1 of a negative digit sits in the free bits below the next digit's row.
    localparam int ROW_BITS = 29;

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

    // PRODUCT t = m * seed
    // Only bits 35:0 are kept, because the correction needs bits 35:22 and the product
    // always lies within 2^35 of 2^42.
    localparam int PRODUCT_WIDTH  = 36;
    localparam int PRODUCT_DIGITS = 9;
    localparam int PRODUCT_ROWS   = PRODUCT_DIGITS + 1;
    localparam int PRODUCT_LEVELS = 5;

    logic [26:0]              seed;
    logic [18:0]              mantissa_bits;
    logic [PRODUCT_WIDTH-1:0] product_rows [PRODUCT_ROWS];
    logic [PRODUCT_WIDTH-1:0] product_tree [PRODUCT_LEVELS + 1][PRODUCT_ROWS];
    logic [PRODUCT_WIDTH-1:0] product_sum;      // stage 5
    logic [PRODUCT_WIDTH-1:0] product_carry;
    logic [26:0]              seed_product_stage;

    assign seed          = seed_word[26:0];
    assign mantissa_bits = {2'b00, mantissa[4], 1'b0};

    always_comb begin
        for (int digit = 0; digit < PRODUCT_DIGITS; digit++) begin
            product_rows[digit] = PRODUCT_WIDTH'(booth_row(mantissa_bits[2 * digit +: 3], seed)) << (2 * digit);
            if (digit != 0) begin
                product_rows[digit][2 * digit - 2] = mantissa_bits[2 * digit];
            end
        end
        product_rows[PRODUCT_DIGITS] = PRODUCT_WIDTH'(sign_correction(PRODUCT_DIGITS, PRODUCT_WIDTH));
    end

    always_comb begin
        for (int level = 0; level <= PRODUCT_LEVELS; level++) begin
            for (int index = 0; index < PRODUCT_ROWS; index++) begin
                product_tree[level][index] = '0;
            end
        end
        for (int index = 0; index < PRODUCT_ROWS; index++) begin
            product_tree[0][index] = product_rows[index];
        end
        for (int level = 0; level < PRODUCT_LEVELS; level++) begin
            for (int group = 0; group < rows_at(PRODUCT_ROWS, level) / 3; group++) begin
                product_tree[level + 1][2 * group] = PRODUCT_WIDTH'(add_sum(product_tree[level][3 * group],
                                                                           product_tree[level][3 * group + 1],
                                                                           product_tree[level][3 * group + 2]));
                product_tree[level + 1][2 * group + 1] = PRODUCT_WIDTH'(add_carry(product_tree[level][3 * group],
                                                                               product_tree[level][3 * group + 1],
                                                                               product_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(PRODUCT_ROWS, level) % 3; spare++) begin
                product_tree[level + 1][2 * (rows_at(PRODUCT_ROWS, level) / 3) + spare] = product_tree[level][3 * (rows_at(PRODUCT_ROWS, level) / 3) + spare];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_sum        <= '0;
            product_carry      <= '0;
            seed_product_stage <= '0;
        end else begin
            product_sum        <= product_tree[PRODUCT_LEVELS][0];
            product_carry      <= product_tree[PRODUCT_LEVELS][1];
            seed_product_stage <= seed;
        end
    end

    // CORRECTION
    // delta = (e >> 22) - 2^20 = (-t >> 22), which fits in 14 signed bits for every table
    // entry; -t is taken as ~sum + ~carry + 2.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PRODUCT_WIDTH-1:0] negated_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [PRODUCT_WIDTH-1:0] inverted_sum;
    logic [PRODUCT_WIDTH-1:0] inverted_carry;
    logic [PRODUCT_WIDTH-1:0] negated_sum;
    logic [PRODUCT_WIDTH-1:0] negated_carry;
    logic [13:0]              delta;            // stage 6
    logic [26:0]              seed_delta_stage;

    assign inverted_sum    = ~product_sum;
    assign inverted_carry  = ~product_carry;
    assign negated_sum     = PRODUCT_WIDTH'(add_sum(inverted_sum, inverted_carry, 64'd2));
    assign negated_carry   = PRODUCT_WIDTH'(add_carry(inverted_sum, inverted_carry, 64'd2));
    assign negated_product = negated_sum + negated_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delta            <= '0;
            seed_delta_stage <= '0;
        end else begin
            delta            <= negated_product[35:22];
            seed_delta_stage <= seed_product_stage;
        end
    end

    // REFINEMENT seed * 2^20 + seed * delta
    // inv = (seed * (e >> 22)) >> 20 = (seed * 2^20 + seed * delta) >> 20
    localparam int REFINE_WIDTH  = 47;
    localparam int REFINE_DIGITS = 7;
    localparam int REFINE_ROWS   = REFINE_DIGITS + 2;
    localparam int REFINE_LEVELS = 4;

    logic [14:0]             delta_bits;
    logic [REFINE_WIDTH-1:0] refine_rows [REFINE_ROWS];
    logic [REFINE_WIDTH-1:0] refine_tree [REFINE_LEVELS + 1][REFINE_ROWS];
    logic [REFINE_WIDTH-1:0] refine_sum;        // stage 7
    logic [REFINE_WIDTH-1:0] refine_carry;

    assign delta_bits = {delta, 1'b0};

    // The last digit's +1 rides in the seed row, whose bits below 20 are free.
    always_comb begin
        for (int digit = 0; digit < REFINE_DIGITS; digit++) begin
            refine_rows[digit] = REFINE_WIDTH'(booth_row(delta_bits[2 * digit +: 3], seed_delta_stage)) << (2 * digit);
            if (digit != 0) begin
                refine_rows[digit][2 * digit - 2] = delta_bits[2 * digit];
            end
        end
        refine_rows[REFINE_DIGITS] = {seed_delta_stage, 20'd0};
        refine_rows[REFINE_DIGITS][2 * REFINE_DIGITS - 2] = delta_bits[2 * REFINE_DIGITS];
        refine_rows[REFINE_DIGITS + 1] = REFINE_WIDTH'(sign_correction(REFINE_DIGITS, REFINE_WIDTH));
    end

    always_comb begin
        for (int level = 0; level <= REFINE_LEVELS; level++) begin
            for (int index = 0; index < REFINE_ROWS; index++) begin
                refine_tree[level][index] = '0;
            end
        end
        for (int index = 0; index < REFINE_ROWS; index++) begin
            refine_tree[0][index] = refine_rows[index];
        end
        for (int level = 0; level < REFINE_LEVELS; level++) begin
            for (int group = 0; group < rows_at(REFINE_ROWS, level) / 3; group++) begin
                refine_tree[level + 1][2 * group] = REFINE_WIDTH'(add_sum(refine_tree[level][3 * group],
                                                                         refine_tree[level][3 * group + 1],
                                                                         refine_tree[level][3 * group + 2]));
                refine_tree[level + 1][2 * group + 1] = REFINE_WIDTH'(add_carry(refine_tree[level][3 * group],
                                                                             refine_tree[level][3 * group + 1],
                                                                             refine_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(REFINE_ROWS, level) % 3; spare++) begin
                refine_tree[level + 1][2 * (rows_at(REFINE_ROWS, level) / 3) + spare] = refine_tree[level][3 * (rows_at(REFINE_ROWS, level) / 3) + spare];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refine_sum   <= '0;
            refine_carry <= '0;
        end else begin
            refine_sum   <= refine_tree[REFINE_LEVELS][0];
            refine_carry <= refine_tree[REFINE_LEVELS][1];
        end
    end

    // SUM
    /* verilator lint_off UNUSEDSIGNAL */
    logic [REFINE_WIDTH-1:0] refined;
    /* verilator lint_on UNUSEDSIGNAL */

    assign refined = refine_sum + refine_carry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inverse <= '0;
            shift   <= '0;
        end else begin
            inverse <= refined[46:20];
            shift   <= shift_delay[7];
        end
    end

    // ARITHMETIC HELPERS
    // Booth row of one digit for a 27-bit unsigned multiplicand, sign bit inverted.
    function automatic logic [ROW_BITS-1:0] booth_row(input logic [2:0] bits, input logic [26:0] value);
        logic                negative;
        logic                single;
        logic                double;
        logic [ROW_BITS-1:0] selected;
        logic [ROW_BITS-1:0] pattern;
        negative = bits[2];
        single   = bits[1] ^ bits[0];
        double   = (bits == 3'b100) || (bits == 3'b011);
        selected = ({ROW_BITS{single}} & {2'b00, value}) | ({ROW_BITS{double}} & {1'b0, value, 1'b0});
        pattern  = selected ^ {ROW_BITS{negative}};
        return {~pattern[ROW_BITS-1], pattern[ROW_BITS-2:0]};
    endfunction

    // Removes the 2^(28+2i) that each inverted sign bit adds.
    function automatic logic [63:0] sign_correction(input int digits, input int width);
        logic [63:0] total;
        total = '0;
        for (int digit = 0; digit < digits; digit++) begin
            total = total - (64'd1 << (ROW_BITS - 1 + 2 * digit));
        end
        return total & ((64'd1 << width) - 64'd1);
    endfunction

    function automatic int rows_at(input int rows, input int level);
        int count;
        count = rows;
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
