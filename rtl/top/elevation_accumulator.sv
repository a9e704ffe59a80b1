// Wheel-track elevation accumulator: front end, four grid tiles and the top-level hub.
module elevation_accumulator
    import elevation_pkg::*;
(
    input  logic                   core_clk,
    input  logic                   fabric_clk,
    input  logic                   core_rst_n,
    input  logic                   fabric_rst_n,

    input  logic                   disp_tvalid,
    output logic                   disp_tready,
    input  logic [31:0]            disp_tdata,
    input  logic                   disp_tuser,
    input  logic                   disp_tlast,

    output logic                   prof_tvalid,
    input  logic                   prof_tready,
    output logic [63:0]            prof_tdata,
    output logic                   prof_tlast,

    input  logic                   ahb_hsel,
    input  logic [11:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    input  logic                   ahb_hready,
    output logic                   ahb_hreadyout,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hresp,

    input  logic                   scan_en,
    input  logic                   scan_mode,
    // The top's own chains are stitched after synthesis.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [SCAN_CHAINS-1:0] scan_out
);

    localparam int FE_SCAN_LSB   = TOP_SCAN_CHAINS;
    localparam int TILE_SCAN_LSB = TOP_SCAN_CHAINS + FE_SCAN_CHAINS;

    // RESETS
    logic core_reset_sync;     // to the partitions, which register it once more, and the profile port
    logic fabric_reset_n;
    logic core_reset_n;        // registered like the partitions' own copies

    reset_synchronizer u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (core_reset_sync)
    );

    reset_synchronizer u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_n_pin (fabric_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (fabric_reset_n)
    );

    always_ff @(posedge core_clk) begin
        core_reset_n <= core_reset_sync;
    end

    // FRONT END
    logic        pt_valid;
    logic [63:0] pt_data;
    logic        pt_credit;
    logic [23:0] cfg_focal_baseline;
    logic [15:0] cfg_baseline;
    logic [11:0] cfg_cx;
    logic [11:0] cfg_cy;
    logic [11:0] cfg_image_width;
    logic [11:0] cfg_weight_gain;
    logic [15:0] cfg_min_disparity;
    logic        cfg_hold;
    logic        cfg_held;
    logic        cfg_seed_fill;
    logic        cfg_seed_busy;
    logic [1:0]  fe_bist_fail;

    logic       bist_en;
    logic       bist_valid;
    logic       bist_write;
    logic       bist_data;
    logic [7:0] bist_addr;
    logic       bist_clear;

    front_end u_front_end (
        .clk                (core_clk),
        .rst_n              (core_reset_sync),
        .disp_tvalid        (disp_tvalid),
        .disp_tdata         (disp_tdata),
        .disp_tuser         (disp_tuser),
        .disp_tlast         (disp_tlast),
        .disp_tready        (disp_tready),
        .pt_valid           (pt_valid),
        .pt_data            (pt_data),
        .pt_credit          (pt_credit),
        .cfg_focal_baseline (cfg_focal_baseline),
        .cfg_baseline       (cfg_baseline),
        .cfg_cx             (cfg_cx),
        .cfg_cy             (cfg_cy),
        .cfg_image_width    (cfg_image_width),
        .cfg_weight_gain    (cfg_weight_gain),
        .cfg_min_disparity  (cfg_min_disparity),
        .cfg_hold           (cfg_hold),
        .cfg_held           (cfg_held),
        .cfg_seed_fill      (cfg_seed_fill),
        .cfg_seed_busy      (cfg_seed_busy),
        .bist_en            (bist_en),
        .bist_valid         (bist_valid),
        .bist_write         (bist_write),
        .bist_data          (bist_data),
        .bist_addr          (bist_addr),
        .bist_clear         (bist_clear),
        .bist_fail          (fe_bist_fail),
        .scan_en            (scan_en),
        .scan_in            (scan_in[FE_SCAN_LSB +: FE_SCAN_CHAINS]),
        .scan_out           (scan_out[FE_SCAN_LSB +: FE_SCAN_CHAINS])
    );

    // GRID TILES
    logic                          upd_valid;
    logic [2:0]                    upd_op;
    logic [UPD_DATA_BITS-1:0]      upd_data;
    logic [3:0]                    upd_credit;
    logic [3:0]                    rsp_valid;
    logic [3:0][7:0]               rsp_tag;
    logic [3:0][SUM_BITS-1:0]      rsp_sum;
    logic [3:0][WEIGHT_BITS-1:0]   rsp_weight;
    logic [3:0][DISTANCE_BITS-1:0] rsp_distance;
    logic [3:0][7:0]               tile_bist_fail;

    grid_tile u_tile0 (
        .clk        (core_clk),
        .rst_n      (core_reset_sync),
        .tile_id    (2'd0),
        .upd_valid  (upd_valid),
        .upd_op     (upd_op),
        .upd_data   (upd_data),
        .upd_credit (upd_credit[0]),
        .rsp_valid  (rsp_valid[0]),
        .rsp_tag    (rsp_tag[0]),
        .rsp_sum    (rsp_sum[0]),
        .rsp_weight (rsp_weight[0]),
        .rsp_distance (rsp_distance[0]),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_data  (bist_data),
        .bist_addr  (bist_addr),
        .bist_clear (bist_clear),
        .bist_fail  (tile_bist_fail[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_SCAN_LSB +: TILE_SCAN_CHAINS]),
        .scan_out   (scan_out[TILE_SCAN_LSB +: TILE_SCAN_CHAINS])
    );

    grid_tile u_tile1 (
        .clk        (core_clk),
        .rst_n      (core_reset_sync),
        .tile_id    (2'd1),
        .upd_valid  (upd_valid),
        .upd_op     (upd_op),
        .upd_data   (upd_data),
        .upd_credit (upd_credit[1]),
        .rsp_valid  (rsp_valid[1]),
        .rsp_tag    (rsp_tag[1]),
        .rsp_sum    (rsp_sum[1]),
        .rsp_weight (rsp_weight[1]),
        .rsp_distance (rsp_distance[1]),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_data  (bist_data),
        .bist_addr  (bist_addr),
        .bist_clear (bist_clear),
        .bist_fail  (tile_bist_fail[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_SCAN_LSB + TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (scan_out[TILE_SCAN_LSB + TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );

    grid_tile u_tile2 (
        .clk        (core_clk),
        .rst_n      (core_reset_sync),
        .tile_id    (2'd2),
        .upd_valid  (upd_valid),
        .upd_op     (upd_op),
        .upd_data   (upd_data),
        .upd_credit (upd_credit[2]),
        .rsp_valid  (rsp_valid[2]),
        .rsp_tag    (rsp_tag[2]),
        .rsp_sum    (rsp_sum[2]),
        .rsp_weight (rsp_weight[2]),
        .rsp_distance (rsp_distance[2]),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_data  (bist_data),
        .bist_addr  (bist_addr),
        .bist_clear (bist_clear),
        .bist_fail  (tile_bist_fail[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_SCAN_LSB + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (scan_out[TILE_SCAN_LSB + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );

    grid_tile u_tile3 (
        .clk        (core_clk),
        .rst_n      (core_reset_sync),
        .tile_id    (2'd3),
        .upd_valid  (upd_valid),
        .upd_op     (upd_op),
        .upd_data   (upd_data),
        .upd_credit (upd_credit[3]),
        .rsp_valid  (rsp_valid[3]),
        .rsp_tag    (rsp_tag[3]),
        .rsp_sum    (rsp_sum[3]),
        .rsp_weight (rsp_weight[3]),
        .rsp_distance (rsp_distance[3]),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_data  (bist_data),
        .bist_addr  (bist_addr),
        .bist_clear (bist_clear),
        .bist_fail  (tile_bist_fail[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_SCAN_LSB + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (scan_out[TILE_SCAN_LSB + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );

    assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

    // DISPATCH
    logic                     frame_end;
    logic [6:0]               frame_row_base;
    logic                     read_valid;
    logic [UPD_DATA_BITS-1:0] read_data;
    logic                     read_last;
    logic                     read_accept;
    logic                     readout_busy;
    logic                     dispatch_idle;

    dispatch u_dispatch (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .pt_valid       (pt_valid),
        .pt_data        (pt_data),
        .pt_credit      (pt_credit),
        .upd_valid      (upd_valid),
        .upd_op         (upd_op),
        .upd_data       (upd_data),
        .upd_credit     (upd_credit),
        .frame_end      (frame_end),
        .frame_row_base (frame_row_base),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .read_last      (read_last),
        .read_accept    (read_accept),
        .readout_busy   (readout_busy),
        .idle           (dispatch_idle)
    );

    // READOUT, SNAPSHOT AND PROFILE STREAM
    logic [23:0] ref_variance;
    logic [5:0]  track0_column;
    logic [5:0]  track1_column;
    logic        stream_busy;
    logic        stream_start;
    logic        snapshot_write;
    logic [7:0]  snapshot_write_address;
    logic [31:0] snapshot_write_data;
    logic        snapshot_read;
    logic [7:0]  snapshot_read_address;
    logic [31:0] snapshot_read_data;
    logic        snapshot_bist_fail;

    readout u_readout (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .frame_end        (frame_end),
        .frame_row_base   (frame_row_base),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .read_last        (read_last),
        .read_accept      (read_accept),
        .busy             (readout_busy),
        .rsp_valid        (rsp_valid),
        .rsp_tag          (rsp_tag),
        .rsp_sum          (rsp_sum),
        .rsp_weight       (rsp_weight),
        .rsp_distance     (rsp_distance),
        .track0_column    (track0_column),
        .track1_column    (track1_column),
        .ref_variance     (ref_variance),
        .stream_busy      (stream_busy),
        .stream_start     (stream_start),
        .snapshot_write   (snapshot_write),
        .snapshot_address (snapshot_write_address),
        .snapshot_data    (snapshot_write_data)
    );

    // The readout writes only while no stream runs, so the two never meet at the port.
    snapshot_memory u_snapshot_memory (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .enable     (snapshot_write || snapshot_read),
        .write      (snapshot_write),
        .address    (snapshot_write ? snapshot_write_address : snapshot_read_address),
        .write_data (snapshot_write_data),
        .read_data  (snapshot_read_data),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_data  (bist_data),
        .bist_addr  (bist_addr),
        .bist_clear (bist_clear),
        .bist_fail  (snapshot_bist_fail)
    );

    // A random start state is not a reset one, so the checks wait for the first reset.
    // For the first clock edges the synchronizer and this level's reset register
    // still hold their random start values, so a reset counts only once it has
    // been low for four edges in a row.
    logic       checks_armed = 1'b0;
    logic [2:0] reset_edges  = 3'd0;

    always @(posedge core_clk) begin
        if (core_reset_n)
            reset_edges <= 3'd0;
        else if (reset_edges != 3'd4)
            reset_edges <= reset_edges + 3'd1;
        if (reset_edges == 3'd4)
            checks_armed <= 1'b1;
    end

    snapshot_port_check: assert property (@(posedge core_clk) disable iff (!core_reset_n || !checks_armed)
        !(snapshot_write && snapshot_read));

    // The core control's held flag is cfg_held a cycle late, and the frame boundary
    // relies on no point word arriving while it is up.
    held_quiet_check: assert property (@(posedge core_clk) disable iff (!core_reset_n || !checks_armed)
        !$past(cfg_held) || !pt_valid);

    profile_stream u_profile_stream (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .early_rst_n  (core_reset_sync),
        .start        (stream_start),
        .busy         (stream_busy),
        .read_enable  (snapshot_read),
        .read_address (snapshot_read_address),
        .read_data    (snapshot_read_data),
        .prof_tvalid  (prof_tvalid),
        .prof_tready  (prof_tready),
        .prof_tdata   (prof_tdata),
        .prof_tlast   (prof_tlast)
    );

    // CORE CONTROL
    logic        cfg_request;
    logic [23:0] xfer_focal_baseline;
    logic [15:0] xfer_baseline;
    logic [11:0] xfer_cx;
    logic [11:0] xfer_cy;
    logic [11:0] xfer_image_width;
    logic [11:0] xfer_weight_gain;
    logic [15:0] xfer_min_disparity;
    logic [23:0] xfer_ref_variance;
    logic [5:0]  xfer_track0_column;
    logic [5:0]  xfer_track1_column;
    logic        cfg_acknowledge;
    logic        cfg_fetch;
    logic        core_ready;
    logic        mbist_request;
    logic        mbist_start;
    logic        mbist_march;
    logic        mbist_finished;
    logic        mbist_running;
    logic        mbist_result_valid;
    logic [MACRO_COUNT-1:0] mbist_fail;
    logic [15:0] mbist_cycles;

    core_control u_core_control (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .cfg_request         (cfg_request),
        .xfer_focal_baseline (xfer_focal_baseline),
        .xfer_baseline       (xfer_baseline),
        .xfer_cx             (xfer_cx),
        .xfer_cy             (xfer_cy),
        .xfer_image_width    (xfer_image_width),
        .xfer_weight_gain    (xfer_weight_gain),
        .xfer_min_disparity  (xfer_min_disparity),
        .xfer_ref_variance   (xfer_ref_variance),
        .xfer_track0_column  (xfer_track0_column),
        .xfer_track1_column  (xfer_track1_column),
        .cfg_acknowledge     (cfg_acknowledge),
        .cfg_fetch           (cfg_fetch),
        .core_ready          (core_ready),
        .mbist_request       (mbist_request),
        .cfg_focal_baseline  (cfg_focal_baseline),
        .cfg_baseline        (cfg_baseline),
        .cfg_cx              (cfg_cx),
        .cfg_cy              (cfg_cy),
        .cfg_image_width     (cfg_image_width),
        .cfg_weight_gain     (cfg_weight_gain),
        .cfg_min_disparity   (cfg_min_disparity),
        .cfg_hold            (cfg_hold),
        .cfg_held            (cfg_held),
        .cfg_seed_fill       (cfg_seed_fill),
        .cfg_seed_busy       (cfg_seed_busy),
        .ref_variance        (ref_variance),
        .track0_column       (track0_column),
        .track1_column       (track1_column),
        .dispatch_idle       (dispatch_idle),
        .readout_busy        (readout_busy),
        .stream_busy         (stream_busy),
        .mbist_start         (mbist_start),
        .mbist_march         (mbist_march),
        .mbist_finished      (mbist_finished)
    );

    // MBIST
    mbist_controller u_mbist_controller (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .start         (mbist_start),
        .march         (mbist_march),
        .finished      (mbist_finished),
        .running       (mbist_running),
        .result_valid  (mbist_result_valid),
        .fail          (mbist_fail),
        .cycles        (mbist_cycles),
        .bist_en       (bist_en),
        .bist_valid    (bist_valid),
        .bist_write    (bist_write),
        .bist_data     (bist_data),
        .bist_addr     (bist_addr),
        .bist_clear    (bist_clear),
        .fe_fail       (fe_bist_fail),
        .tile_fail     (tile_bist_fail),
        .snapshot_fail (snapshot_bist_fail)
    );

    // AHB-LITE REGISTERS
    ahb_registers u_ahb_registers (
        .clk                 (fabric_clk),
        .rst_n               (fabric_reset_n),
        .rst_pin_n           (fabric_rst_n),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hresp           (ahb_hresp),
        .cfg_request         (cfg_request),
        .xfer_focal_baseline (xfer_focal_baseline),
        .xfer_baseline       (xfer_baseline),
        .xfer_cx             (xfer_cx),
        .xfer_cy             (xfer_cy),
        .xfer_image_width    (xfer_image_width),
        .xfer_weight_gain    (xfer_weight_gain),
        .xfer_min_disparity  (xfer_min_disparity),
        .xfer_ref_variance   (xfer_ref_variance),
        .xfer_track0_column  (xfer_track0_column),
        .xfer_track1_column  (xfer_track1_column),
        .cfg_acknowledge     (cfg_acknowledge),
        .cfg_fetch           (cfg_fetch),
        .mbist_request       (mbist_request),
        .mbist_running       (mbist_running),
        .mbist_result_valid  (mbist_result_valid),
        .mbist_fail          (mbist_fail),
        .mbist_cycles        (mbist_cycles),
        .core_ready          (core_ready),
        .core_rst_n          (core_reset_n)
    );

endmodule
