// Triangulation of a pixel into camera coordinates X, Y, Z in 1/256 cell.
module triangulation (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [26:0]        inverse,         // stage 8
    input  logic [3:0]         shift,
    input  logic               counter_pixel,   // stage 9
    input  logic               counter_header,

    input  logic [23:0]        focal_baseline,
    input  logic [15:0]        baseline,
    input  logic [11:0]        cx,
    input  logic [11:0]        cy,
    input  logic [11:0]        image_width,

    output logic signed [23:0] x,               // stage 12
    output logic signed [23:0] y,
    output logic        [23:0] z
);

    // Every product is summed as radix-4 Booth rows, reduced to carry-save form and added
    // in the following stage. A row carries its sign as an inverted top bit, and the +1 of
    // a negative digit sits in the free bits below the next digit's row.

    // PRODUCTS WITH inv
    // The calibration multipliers are static, so their Booth digits are too.
    localparam int DEPTH_WIDTH  = 51;
    localparam int DEPTH_DIGITS = 13;
    localparam int DEPTH_ROWS   = DEPTH_DIGITS + 1;
    localparam int DEPTH_LEVELS = 6;
    localparam int SCALE_WIDTH  = 43;
    localparam int SCALE_DIGITS = 9;
    localparam int SCALE_ROWS   = SCALE_DIGITS + 1;
    localparam int SCALE_LEVELS = 5;

    logic [26:0]            depth_bits;
    logic [18:0]            scale_bits;
    logic [DEPTH_WIDTH-1:0] depth_tree [DEPTH_LEVELS + 1][DEPTH_ROWS];
    logic [SCALE_WIDTH-1:0] scale_tree [SCALE_LEVELS + 1][SCALE_ROWS];

    assign depth_bits = {2'b00, focal_baseline, 1'b0};
    assign scale_bits = {2'b00, baseline, 1'b0};

    always_comb begin
        for (int level = 0; level <= DEPTH_LEVELS; level++) begin
            for (int index = 0; index < DEPTH_ROWS; index++) begin
                depth_tree[level][index] = '0;
            end
        end
        for (int digit = 0; digit < DEPTH_DIGITS; digit++) begin
            depth_tree[0][digit] = DEPTH_WIDTH'(inverse_row(depth_bits[2 * digit +: 3], inverse)) << (2 * digit);
            if (digit != 0) begin
                depth_tree[0][digit][2 * digit - 2] = depth_bits[2 * digit];
            end
        end
        depth_tree[0][DEPTH_DIGITS] = DEPTH_WIDTH'(sign_correction(DEPTH_DIGITS, 29, DEPTH_WIDTH));
        for (int level = 0; level < DEPTH_LEVELS; level++) begin
            for (int group = 0; group < rows_at(DEPTH_ROWS, level) / 3; group++) begin
                depth_tree[level + 1][2 * group] = DEPTH_WIDTH'(add_sum(depth_tree[level][3 * group],
                                                                       depth_tree[level][3 * group + 1],
                                                                       depth_tree[level][3 * group + 2]));
                depth_tree[level + 1][2 * group + 1] = DEPTH_WIDTH'(add_carry(depth_tree[level][3 * group],
                                                                           depth_tree[level][3 * group + 1],
                                                                           depth_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(DEPTH_ROWS, level) % 3; spare++) begin
                depth_tree[level + 1][2 * (rows_at(DEPTH_ROWS, level) / 3) + spare] = depth_tree[level][3 * (rows_at(DEPTH_ROWS, level) / 3) + spare];
            end
        end
    end

    always_comb begin
        for (int level = 0; level <= SCALE_LEVELS; level++) begin
            for (int index = 0; index < SCALE_ROWS; index++) begin
                scale_tree[level][index] = '0;
            end
        end
        for (int digit = 0; digit < SCALE_DIGITS; digit++) begin
            scale_tree[0][digit] = SCALE_WIDTH'(inverse_row(scale_bits[2 * digit +: 3], inverse)) << (2 * digit);
            if (digit != 0) begin
                scale_tree[0][digit][2 * digit - 2] = scale_bits[2 * digit];
            end
        end
        scale_tree[0][SCALE_DIGITS] = SCALE_WIDTH'(sign_correction(SCALE_DIGITS, 29, SCALE_WIDTH));
        for (int level = 0; level < SCALE_LEVELS; level++) begin
            for (int group = 0; group < rows_at(SCALE_ROWS, level) / 3; group++) begin
                scale_tree[level + 1][2 * group] = SCALE_WIDTH'(add_sum(scale_tree[level][3 * group],
                                                                       scale_tree[level][3 * group + 1],
                                                                       scale_tree[level][3 * group + 2]));
                scale_tree[level + 1][2 * group + 1] = SCALE_WIDTH'(add_carry(scale_tree[level][3 * group],
                                                                           scale_tree[level][3 * group + 1],
                                                                           scale_tree[level][3 * group + 2]));
            end
            for (int spare = 0; spare < rows_at(SCALE_ROWS, level) % 3; spare++) begin
                scale_tree[level + 1][2 * (rows_at(SCALE_ROWS, level) / 3) + spare] = scale_tree[level][3 * (rows_at(SCALE_ROWS, level) / 3) + spare];
            end
        end
    end

    logic [DEPTH_WIDTH-1:0] depth_sum;      // stage 9
    logic [DEPTH_WIDTH-1:0] depth_carry;
    logic [SCALE_WIDTH-1:0] scale_sum;
    logic [SCALE_WIDTH-1:0] scale_carry;
    logic [3:0]             shift_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            depth_sum   <= '0;
            depth_carry <= '0;
            scale_sum   <= '0;
            scale_carry <= '0;
            shift_stage <= '0;
        end else begin
            depth_sum   <= depth_tree[DEPTH_LEVELS][0];
            depth_carry <= depth_tree[DEPTH_LEVELS][1];
            scale_sum   <= scale_tree[SCALE_LEVELS][0];
            scale_carry <= scale_tree[SCALE_LEVELS][1];
            shift_stage <= shift;
        end
    end

    // SUM AND SCALE
    // (a * inv) >> (38 - s) is taken as ((a * inv) >> 27) >> (11 - s), and likewise for g.
    // FOCAL_BASELINE * inv stays below 2^51, so Z never reaches its upper clamp.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH_WIDTH-1:0] depth_product;
    logic [SCALE_WIDTH-1:0] scale_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]             exponent;
    logic [23:0]            depth;          // stage 10
    logic [23:0]            scale;

    assign depth_product = depth_sum + depth_carry;
    assign scale_product = scale_sum + scale_carry;
    assign exponent      = 4'd11 - shift_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            depth <= '0;
            scale <= '0;
        end else begin
            depth <= depth_product[50:27] >> exponent;
            scale <= scale_product[42:19] >> exponent;
        end
    end

    // PIXEL COORDINATES
    // u and v restart at every header beat and count every pixel of the frame, dropped ones too.
    logic [11:0]        column;
    logic [11:0]        line;
    logic signed [12:0] column_offset;  // stage 10
    logic signed [12:0] line_offset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column        <= '0;
            line          <= '0;
            column_offset <= '0;
            line_offset   <= '0;
        end else begin
            column_offset <= {1'b0, column} - {1'b0, cx};
            line_offset   <= {1'b0, line} - {1'b0, cy};
            if (counter_header) begin
                column <= 12'd0;
                line   <= 12'd0;
            end else if (counter_pixel) begin
                if (column == image_width - 12'd1) begin
                    column <= 12'd0;
                    line   <= line + 12'd1;
                end else begin
                    column <= column + 12'd1;
                end
            end
        end
    end

    // PRODUCTS WITH g
    // The last digit's +1 rides in the constant row, whose bits below 25 are free.
    localparam int LATERAL_WIDTH  = 38;
    localparam int LATERAL_DIGITS = 7;
    localparam int LATERAL_ROWS   = LATERAL_DIGITS + 1;
    localparam int LATERAL_LEVELS = 4;

    logic [14:0]              offset_bits [2];
    logic [LATERAL_WIDTH-1:0] lateral_tree [2][LATERAL_LEVELS + 1][LATERAL_ROWS];

    assign offset_bits[0] = {column_offset[12], column_offset, 1'b0};
    assign offset_bits[1] = {line_offset[12], line_offset, 1'b0};

    always_comb begin
        for (int axis = 0; axis < 2; axis++) begin
            for (int level = 0; level <= LATERAL_LEVELS; level++) begin
                for (int index = 0; index < LATERAL_ROWS; index++) begin
                    lateral_tree[axis][level][index] = '0;
                end
            end
            for (int digit = 0; digit < LATERAL_DIGITS; digit++) begin
                lateral_tree[axis][0][digit] = LATERAL_WIDTH'(scale_row(offset_bits[axis][2 * digit +: 3], scale)) << (2 * digit);
                if (digit != 0) begin
                    lateral_tree[axis][0][digit][2 * digit - 2] = offset_bits[axis][2 * digit];
                end
            end
            lateral_tree[axis][0][LATERAL_DIGITS] = LATERAL_WIDTH'(sign_correction(LATERAL_DIGITS, 26, LATERAL_WIDTH));
            lateral_tree[axis][0][LATERAL_DIGITS][2 * LATERAL_DIGITS - 2] = offset_bits[axis][2 * LATERAL_DIGITS];
            for (int level = 0; level < LATERAL_LEVELS; level++) begin
                for (int group = 0; group < rows_at(LATERAL_ROWS, level) / 3; group++) begin
                    lateral_tree[axis][level + 1][2 * group] = LATERAL_WIDTH'(add_sum(lateral_tree[axis][level][3 * group],
                                                                                     lateral_tree[axis][level][3 * group + 1],
                                                                                     lateral_tree[axis][level][3 * group + 2]));
                    lateral_tree[axis][level + 1][2 * group + 1] = LATERAL_WIDTH'(add_carry(lateral_tree[axis][level][3 * group],
                                                                                         lateral_tree[axis][level][3 * group + 1],
                                                                                         lateral_tree[axis][level][3 * group + 2]));
                end
                for (int spare = 0; spare < rows_at(LATERAL_ROWS, level) % 3; spare++) begin
                    lateral_tree[axis][level + 1][2 * (rows_at(LATERAL_ROWS, level) / 3) + spare] = lateral_tree[axis][level][3 * (rows_at(LATERAL_ROWS, level) / 3) + spare];
                end
            end
        end
    end

    logic [LATERAL_WIDTH-1:0] lateral_sum [2];      // stage 11
    logic [LATERAL_WIDTH-1:0] lateral_carry [2];
    logic [23:0]              depth_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int axis = 0; axis < 2; axis++) begin
                lateral_sum[axis]   <= '0;
                lateral_carry[axis] <= '0;
            end
            depth_stage <= '0;
        end else begin
            for (int axis = 0; axis < 2; axis++) begin
                lateral_sum[axis]   <= lateral_tree[axis][LATERAL_LEVELS][0];
                lateral_carry[axis] <= lateral_tree[axis][LATERAL_LEVELS][1];
            end
            depth_stage <= depth;
        end
    end

    // SUM AND CLAMP
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LATERAL_WIDTH-1:0] lateral [2];
    /* verilator lint_on UNUSEDSIGNAL */

    assign lateral[0] = lateral_sum[0] + lateral_carry[0];
    assign lateral[1] = lateral_sum[1] + lateral_carry[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
        end else begin
            x <= saturate(lateral[0][37:12]);
            y <= saturate(lateral[1][37:12]);
            z <= depth_stage;
        end
    end

    // ARITHMETIC HELPERS
    function automatic logic [23:0] saturate(input logic [25:0] value);
        if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
            return value[23:0];
        end
        return value[25] ? 24'h800000 : 24'h7fffff;
    endfunction

    // Booth row of one digit times inv, sign bit inverted.
    function automatic logic [28:0] inverse_row(input logic [2:0] bits, input logic [26:0] value);
        logic        negative;
        logic        single;
        logic        double;
        logic [28:0] selected;
        logic [28:0] pattern;
        negative = bits[2];
        single   = bits[1] ^ bits[0];
        double   = (bits == 3'b100) || (bits == 3'b011);
        selected = ({29{single}} & {2'b00, value}) | ({29{double}} & {1'b0, value, 1'b0});
        pattern  = selected ^ {29{negative}};
        return {~pattern[28], pattern[27:0]};
    endfunction

    // Booth row of one digit times g, sign bit inverted.
    function automatic logic [25:0] scale_row(input logic [2:0] bits, input logic [23:0] value);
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
    function automatic logic [63:0] sign_correction(input int digits, input int row_bits, input int width);
        logic [63:0] total;
        total = '0;
        for (int digit = 0; digit < digits; digit++) begin
            total = total - (64'd1 << (row_bits - 1 + 2 * digit));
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
