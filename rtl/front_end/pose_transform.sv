// Rotation and translation of the camera point into the grid window with the frame's pose.
module pose_transform (
    input  logic               clk,
    input  logic               rst_n,

    input  logic signed [23:0] x,                   // stage 12
    input  logic signed [23:0] y,
    input  logic        [23:0] z,
    input  logic               header_valid,
    input  logic        [2:0]  header_index,
    input  logic        [31:0] header_data,

    output logic signed [32:0] point_x,             // stage 14, before the clamp to 32 bits
    output logic signed [32:0] point_y,
    output logic signed [32:0] point_z
);

    // Each row P_k = r_k0*X + r_k1*Y + r_k2*Z + t_k*2^14 is summed as 24 radix-4 Booth
    // rows, a translation row and a constant row. Stage 13 reduces them to four, and
    // stage 14 to two and adds those.
    localparam int WIDTH    = 47;
    localparam int DIGITS   = 8;
    localparam int ROW_BITS = 26;
    localparam int ROWS     = 3 * DIGITS + 2;
    localparam int SPLIT    = 5;         // carry-save levels in stage 13
    localparam int KEPT     = 4;         // rows left after them

    // Each Booth row carries its sign as an inverted top bit; this constant removes the
    // 2^(25+2i) that the inversion adds, for three products.
    function automatic logic [WIDTH-1:0] sign_correction();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total - 3 * (WIDTH'(1) << (ROW_BITS - 1 + 2 * digit));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

    // POSE REGISTERS
    // A field changes as its header beat passes stage 12, so every pixel sees the pose of
    // its own frame. The top digit of a negative r_kj is negative, and the count of such
    // entries in a row is kept beside the pose for the +1s that have no free slot.
    logic signed [15:0] rotation [3][3];
    logic signed [31:0] translation [3];
    logic [1:0]         negative_entries [3];

    logic signed [15:0] next_rotation [3][3];
    logic signed [31:0] next_translation [3];
    logic [1:0]         next_negative_entries [3];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < 3; column++) begin
                next_rotation[row][column] = rotation[row][column];
            end
            next_translation[row] = translation[row];
        end
        if (header_valid) begin
            case (header_index)
                3'd0: begin
                    next_rotation[0][0] = header_data[15:0];
                    next_rotation[0][1] = header_data[31:16];
                end
                3'd1: begin
                    next_rotation[0][2] = header_data[15:0];
                    next_rotation[1][0] = header_data[31:16];
                end
                3'd2: begin
                    next_rotation[1][1] = header_data[15:0];
                    next_rotation[1][2] = header_data[31:16];
                end
                3'd3: begin
                    next_rotation[2][0] = header_data[15:0];
                    next_rotation[2][1] = header_data[31:16];
                end
                3'd4: begin
                    next_rotation[2][2] = header_data[15:0];
                end
                3'd5: begin
                    next_translation[0] = header_data;
                end
                3'd6: begin
                    next_translation[1] = header_data;
                end
                default: begin
                    next_translation[2] = header_data;
                end
            endcase
        end
        for (int row = 0; row < 3; row++) begin
            next_negative_entries[row] = {1'b0, next_rotation[row][0][15]}
                                       + {1'b0, next_rotation[row][1][15]}
                                       + {1'b0, next_rotation[row][2][15]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 3; column++) begin
                    rotation[row][column] <= '0;
                end
                translation[row]      <= '0;
                negative_entries[row] <= 2'd0;
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 3; column++) begin
                    rotation[row][column] <= next_rotation[row][column];
                end
                translation[row]      <= next_translation[row];
                negative_entries[row] <= next_negative_entries[row];
            end
        end
    end

    // BOOTH ROWS
    // The +1 of a negative digit goes into the free bits below the next digit's row, and
    // for the top digit into the constant row, whose bits below 25 are free.
    logic signed [24:0] operand [3];
    logic [WIDTH-1:0]   rows [3][ROWS];
    logic [2:0]         window;

    assign operand[0] = {x[23], x};
    assign operand[1] = {y[23], y};
    assign operand[2] = {1'b0, z};

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < 3; column++) begin
                for (int digit = 0; digit < DIGITS; digit++) begin
                    window = booth_window(rotation[row][column], digit);
                    rows[row][DIGITS * column + digit] = WIDTH'(booth_row(window, operand[column])) << (2 * digit);
                    if (digit != 0) begin
                        rows[row][DIGITS * column + digit][2 * digit - 2] = rotation[row][column][2 * digit - 1];
                    end
                end
            end
            rows[row][ROWS - 2] = {translation[row][31], translation[row], 14'd0};
            rows[row][ROWS - 1] = SIGN_CORRECTION | {31'd0, negative_entries[row], 14'd0};
        end
    end

    function automatic logic [2:0] booth_window(input logic [15:0] entry, input int digit);
        logic [16:0] extended;
        extended = {entry, 1'b0};
        return extended[2 * digit +: 3];
    endfunction

    // Row of one digit, with its sign bit inverted.
    function automatic logic [ROW_BITS-1:0] booth_row(input logic [2:0] bits, input logic signed [24:0] value);
        logic                negative;
        logic                single;
        logic                double;
        logic [ROW_BITS-1:0] selected;
        logic [ROW_BITS-1:0] pattern;
        negative = bits[2];
        single   = bits[1] ^ bits[0];
        double   = (bits == 3'b100) || (bits == 3'b011);
        selected = ({ROW_BITS{single}} & {value[24], value}) | ({ROW_BITS{double}} & {value, 1'b0});
        pattern  = selected ^ {ROW_BITS{negative}};
        return {~pattern[ROW_BITS-1], pattern[ROW_BITS-2:0]};
    endfunction

    // CARRY-SAVE TREE
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [WIDTH-1:0] tree [3][SPLIT + 1][ROWS];
    logic [WIDTH-1:0] partial [3][KEPT];    // stage 13

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            for (int level = 0; level <= SPLIT; level++) begin
                for (int index = 0; index < ROWS; index++) begin
                    tree[row][level][index] = '0;
                end
            end
            for (int index = 0; index < ROWS; index++) begin
                tree[row][0][index] = rows[row][index];
            end
            for (int level = 0; level < SPLIT; level++) begin
                for (int group = 0; group < rows_at(level) / 3; group++) begin
                    tree[row][level + 1][2 * group] = add_sum(tree[row][level][3 * group],
                                                              tree[row][level][3 * group + 1],
                                                              tree[row][level][3 * group + 2]);
                    tree[row][level + 1][2 * group + 1] = add_carry(tree[row][level][3 * group],
                                                                    tree[row][level][3 * group + 1],
                                                                    tree[row][level][3 * group + 2]);
                end
                for (int spare = 0; spare < rows_at(level) % 3; spare++) begin
                    tree[row][level + 1][2 * (rows_at(level) / 3) + spare] = tree[row][level][3 * (rows_at(level) / 3) + spare];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                for (int index = 0; index < KEPT; index++) begin
                    partial[row][index] <= '0;
                end
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                for (int index = 0; index < KEPT; index++) begin
                    partial[row][index] <= tree[row][SPLIT][index];
                end
            end
        end
    end

    // SUM
    // Two more carry-save levels, then P_k is bits 46:14 of the sum. The clamp to 32 bits
    // changes neither the window test nor the height clamp, so the grid mapper applies both
    // to the 33-bit value.
    logic [WIDTH-1:0]   middle_sum [3];
    logic [WIDTH-1:0]   middle_carry [3];
    logic [WIDTH-1:0]   last_sum [3];
    logic [WIDTH-1:0]   last_carry [3];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0]   total [3];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [32:0] point [3];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            middle_sum[row]   = add_sum(partial[row][0], partial[row][1], partial[row][2]);
            middle_carry[row] = add_carry(partial[row][0], partial[row][1], partial[row][2]);
            last_sum[row]     = add_sum(middle_sum[row], middle_carry[row], partial[row][3]);
            last_carry[row]   = add_carry(middle_sum[row], middle_carry[row], partial[row][3]);
            total[row]        = last_sum[row] + last_carry[row];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                point[row] <= '0;
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                point[row] <= total[row][WIDTH-1:14];
            end
        end
    end

    function automatic logic [WIDTH-1:0] add_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [WIDTH-1:0] add_carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    assign point_x = point[0];
    assign point_y = point[1];
    assign point_z = point[2];

endmodule
