// Front-end partition: disparity stream in, one point word per surviving pixel out.
module front_end
    import elevation_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        disp_tvalid,
    input  logic [31:0] disp_tdata,
    input  logic        disp_tuser,
    input  logic        disp_tlast,
    output logic        disp_tready,

    output logic        pt_valid,
    output logic [63:0] pt_data,
    input  logic        pt_credit,

    input  logic [23:0] cfg_focal_baseline,
    input  logic [15:0] cfg_baseline,
    input  logic [11:0] cfg_cx,
    input  logic [11:0] cfg_cy,
    input  logic [11:0] cfg_image_width,
    input  logic [11:0] cfg_weight_gain,
    input  logic [15:0] cfg_min_disparity,
    input  logic        cfg_hold,
    output logic        cfg_held,
    input  logic        cfg_seed_fill,
    output logic        cfg_seed_busy,

    input  logic        bist_en,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic        bist_data,
    input  logic [7:0]  bist_addr,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [FE_SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [FE_SCAN_CHAINS-1:0] scan_out
);

    // RESET REGISTER
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // CONFIGURATION REGISTERS
    logic [23:0] focal_baseline;
    logic [15:0] baseline;
    logic [11:0] cx;
    logic [11:0] cy;
    logic [11:0] image_width;
    logic [11:0] weight_gain;
    logic [15:0] min_disparity;
    logic        hold;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            focal_baseline <= '0;
            baseline       <= '0;
            cx             <= '0;
            cy             <= '0;
            image_width    <= '0;
            weight_gain    <= '0;
            min_disparity  <= '0;
            hold           <= 1'b1;
        end else begin
            focal_baseline <= cfg_focal_baseline;
            baseline       <= cfg_baseline;
            cx             <= cfg_cx;
            cy             <= cfg_cy;
            image_width    <= cfg_image_width;
            weight_gain    <= cfg_weight_gain;
            min_disparity  <= cfg_min_disparity;
            hold           <= cfg_hold;
        end
    end

    // BIST REGISTERS
    logic       test_enable;
    logic       test_valid;
    logic       test_write;
    logic       test_data;
    logic [7:0] test_address;
    logic       test_clear;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            test_enable  <= 1'b0;
            test_valid   <= 1'b0;
            test_write   <= 1'b0;
            test_data    <= 1'b0;
            test_address <= 8'd0;
            test_clear   <= 1'b0;
        end else begin
            test_enable  <= bist_en;
            test_valid   <= bist_valid;
            test_write   <= bist_write;
            test_data    <= bist_data;
            test_address <= bist_addr;
            test_clear   <= bist_clear;
        end
    end

    // RECEIVER
    logic [3:0]  pipeline_words;
    logic        pipeline_occupied;
    logic [7:0]  fifo_words;
    logic        fifo_empty;
    logic [15:0] beat_disparity;
    logic        beat_read;
    logic        slot_word_valid;
    logic [1:0]  slot_word_kind;
    logic        slot_pixel;
    logic        slot_header_valid;
    logic [2:0]  slot_header_index;
    logic [31:0] slot_header_data;
    logic [11:0] slot_disparity;

    disparity_receiver u_receiver (
        .clk               (clk),
        .rst_n             (reset_n),
        .early_rst_n       (rst_n),
        .disp_tvalid       (disp_tvalid),
        .disp_tdata        (disp_tdata),
        .disp_tuser        (disp_tuser),
        .disp_tlast        (disp_tlast),
        .disp_tready       (disp_tready),
        .min_disparity     (min_disparity),
        .hold              (hold),
        .seed_busy         (cfg_seed_busy),
        .pipeline_words    (pipeline_words),
        .pipeline_occupied (pipeline_occupied),
        .fifo_words        (fifo_words),
        .fifo_empty        (fifo_empty),
        .held              (cfg_held),
        .beat_disparity    (beat_disparity),
        .beat_read         (beat_read),
        .slot_word_valid   (slot_word_valid),
        .slot_word_kind    (slot_word_kind),
        .slot_pixel        (slot_pixel),
        .slot_header_valid (slot_header_valid),
        .slot_header_index (slot_header_index),
        .slot_header_data  (slot_header_data),
        .slot_disparity    (slot_disparity)
    );

    // SLOT PIPELINE
    logic        counter_pixel;
    logic        counter_header;
    logic        pose_header_valid;
    logic [2:0]  pose_header_index;
    logic [31:0] pose_header_data;
    logic        grid_word_valid;
    logic [1:0]  grid_word_kind;
    logic        grid_header_valid;
    logic [2:0]  grid_header_index;
    logic [15:0] grid_header_high;

    slot_pipeline u_slots (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .in_word_valid            (slot_word_valid),
        .in_word_kind             (slot_word_kind),
        .in_pixel                 (slot_pixel),
        .in_header_valid          (slot_header_valid),
        .in_header_index          (slot_header_index),
        .in_header_data           (slot_header_data),
        .counter_pixel            (counter_pixel),
        .counter_header           (counter_header),
        .pose_header_valid        (pose_header_valid),
        .pose_header_index        (pose_header_index),
        .pose_header_data         (pose_header_data),
        .grid_word_valid          (grid_word_valid),
        .grid_word_kind           (grid_word_kind),
        .grid_header_valid        (grid_header_valid),
        .grid_header_index        (grid_header_index),
        .grid_header_high         (grid_header_high),
        .words                    (pipeline_words),
        .occupied                 (pipeline_occupied)
    );

    // SEED FILL
    logic        fill_write;
    logic [5:0]  fill_index;
    logic [26:0] fill_value;

    seed_fill u_seed_fill (
        .clk          (clk),
        .rst_n        (reset_n),
        .fill_request (cfg_seed_fill),
        .bist_en      (test_enable),
        .busy         (cfg_seed_busy),
        .write        (fill_write),
        .write_index  (fill_index),
        .write_value  (fill_value)
    );

    // RECIPROCAL AND SEED TABLE
    logic        seed_enable;
    logic        seed_write;
    logic [5:0]  seed_address;
    logic [27:0] seed_word;
    logic [26:0] inverse;
    logic [3:0]  shift;

    reciprocal u_reciprocal (
        .clk            (clk),
        .rst_n          (reset_n),
        .beat_disparity (beat_disparity),
        .beat_read      (beat_read),
        .fill_write     (fill_write),
        .fill_index     (fill_index),
        .seed_enable    (seed_enable),
        .seed_write     (seed_write),
        .seed_address   (seed_address),
        .seed_word      (seed_word),
        .inverse        (inverse),
        .shift          (shift)
    );

    seed_table_ram u_seed_ram (
        .clk             (clk),
        .rst_n           (reset_n),
        .func_enable     (seed_enable),
        .func_write      (seed_write),
        .func_address    (seed_address),
        .func_write_data ({1'b0, fill_value}),
        .read_data       (seed_word),
        .bist_en         (test_enable),
        .bist_valid      (test_valid),
        .bist_write      (test_write),
        .bist_data       (test_data),
        .bist_addr       (test_address),
        .bist_clear      (test_clear),
        .bist_fail       (bist_fail[0])
    );

    // RANGE WEIGHT
    logic [7:0] weight;

    range_weight u_weight (
        .clk         (clk),
        .rst_n       (reset_n),
        .disparity   (slot_disparity),
        .weight_gain (weight_gain),
        .weight      (weight)
    );

    // TRIANGULATION
    logic signed [23:0] camera_x;
    logic signed [23:0] camera_y;
    logic        [23:0] camera_z;

    triangulation u_triangulation (
        .clk            (clk),
        .rst_n          (reset_n),
        .inverse        (inverse),
        .shift          (shift),
        .counter_pixel  (counter_pixel),
        .counter_header (counter_header),
        .focal_baseline (focal_baseline),
        .baseline       (baseline),
        .cx             (cx),
        .cy             (cy),
        .image_width    (image_width),
        .x              (camera_x),
        .y              (camera_y),
        .z              (camera_z)
    );

    // POSE
    logic signed [32:0] point_x;
    logic signed [32:0] point_y;
    logic signed [32:0] point_z;

    pose_transform u_pose (
        .clk          (clk),
        .rst_n        (reset_n),
        .x            (camera_x),
        .y            (camera_y),
        .z            (camera_z),
        .header_valid (pose_header_valid),
        .header_index (pose_header_index),
        .header_data  (pose_header_data),
        .point_x      (point_x),
        .point_y      (point_y),
        .point_z      (point_z)
    );

    // GRID MAPPING
    logic        write_valid;
    logic [63:0] write_word;

    grid_mapper u_grid (
        .clk          (clk),
        .rst_n        (reset_n),
        .point_x      (point_x),
        .point_y      (point_y),
        .point_z      (point_z),
        .weight       (weight),
        .word_valid   (grid_word_valid),
        .word_kind    (grid_word_kind),
        .header_valid (grid_header_valid),
        .header_index (grid_header_index),
        .header_high  (grid_header_high),
        .write_valid  (write_valid),
        .write_word   (write_word)
    );

    // POINT FIFO
    logic [6:0] write_address;
    logic       read_request;
    logic [6:0] read_address;

    point_fifo u_fifo (
        .clk           (clk),
        .rst_n         (reset_n),
        .write_valid   (write_valid),
        .bist_en       (test_enable),
        .pt_credit     (pt_credit),
        .write_address (write_address),
        .read_request  (read_request),
        .read_address  (read_address),
        .pt_valid      (pt_valid),
        .words         (fifo_words),
        .empty         (fifo_empty)
    );

    point_fifo_ram u_fifo_ram (
        .clk                (clk),
        .rst_n              (reset_n),
        .func_write_enable  (write_valid),
        .func_write_address (write_address),
        .func_write_data    (write_word),
        .func_read_enable   (read_request),
        .func_read_address  (read_address),
        .read_data          (pt_data),
        .bist_en            (test_enable),
        .bist_valid         (test_valid),
        .bist_write         (test_write),
        .bist_data          (test_data),
        .bist_addr          (test_address),
        .bist_clear         (test_clear),
        .bist_fail          (bist_fail[1])
    );

    // SCAN
    // Chains are stitched after synthesis.
    assign scan_out = '0;

endmodule
