// Rotation and translation of the camera point into the grid window with the frame's pose.
module pose_transform (
    input  logic               clk,
    input  logic               rst_n,

    input  logic signed [23:0] x,                   // stage 12
    input  logic signed [23:0] y,
    input  logic        [23:0] z,
    input  logic               rotation_header_valid,
    input  logic        [2:0]  rotation_header_index,
    input  logic        [31:0] rotation_header_data,

    input  logic               translation_header_valid,    // stage 14
    input  logic        [2:0]  translation_header_index,
    input  logic        [31:0] translation_header_data,

    output logic signed [31:0] point_x,             // stage 15
    output logic signed [31:0] point_y,
    output logic signed [31:0] point_z
);

    // POSE REGISTERS
    // Each field changes as its header beat passes the stage that reads it, so every
    // pixel sees the pose of its own frame.
    logic signed [15:0] rotation [3][3];
    logic signed [31:0] translation [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 3; column++) begin
                    rotation[row][column] <= '0;
                end
            end
        end else if (rotation_header_valid) begin
            case (rotation_header_index)
                3'd0: begin
                    rotation[0][0] <= rotation_header_data[15:0];
                    rotation[0][1] <= rotation_header_data[31:16];
                end
                3'd1: begin
                    rotation[0][2] <= rotation_header_data[15:0];
                    rotation[1][0] <= rotation_header_data[31:16];
                end
                3'd2: begin
                    rotation[1][1] <= rotation_header_data[15:0];
                    rotation[1][2] <= rotation_header_data[31:16];
                end
                3'd3: begin
                    rotation[2][0] <= rotation_header_data[15:0];
                    rotation[2][1] <= rotation_header_data[31:16];
                end
                3'd4: begin
                    rotation[2][2] <= rotation_header_data[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                translation[row] <= '0;
            end
        end else if (translation_header_valid) begin
            case (translation_header_index)
                3'd5: translation[0] <= translation_header_data;
                3'd6: translation[1] <= translation_header_data;
                3'd7: translation[2] <= translation_header_data;
                default: begin
                end
            endcase
        end
    end

    // PARTIAL PRODUCTS
    // Each rotation entry is split into an unsigned low byte and a signed high byte.
    logic signed [24:0] operand [3];
    logic signed [32:0] low_part  [3][3];   // stage 13
    logic signed [31:0] high_part [3][3];

    assign operand[0] = {x[23], x};
    assign operand[1] = {y[23], y};
    assign operand[2] = {1'b0, z};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 3; column++) begin
                    low_part[row][column]  <= '0;
                    high_part[row][column] <= '0;
                end
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 3; column++) begin
                    low_part[row][column]  <= multiply_low(rotation[row][column][7:0], operand[column]);
                    high_part[row][column] <= multiply_high(rotation[row][column][15:8], operand[column]);
                end
            end
        end
    end

    function automatic logic signed [32:0] multiply_low(input logic [7:0] entry, input logic signed [24:0] value);
        logic signed [8:0] factor;
        factor = {1'b0, entry};
        return factor * value;
    endfunction

    function automatic logic signed [31:0] multiply_high(input logic signed [7:0] entry, input logic signed [24:0] value);
        return entry * value;
    endfunction

    // ROW SUMS
    logic signed [41:0] row_sum [3];
    logic signed [27:0] rotated [3];        // stage 14

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            row_sum[row] = 42'(low_part[row][0]) + 42'(low_part[row][1]) + 42'(low_part[row][2])
                         + (42'(high_part[row][0]) <<< 8) + (42'(high_part[row][1]) <<< 8) + (42'(high_part[row][2]) <<< 8);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                rotated[row] <= '0;
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                rotated[row] <= row_sum[row][41:14];
            end
        end
    end

    // TRANSLATION AND CLAMP
    logic signed [32:0] translated [3];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            translated[row] = 33'(rotated[row]) + 33'(translation[row]);
        end
    end

    logic signed [31:0] point [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int row = 0; row < 3; row++) begin
                point[row] <= '0;
            end
        end else begin
            for (int row = 0; row < 3; row++) begin
                if (translated[row][32] == translated[row][31]) begin
                    point[row] <= translated[row][31:0];
                end else begin
                    point[row] <= translated[row][32] ? 32'sh80000000 : 32'sh7fffffff;
                end
            end
        end
    end

    assign point_x = point[0];
    assign point_y = point[1];
    assign point_z = point[2];

endmodule
