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

    // PRODUCTS WITH inv
    // inv is split into three 9-bit chunks, summed in the next stage.
    logic [32:0] depth_part [3];        // stage 9
    logic [24:0] scale_part [3];
    logic [3:0]  shift_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int chunk = 0; chunk < 3; chunk++) begin
                depth_part[chunk] <= '0;
                scale_part[chunk] <= '0;
            end
            shift_stage <= '0;
        end else begin
            for (int chunk = 0; chunk < 3; chunk++) begin
                depth_part[chunk] <= focal_baseline * inverse[9 * chunk +: 9];
                scale_part[chunk] <= baseline * inverse[9 * chunk +: 9];
            end
            shift_stage <= shift;
        end
    end

    // SUM AND SCALE
    // (a * inv) >> (38 - s) is taken as ((a * inv) >> 27) >> (11 - s), and likewise for g.
    // FOCAL_BASELINE * inv stays below 2^51, so Z never reaches its upper clamp.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [50:0] depth_sum;
    logic [42:0] scale_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]  exponent;
    logic [23:0] depth;                 // stage 10
    logic [23:0] scale;

    assign depth_sum = {18'd0, depth_part[0]} + {9'd0, depth_part[1], 9'd0} + {depth_part[2], 18'd0};
    assign scale_sum = {18'd0, scale_part[0]} + {9'd0, scale_part[1], 9'd0} + {scale_part[2], 18'd0};
    assign exponent  = 4'd11 - shift_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            depth <= '0;
            scale <= '0;
        end else begin
            depth <= depth_sum[50:27] >> exponent;
            scale <= scale_sum[42:19] >> exponent;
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
    logic signed [24:0] scale_operand;
    logic signed [5:0]  column_high;
    logic signed [5:0]  line_high;
    logic        [30:0] x_low;          // stage 11
    logic signed [30:0] x_high;
    logic        [30:0] y_low;
    logic signed [30:0] y_high;
    logic        [23:0] depth_stage;

    assign scale_operand = {1'b0, scale};
    assign column_high   = column_offset[12:7];
    assign line_high     = line_offset[12:7];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_low       <= '0;
            x_high      <= '0;
            y_low       <= '0;
            y_high      <= '0;
            depth_stage <= '0;
        end else begin
            x_low       <= scale * column_offset[6:0];
            x_high      <= scale_operand * column_high;
            y_low       <= scale * line_offset[6:0];
            y_high      <= scale_operand * line_high;
            depth_stage <= depth;
        end
    end

    // SUM AND CLAMP
    /* verilator lint_off UNUSEDSIGNAL */
    logic [37:0] x_sum;
    logic [37:0] y_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [25:0] x_scaled;
    logic [25:0] y_scaled;

    assign x_sum    = {7'd0, x_low} + {x_high, 7'd0};
    assign y_sum    = {7'd0, y_low} + {y_high, 7'd0};
    assign x_scaled = x_sum[37:12];
    assign y_scaled = y_sum[37:12];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
        end else begin
            x <= saturate(x_scaled);
            y <= saturate(y_scaled);
            z <= depth_stage;
        end
    end

    function automatic logic [23:0] saturate(input logic [25:0] value);
        if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
            return value[23:0];
        end
        return value[25] ? 24'h800000 : 24'h7fffff;
    endfunction

endmodule
