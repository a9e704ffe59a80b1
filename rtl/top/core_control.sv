// Core start-up sequence, frame-boundary requests and the core copy of the calibration.
module core_control (
    input  logic        clk,
    input  logic        rst_n,

    // configuration transfer from the fabric registers
    input  logic        cfg_request,          // fabric clock
    input  logic [23:0] xfer_focal_baseline,  // held while cfg_request is up
    input  logic [15:0] xfer_baseline,
    input  logic [11:0] xfer_cx,
    input  logic [11:0] xfer_cy,
    input  logic [11:0] xfer_image_width,
    input  logic [11:0] xfer_weight_gain,
    input  logic [15:0] xfer_min_disparity,
    input  logic [23:0] xfer_ref_variance,
    input  logic [5:0]  xfer_track0_column,
    input  logic [5:0]  xfer_track1_column,
    output logic        cfg_acknowledge,
    output logic        cfg_fetch,
    output logic        core_ready,
    input  logic        mbist_request,        // fabric clock

    // front end
    output logic [23:0] cfg_focal_baseline,
    output logic [15:0] cfg_baseline,
    output logic [11:0] cfg_cx,
    output logic [11:0] cfg_cy,
    output logic [11:0] cfg_image_width,
    output logic [11:0] cfg_weight_gain,
    output logic [15:0] cfg_min_disparity,
    output logic        cfg_hold,
    input  logic        cfg_held,
    output logic        cfg_seed_fill,
    input  logic        cfg_seed_busy,

    // readout calibration
    output logic [23:0] ref_variance,
    output logic [5:0]  track0_column,
    output logic [5:0]  track1_column,

    // pipeline state
    input  logic        dispatch_idle,
    input  logic        readout_busy,
    input  logic        stream_busy,

    // MBIST
    output logic        mbist_start,
    output logic        mbist_march,
    input  logic        mbist_finished
);

    // CROSSINGS AND CAPTURE
    logic request_sync;
    logic mbist_sync;
    logic held;
    logic seed_busy;

    synchronizer u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_request),
        .q     (request_sync)
    );

    synchronizer u_mbist_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_request),
        .q     (mbist_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held      <= 1'b0;
            seed_busy <= 1'b0;
        end else begin
            held      <= cfg_held;
            seed_busy <= cfg_seed_busy;
        end
    end

    // SEQUENCE
    typedef enum logic [3:0] {
        CTRL_INIT_MBIST,
        CTRL_INIT_MBIST_WAIT,
        CTRL_INIT_SEED,
        CTRL_INIT_SEED_WAIT,
        CTRL_INIT_CONFIG,
        CTRL_READY,
        CTRL_HOLD,
        CTRL_MBIST_WAIT,
        CTRL_SEED_WAIT,
        CTRL_RELEASE
    } ctrl_state_t;

    ctrl_state_t state;
    logic [3:0]  wait_count;
    logic        config_pending;
    logic        boundary;
    logic        take_config;
    logic        seed_settled;

    assign config_pending = request_sync && !cfg_acknowledge;
    assign boundary       = held && dispatch_idle && !readout_busy;
    assign take_config    = config_pending && ((state == CTRL_INIT_CONFIG) || (state == CTRL_HOLD && boundary));

    // The front end raises seed busy the cycle after the pulse; the count covers the
    // partition registers and our capture before busy is trusted.
    assign seed_settled = (wait_count == 4'd15) && !seed_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= CTRL_INIT_MBIST;
            wait_count    <= '0;
            cfg_hold      <= 1'b1;
            cfg_seed_fill <= 1'b0;
            cfg_fetch     <= 1'b0;
            core_ready    <= 1'b0;
            mbist_start   <= 1'b0;
            mbist_march   <= 1'b0;
        end else begin
            cfg_seed_fill <= 1'b0;
            mbist_start   <= 1'b0;
            if (wait_count != 4'd15) begin
                wait_count <= wait_count + 4'd1;
            end

            case (state)
                CTRL_INIT_MBIST: begin
                    mbist_start <= 1'b1;
                    mbist_march <= 1'b0;
                    state       <= CTRL_INIT_MBIST_WAIT;
                end

                CTRL_INIT_MBIST_WAIT: begin
                    if (mbist_finished) begin
                        state <= CTRL_INIT_SEED;
                    end
                end

                CTRL_INIT_SEED: begin
                    cfg_seed_fill <= 1'b1;
                    wait_count    <= '0;
                    state         <= CTRL_INIT_SEED_WAIT;
                end

                CTRL_INIT_SEED_WAIT: begin
                    if (seed_settled) begin
                        cfg_fetch <= 1'b1;
                        state     <= CTRL_INIT_CONFIG;
                    end
                end

                // A waiting MBIST start keeps the hold, since the stream is still
                // between frames and a release would let the next header in.
                CTRL_INIT_CONFIG: begin
                    if (take_config) begin
                        cfg_fetch  <= 1'b0;
                        core_ready <= !mbist_sync;
                        if (mbist_sync) begin
                            state <= CTRL_HOLD;
                        end else begin
                            cfg_hold <= 1'b0;
                            state    <= CTRL_RELEASE;
                        end
                    end
                end

                CTRL_READY: begin
                    if (config_pending || mbist_sync) begin
                        cfg_hold <= 1'b1;
                        state    <= CTRL_HOLD;
                    end
                end

                // A transfer waiting alongside an MBIST start is taken first.
                CTRL_HOLD: begin
                    if (!config_pending && mbist_sync && boundary && !stream_busy) begin
                        mbist_start <= 1'b1;
                        mbist_march <= 1'b1;
                        core_ready  <= 1'b0;
                        state       <= CTRL_MBIST_WAIT;
                    end else if (!config_pending && !mbist_sync) begin
                        cfg_hold   <= 1'b0;
                        core_ready <= 1'b1;
                        state      <= CTRL_RELEASE;
                    end
                end

                CTRL_MBIST_WAIT: begin
                    if (mbist_finished) begin
                        cfg_seed_fill <= 1'b1;
                        wait_count    <= '0;
                        state         <= CTRL_SEED_WAIT;
                    end
                end

                // A request that arrived during the run or the refill is taken
                // under the same hold, before the next header.
                CTRL_SEED_WAIT: begin
                    if (seed_settled) begin
                        core_ready <= !mbist_sync;
                        if (config_pending || mbist_sync) begin
                            state <= CTRL_HOLD;
                        end else begin
                            cfg_hold <= 1'b0;
                            state    <= CTRL_RELEASE;
                        end
                    end
                end

                // The held flag from before the release must clear before a new hold
                // can trust it.
                CTRL_RELEASE: begin
                    if (!held) begin
                        state <= CTRL_READY;
                    end
                end

                default: begin
                    state <= CTRL_INIT_MBIST;
                end
            endcase
        end
    end

    // CONFIGURATION HANDSHAKE AND CORE COPY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_acknowledge    <= 1'b0;
            cfg_focal_baseline <= 24'h0B4000;
            cfg_baseline       <= 16'h3000;
            cfg_cx             <= 12'h3C0;
            cfg_cy             <= 12'h21C;
            cfg_image_width    <= 12'h780;
            cfg_weight_gain    <= 12'h100;
            cfg_min_disparity  <= 16'h0010;
            ref_variance       <= 24'h010000;
            track0_column      <= 6'h18;
            track1_column      <= 6'h28;
        end else begin
            if (take_config) begin
                cfg_acknowledge    <= 1'b1;
                cfg_focal_baseline <= xfer_focal_baseline;
                cfg_baseline       <= xfer_baseline;
                cfg_cx             <= xfer_cx;
                cfg_cy             <= xfer_cy;
                cfg_image_width    <= xfer_image_width;
                cfg_weight_gain    <= xfer_weight_gain;
                cfg_min_disparity  <= xfer_min_disparity;
                ref_variance       <= xfer_ref_variance;
                track0_column      <= xfer_track0_column;
                track1_column      <= xfer_track1_column;
            end else if (cfg_acknowledge && !request_sync) begin
                cfg_acknowledge <= 1'b0;
            end
        end
    end

endmodule
