// AHB-Lite register slave on the fabric clock, with the fabric half of the core handshakes.
module ahb_registers
    import elevation_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rst_pin_n,     // raw pin, blocks transfers before the synchronizer catches up

    // Every access is a word access, so the size and the low address bits are not decoded,
    // and no register uses the top data bits.
    // verilator lint_off UNUSEDSIGNAL
    input  logic                   ahb_hsel,
    input  logic [11:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                   ahb_hready,
    output logic                   ahb_hreadyout,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hresp,

    // configuration transfer
    output logic                   cfg_request,
    output logic [23:0]            xfer_focal_baseline,
    output logic [15:0]            xfer_baseline,
    output logic [11:0]            xfer_cx,
    output logic [11:0]            xfer_cy,
    output logic [11:0]            xfer_image_width,
    output logic [11:0]            xfer_weight_gain,
    output logic [15:0]            xfer_min_disparity,
    output logic [23:0]            xfer_ref_variance,
    output logic [5:0]             xfer_track0_column,
    output logic [5:0]             xfer_track1_column,
    input  logic                   cfg_acknowledge,   // core clock
    input  logic                   cfg_fetch,         // core clock

    // MBIST
    output logic                   mbist_request,
    input  logic                   mbist_running,     // core clock
    input  logic                   mbist_result_valid,
    input  logic [MACRO_COUNT-1:0] mbist_fail,        // stable while mbist_result_valid is high
    input  logic [15:0]            mbist_cycles,

    input  logic                   core_ready,        // core clock
    input  logic                   core_rst_n         // core reset register
);

    // CROSSINGS FROM THE CORE
    logic acknowledge_sync;
    logic fetch_sync;
    logic running_sync;
    logic result_sync;
    logic ready_sync;
    logic core_reset_sync;

    synchronizer u_acknowledge_sync (.clk(clk), .rst_n(rst_n), .d(cfg_acknowledge),    .q(acknowledge_sync));
    synchronizer u_fetch_sync       (.clk(clk), .rst_n(rst_n), .d(cfg_fetch),          .q(fetch_sync));
    synchronizer u_running_sync     (.clk(clk), .rst_n(rst_n), .d(mbist_running),      .q(running_sync));
    synchronizer u_result_sync      (.clk(clk), .rst_n(rst_n), .d(mbist_result_valid), .q(result_sync));
    synchronizer u_ready_sync       (.clk(clk), .rst_n(rst_n), .d(core_ready),         .q(ready_sync));
    synchronizer u_core_reset_sync  (.clk(clk), .rst_n(rst_n), .d(core_rst_n),         .q(core_reset_sync));

    // ADDRESS PHASE
    localparam logic [9:0] ADDR_ID             = 10'h000;
    localparam logic [9:0] ADDR_CONTROL        = 10'h001;
    localparam logic [9:0] ADDR_STATUS         = 10'h002;
    localparam logic [9:0] ADDR_MBIST_FAIL0    = 10'h003;
    localparam logic [9:0] ADDR_MBIST_FAIL1    = 10'h004;
    localparam logic [9:0] ADDR_MBIST_CYCLES   = 10'h005;
    localparam logic [9:0] ADDR_FOCAL_BASELINE = 10'h008;
    localparam logic [9:0] ADDR_BASELINE       = 10'h009;
    localparam logic [9:0] ADDR_PRINCIPAL      = 10'h00A;
    localparam logic [9:0] ADDR_IMAGE_WIDTH    = 10'h00B;
    localparam logic [9:0] ADDR_WEIGHT_GAIN    = 10'h00C;
    localparam logic [9:0] ADDR_MIN_DISPARITY  = 10'h00D;
    localparam logic [9:0] ADDR_REF_VARIANCE   = 10'h00E;
    localparam logic [9:0] ADDR_TRACK_COLUMNS  = 10'h00F;

    logic       access;
    logic       data_read;
    logic       data_write;
    logic [9:0] data_address;

    assign access = ahb_hsel && ahb_htrans[1] && ahb_hready && rst_pin_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_read    <= 1'b0;
            data_write   <= 1'b0;
            data_address <= '0;
        end else begin
            data_read  <= access && !ahb_hwrite;
            data_write <= access && ahb_hwrite;
            if (access) begin
                data_address <= ahb_haddr[11:2];
            end
        end
    end

    logic write_control;

    assign write_control = data_write && data_address == ADDR_CONTROL;

    // CALIBRATION REGISTERS
    logic [23:0] focal_baseline;
    logic [15:0] baseline;
    logic [11:0] principal_x;
    logic [11:0] principal_y;
    logic [11:0] image_width;
    logic [11:0] weight_gain;
    logic [15:0] min_disparity;
    logic [23:0] reference_variance;
    logic [5:0]  track0_column;
    logic [5:0]  track1_column;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            focal_baseline     <= 24'h0B4000;
            baseline           <= 16'h3000;
            principal_x        <= 12'h3C0;
            principal_y        <= 12'h21C;
            image_width        <= 12'h780;
            weight_gain        <= 12'h100;
            min_disparity      <= 16'h0010;
            reference_variance <= 24'h010000;
            track0_column      <= 6'h18;
            track1_column      <= 6'h28;
        end else if (data_write) begin
            case (data_address)
                ADDR_FOCAL_BASELINE: focal_baseline <= ahb_hwdata[23:0];
                ADDR_BASELINE:       baseline <= ahb_hwdata[15:0];
                ADDR_PRINCIPAL: begin
                    principal_x <= ahb_hwdata[11:0];
                    principal_y <= ahb_hwdata[27:16];
                end
                ADDR_IMAGE_WIDTH:    image_width <= ahb_hwdata[11:0];
                ADDR_WEIGHT_GAIN:    weight_gain <= ahb_hwdata[11:0];
                ADDR_MIN_DISPARITY:  min_disparity <= ahb_hwdata[15:0];
                ADDR_REF_VARIANCE:   reference_variance <= ahb_hwdata[23:0];
                ADDR_TRACK_COLUMNS: begin
                    track0_column <= ahb_hwdata[5:0];
                    track1_column <= ahb_hwdata[13:8];
                end
                default: begin
                end
            endcase
        end
    end

    // CONFIGURATION TRANSFER
    typedef enum logic [1:0] {
        XFER_IDLE,
        XFER_REQUEST,
        XFER_RELEASE
    } xfer_state_t;

    xfer_state_t xfer_state;
    logic        apply_queued;
    logic        xfer_start;

    assign xfer_start = xfer_state == XFER_IDLE && !acknowledge_sync && (apply_queued || fetch_sync);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xfer_state   <= XFER_IDLE;
            apply_queued <= 1'b0;
            cfg_request  <= 1'b0;
        end else begin
            if (write_control && ahb_hwdata[0]) begin
                apply_queued <= 1'b1;
            end else if (xfer_start) begin
                apply_queued <= 1'b0;
            end

            case (xfer_state)
                XFER_IDLE: begin
                    if (xfer_start) begin
                        cfg_request <= 1'b1;
                        xfer_state  <= XFER_REQUEST;
                    end
                end

                XFER_REQUEST: begin
                    if (acknowledge_sync) begin
                        cfg_request <= 1'b0;
                        xfer_state  <= XFER_RELEASE;
                    end
                end

                XFER_RELEASE: begin
                    if (!acknowledge_sync) begin
                        xfer_state <= XFER_IDLE;
                    end
                end

                default: begin
                    xfer_state <= XFER_IDLE;
                end
            endcase
        end
    end

    // The transfer set leaves its values two cycles after a fabric reset drops the request,
    // so a core that samples the request before it sees it fall still reads a whole set.
    logic [1:0] xfer_reset_delay;
    logic       xfer_rst_n;

    always_ff @(posedge clk) begin
        xfer_reset_delay <= {xfer_reset_delay[0], rst_n};
    end

    assign xfer_rst_n = xfer_reset_delay[1];

    always_ff @(posedge clk) begin
        if (!xfer_rst_n) begin
            xfer_focal_baseline <= 24'h0B4000;
            xfer_baseline       <= 16'h3000;
            xfer_cx             <= 12'h3C0;
            xfer_cy             <= 12'h21C;
            xfer_image_width    <= 12'h780;
            xfer_weight_gain    <= 12'h100;
            xfer_min_disparity  <= 16'h0010;
            xfer_ref_variance   <= 24'h010000;
            xfer_track0_column  <= 6'h18;
            xfer_track1_column  <= 6'h28;
        end else if (xfer_start) begin
            xfer_focal_baseline <= focal_baseline;
            xfer_baseline       <= baseline;
            xfer_cx             <= principal_x;
            xfer_cy             <= principal_y;
            xfer_image_width    <= image_width;
            xfer_weight_gain    <= weight_gain;
            xfer_min_disparity  <= min_disparity;
            xfer_ref_variance   <= reference_variance;
            xfer_track0_column  <= track0_column;
            xfer_track1_column  <= track1_column;
        end
    end

    logic config_pending;

    assign config_pending = apply_queued || fetch_sync || xfer_state != XFER_IDLE;

    // MBIST STATUS
    // The run and result flags cross by synchronizers of their own, so they can
    // arrive in either order, or together after a fabric reset released as a run
    // ends. A run seen starting sets MBIST_BUSY, and a busy run completes on the
    // levels, in the first cycle that shows the result flag high and the run flag
    // low, whichever arrived first. The controller raises the result flag only as
    // the run flag falls, and the run flag stays high from a run's start to its
    // end, so a result flag left from the last run never ends the next one.
    logic                   mbist_busy;
    logic                   mbist_done;
    logic                   mbist_aborted;
    logic                   running_seen;
    logic [MACRO_COUNT-1:0] fail_bits;
    logic [15:0]            cycle_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mbist_request <= 1'b0;
            mbist_busy    <= 1'b0;
            mbist_done    <= 1'b0;
            mbist_aborted <= 1'b0;
            running_seen  <= 1'b0;
            fail_bits     <= '0;
            cycle_count   <= '0;
        end else begin
            running_seen <= running_sync;

            if (!core_reset_sync) begin
                if (mbist_busy || mbist_done) begin
                    mbist_aborted <= 1'b1;
                end
                mbist_busy <= 1'b0;
                mbist_done <= 1'b0;
            end else if (mbist_busy && result_sync && !running_sync) begin
                mbist_busy  <= 1'b0;
                mbist_done  <= 1'b1;
                fail_bits   <= mbist_fail;
                cycle_count <= mbist_cycles;
            end else if (running_sync && !running_seen) begin
                mbist_busy    <= 1'b1;
                mbist_request <= 1'b0;
            end

            if (write_control && ahb_hwdata[1] && !mbist_request && !mbist_busy) begin
                mbist_request <= 1'b1;
                mbist_done    <= 1'b0;
                mbist_aborted <= 1'b0;
            end
        end
    end

    // READ DATA
    logic [31:0] status;

    assign status = {25'd0, mbist_done && (fail_bits != '0), mbist_aborted, mbist_done, mbist_busy,
                     mbist_request, config_pending, ready_sync};

    always_comb begin
        ahb_hrdata = '0;
        if (data_read) begin
            case (data_address)
                ADDR_ID:             ahb_hrdata = 32'h45414343;
                ADDR_STATUS:         ahb_hrdata = status;
                ADDR_MBIST_FAIL0:    ahb_hrdata = mbist_done ? fail_bits[31:0] : 32'd0;
                ADDR_MBIST_FAIL1:    ahb_hrdata = mbist_done ? {29'd0, fail_bits[34:32]} : 32'd0;
                ADDR_MBIST_CYCLES:   ahb_hrdata = mbist_done ? {16'd0, cycle_count} : 32'd0;
                ADDR_FOCAL_BASELINE: ahb_hrdata = {8'd0, focal_baseline};
                ADDR_BASELINE:       ahb_hrdata = {16'd0, baseline};
                ADDR_PRINCIPAL:      ahb_hrdata = {4'd0, principal_y, 4'd0, principal_x};
                ADDR_IMAGE_WIDTH:    ahb_hrdata = {20'd0, image_width};
                ADDR_WEIGHT_GAIN:    ahb_hrdata = {20'd0, weight_gain};
                ADDR_MIN_DISPARITY:  ahb_hrdata = {16'd0, min_disparity};
                ADDR_REF_VARIANCE:   ahb_hrdata = {8'd0, reference_variance};
                ADDR_TRACK_COLUMNS:  ahb_hrdata = {18'd0, track1_column, 2'd0, track0_column};
                default:             ahb_hrdata = '0;
            endcase
        end
    end

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

endmodule
