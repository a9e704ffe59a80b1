// Corner weight w and weighted height w*h, pipelined beside the bank read.
module tile_weight (
    input  logic               clk,
    input  logic               rst_q,

    input  logic               issue_update,
    input  logic [8:0]         head_footprint,     // a * b
    input  logic [7:0]         head_range,
    input  logic [15:0]        head_height,

    output logic [11:0]        weight,             // stage 4, zero unless an update
    output logic signed [27:0] weighted_height     // stage 4
);

    // STAGE 0
    logic               update_0;
    logic [8:0]         footprint_0;
    logic [7:0]         range_0;
    logic signed [15:0] height_0;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            update_0    <= 1'b0;
            footprint_0 <= 9'd0;
            range_0     <= 8'd0;
            height_0    <= 16'sd0;
        end else begin
            update_0    <= issue_update;
            footprint_0 <= head_footprint;
            range_0     <= head_range;
            height_0    <= head_height;
        end
    end

    // STAGE 1: w_range * a * b in two halves
    logic [8:0]         weight_low_1;       // low half, already divided by 16
    logic [10:0]        weight_high_1;
    logic signed [15:0] height_1;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            weight_low_1  <= 9'd0;
            weight_high_1 <= 11'd0;
            height_1      <= 16'sd0;
        end else begin
            weight_low_1  <= update_0 ? 9'(({5'd0, range_0} * {8'd0, footprint_0[4:0]}) >> 4) : 9'd0;
            weight_high_1 <= update_0 ? {3'd0, range_0} * {7'd0, footprint_0[8:5]} : 11'd0;
            height_1      <= height_0;
        end
    end

    // STAGE 2: w
    // The high half is a multiple of 32, so only the low half loses bits to the shift.
    logic [11:0]        weight_2;
    logic signed [15:0] height_2;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            weight_2 <= 12'd0;
            height_2 <= 16'sd0;
        end else begin
            weight_2 <= {3'd0, weight_low_1} + {weight_high_1, 1'b0};
            height_2 <= height_1;
        end
    end

    // STAGE 3: w * h in two halves
    logic signed [6:0]  weight_low_2;
    logic signed [6:0]  weight_high_2;
    logic signed [21:0] product_low_3;
    logic signed [21:0] product_high_3;
    logic [11:0]        weight_3;

    assign weight_low_2  = {1'b0, weight_2[5:0]};
    assign weight_high_2 = {1'b0, weight_2[11:6]};

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            product_low_3  <= 22'sd0;
            product_high_3 <= 22'sd0;
            weight_3       <= 12'd0;
        end else begin
            product_low_3  <= 22'(height_2) * 22'(weight_low_2);
            product_high_3 <= 22'(height_2) * 22'(weight_high_2);
            weight_3       <= weight_2;
        end
    end

    // STAGE 4: w * h
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            weight          <= 12'd0;
            weighted_height <= 28'sd0;
        end else begin
            weight          <= weight_3;
            weighted_height <= 28'(product_low_3) + (28'(product_high_3) <<< 6);
        end
    end

endmodule
