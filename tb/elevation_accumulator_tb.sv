`timescale 1ns/1ps

module elevation_accumulator_tb;

    import elevation_model::*;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CONTROL   = 12'h004;
    localparam logic [11:0] ADDR_STATUS    = 12'h008;
    localparam logic [11:0] ADDR_FAIL0     = 12'h00C;
    localparam logic [11:0] ADDR_FAIL1     = 12'h010;
    localparam logic [11:0] ADDR_CYCLES    = 12'h014;
    localparam logic [11:0] ADDR_CALIB     = 12'h020;    // first of eight calibration registers
    localparam logic [11:0] ADDR_WIDTH     = 12'h02C;
    localparam logic [11:0] ADDR_REF_VAR   = 12'h038;
    localparam logic [11:0] ADDR_TRACKS    = 12'h03C;

    localparam logic [31:0] ID_VALUE       = 32'h4541_4343;
    localparam logic [31:0] CFG_APPLY      = 32'h1;
    localparam logic [31:0] MBIST_START    = 32'h2;

    localparam int CORE_READY     = 0;
    localparam int CFG_PENDING    = 1;
    localparam int MBIST_PENDING  = 2;
    localparam int MBIST_BUSY     = 3;
    localparam int MBIST_DONE     = 4;
    localparam int MBIST_ABORTED  = 5;
    localparam int MBIST_FAIL_ANY = 6;

    // focal-baseline, baseline, principal, width, gain, min disparity, reference variance, tracks
    localparam logic [31:0] REG_RESET [8] = '{
        32'h000B_4000, 32'h0000_3000, 32'h021C_03C0, 32'h0000_0780,
        32'h0000_0100, 32'h0000_0010, 32'h0001_0000, 32'h0000_2818
    };
    localparam logic [31:0] REG_MASK [8] = '{
        32'h00FF_FFFF, 32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0000_0FFF,
        32'h0000_0FFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_3F3F
    };

    localparam int MARCH_OPERATIONS = 2560;     // 10 operations over 256 words
    localparam int MBIST_LIMIT      = 12000;

    // Core resets near the end of an MBIST run, in core cycles from the first BUSY read
    // plus the run's length. That read comes about ten core cycles after the run
    // starts, so the range brackets the edge of the result.
    localparam int RESULT_OFFSET_FIRST = -12;
    localparam int RESULT_OFFSET_LAST  = -7;

    typedef struct packed {
        logic [31:0] data;
        logic        user;
        logic        last;
    } beat_t;

    typedef struct packed {
        logic        active;
        logic        write;
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [2:0]  size;
    } ahb_op_t;

    typedef logic [31:0] register_set_t [8];
    typedef int          int_queue_t [$];

    // PORTS
    logic        core_clk;
    logic        fabric_clk;
    logic        core_rst_n;
    logic        fabric_rst_n;
    logic        disp_tvalid;
    logic        disp_tready;
    logic [31:0] disp_tdata;
    logic        disp_tuser;
    logic        disp_tlast;
    logic        prof_tvalid;
    logic        prof_tready;
    logic [63:0] prof_tdata;
    logic        prof_tlast;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        scan_en;
    logic        scan_mode;
    logic [87:0] scan_in;
    logic [87:0] scan_out;

    assign ahb_hready = ahb_hreadyout;

    elevation_accumulator dut (
        .core_clk      (core_clk),
        .fabric_clk    (fabric_clk),
        .core_rst_n    (core_rst_n),
        .fabric_rst_n  (fabric_rst_n),
        .disp_tvalid   (disp_tvalid),
        .disp_tready   (disp_tready),
        .disp_tdata    (disp_tdata),
        .disp_tuser    (disp_tuser),
        .disp_tlast    (disp_tlast),
        .prof_tvalid   (prof_tvalid),
        .prof_tready   (prof_tready),
        .prof_tdata    (prof_tdata),
        .prof_tlast    (prof_tlast),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // RUN STATE
    string           test_name;
    int              seed;
    int              error_count;
    longint          core_cycle;
    longint          fabric_cycle;
    longint          watchdog_cycles;
    longint unsigned scene_state;
    longint unsigned timing_state;
    longint unsigned noise_state;
    bit              clocks_enabled;
    real             core_period_ns;
    real             core_high_ns;
    real             core_low_ns;
    real             fabric_start_ns;
    realtime         last_fabric_toggle;

    // REFERENCE MODEL CANDIDATES
    // More than one candidate stands only where the document allows either outcome.
    accumulator_model models[$];
    register_set_t    shadow;
    bit               transfer_in_flight;
    calibration_t     transfer_old;
    calibration_t     transfer_new;    // set latched at CFG_APPLY, which a core reset in flight takes

    // DISPARITY DRIVER
    beat_t  disp_queue[$];
    bit     disp_enable;
    int     disp_gap_percent;
    bit     disp_taken;
    longint beats_accepted;
    longint pixels_accepted;
    longint frame_pixels_accepted;
    bit     window_open;
    longint window_cycles;
    longint window_pixels;
    logic [34:0] planted_fail;  // fail bits that a planted macro fault must set
    bit     stall_free;     // set while the port has no reason to lower disp_tready
    int     header_beats;   // header beats taken since the last pixel beat or core reset
    bit     split_taken;    // a pixel that ends a short header is taken at the coming edge
    bit     split_bubble;   // disp_tready must be low in the next cycle

    // PROFILE SINK
    int     prof_ready_percent;
    bit     prof_stall;
    bit     prof_paused;
    bit     prof_waiting;
    logic [63:0] prof_held_data;
    logic   prof_held_last;
    int     prof_beat_index;
    longint profiles_received;
    longint beats_received;
    longint nonempty_entries;
    bit     profile_offered;        // the current profile's first beat has been offered
    longint profile_start_cycle;    // core cycle in which the latest profile's first beat was offered
    longint last_pixel_cycle;       // core cycle in which the latest frame's last pixel beat was taken

    // RESET WINDOWS (core cycles in which the ports must stay closed)
    // A core reset pin that falls after core edge F puts the partitions' reset registers
    // in reset after edge F + 3, so no transfer may happen at edge F + 4 or later.
    longint quiet_from;
    longint quiet_until;
    bit     fabric_checks;
    bit     core_in_reset;

    // AHB MASTER
    ahb_op_t ahb_address_op;

    // PINS DRIVEN BY THE SEQUENCES
    // The simulator settles the design's combinational logic only after writes made
    // by module processes (seen in Verilator 5.046), so the sequences hand their pin
    // values to one.
    event        pins_changed;
    ahb_op_t     ahb_bus_op;
    logic [31:0] ahb_bus_wdata;
    logic        core_reset_pin;
    logic        fabric_reset_pin;
    bit          present_request;

    // SCENE
    real    scene_focal;
    real    scene_baseline;
    real    scene_height;
    real    scene_pitch;
    int     scene_width;
    int     scene_lines;
    real    scene_cx;
    real    scene_cy;
    real    scene_near;
    real    scene_noise;
    int     scene_hole_percent;
    real    bump_x[$];
    real    bump_y[$];
    real    bump_radius[$];
    real    bump_height[$];
    register_set_t scene_registers;

    // CHECKS AND MESSAGES
    function automatic void error(string message);
        error_count++;
        $display("ERROR core cycle %0d, %0.3f ns: %s", core_cycle, $realtime, message);
        if (error_count >= 20) begin
            $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
            $finish;
        end
    endfunction

    function automatic void check(bit condition, string message);
        if (!condition)
            error(message);
    endfunction

    // RANDOM NUMBERS
    // A private generator keeps every run the same whatever seeds $urandom.
    function automatic int unsigned next_random(inout longint unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[47:16];
    endfunction

    function automatic int scene_range(int lo, int hi);
        return lo + int'(next_random(scene_state) % (hi - lo + 1));
    endfunction

    function automatic real scene_real(real lo, real hi);
        return lo + (hi - lo) * real'(next_random(scene_state) % 1000000) / 1000000.0;
    endfunction

    function automatic int timing_range(int lo, int hi);
        return lo + int'(next_random(timing_state) % (hi - lo + 1));
    endfunction

    function automatic bit timing_roll(int percent);
        return int'(next_random(timing_state) % 100) < percent;
    endfunction

    // CLOCKS
    initial begin
        core_clk = 1'b0;
        wait (clocks_enabled);
        forever begin
            #(core_low_ns) core_clk = 1'b1;
            #(core_high_ns) core_clk = 1'b0;
        end
    end

    initial begin
        fabric_clk = 1'b0;
        wait (clocks_enabled);
        #(fabric_start_ns);
        forever begin
            fabric_clk = 1'b1;
            last_fabric_toggle = $realtime;
            #1.25;
            fabric_clk = 1'b0;
            last_fabric_toggle = $realtime;
            #1.25;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
            $display("ERROR watchdog: %s still running after %0d core cycles", test_name, core_cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    always @(posedge fabric_clk)
        fabric_cycle <= fabric_cycle + 1;

    // MODEL FAN-OUT
    function automatic void models_request_config(calibration_t next);
        foreach (models[i])
            models[i].request_config(next);
    endfunction

    function automatic void models_request_mbist();
        foreach (models[i])
            models[i].request_mbist();
    endfunction

    function automatic int expected_beats();
        if (models.size() == 0)
            return 0;
        return models[0].expected.size();
    endfunction

    function automatic calibration_t calibration_of(register_set_t r);
        return calibration_from_registers(r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7]);
    endfunction

    // DISPARITY DRIVER
    function automatic beat_t make_beat(logic [31:0] data, logic user, logic last);
        beat_t beat;
        beat.data = data;
        beat.user = user;
        beat.last = last;
        return beat;
    endfunction

    function automatic void present(beat_t beat);
        disp_tvalid = 1'b1;
        disp_tdata  = beat.data;
        disp_tuser  = beat.user;
        disp_tlast  = beat.last;
    endfunction

    function automatic void accept(beat_t beat);
        beats_accepted++;
        foreach (models[i])
            models[i].accept_beat(beat.data, beat.user, beat.last);
        if (beat.user) begin
            frame_pixels_accepted = 0;
            window_open = 0;
            if (header_beats < 8)
                header_beats++;
        end else begin
            split_taken = header_beats >= 1 && header_beats <= 7;
            header_beats = 0;
            pixels_accepted++;
            frame_pixels_accepted++;
            if (window_open)
                window_pixels++;
            if (beat.last) begin
                window_open = 0;
                last_pixel_cycle = core_cycle;
            end
        end
    endfunction

    // Beats are presented at the falling edge, so a transfer at the next rising
    // edge is known here from the registered disp_tready.
    always @(negedge core_clk) begin
        if (disp_taken) begin
            if (disp_queue.size() > 0)
                void'(disp_queue.pop_front());
            disp_taken  = 1'b0;
            disp_tvalid = 1'b0;
        end
        if (!disp_enable) begin
            disp_tvalid = 1'b0;
        end else if (!disp_tvalid && disp_queue.size() > 0 && !timing_roll(disp_gap_percent)) begin
            present(disp_queue[0]);
        end
        // payload pins carry noise whenever disp_tvalid is low
        if (!disp_tvalid) begin
            logic [31:0] noise;
            noise = next_random(noise_state);
            disp_tdata = noise;
            disp_tuser = noise[7];
            disp_tlast = noise[13];
        end
        if (disp_tvalid && !disp_tuser && !window_open) begin
            window_open = 1'b1;
        end
        if (window_open)
            window_cycles++;
        if (stall_free && disp_tvalid && disp_tready !== 1'b1 && !split_bubble)
            error("disp_tready low with the point FIFO empty and no request waiting");

        // short header bubble
        if (split_bubble && disp_tready !== 1'b0)
            error("disp_tready high in the second cycle after a pixel that ended a short header");
        split_bubble = split_taken && disp_tready === 1'b1;
        split_taken  = 1'b0;
        if (core_rst_n !== 1'b1)
            header_beats = 0;

        if (disp_tvalid && disp_tready === 1'b1 && disp_queue.size() > 0) begin
            disp_taken = 1'b1;
            accept(disp_queue[0]);
        end
    end

    // PROFILE SINK
    function automatic string entry_text(logic [31:0] entry);
        return $sformatf("h=%0d v=%0d", $signed(entry[31:16]), entry[15:0]);
    endfunction

    // A fault planted in the snapshot SRAM reads its bit as 0 in both tracks'
    // entries of every profile beat, which stream out of that SRAM.
    logic [63:0] snapshot_stuck;

    initial begin
        string text;
        int    bit_index;
        snapshot_stuck = 64'h0;
        bit_index = 0;
        void'($value$plusargs("macro_fault_bit=%d", bit_index));
        if ($value$plusargs("macro_fault=%s", text) && text == "u_snapshot")
            snapshot_stuck = (64'h1 << bit_index) | (64'h1 << (32 + bit_index));
    end

    logic [63:0] profile_rows [128];    // the last profile, by window row

    function automatic void profile_beat(logic [63:0] data, logic last);
        bit     matched[$];
        int     survivors;
        logic [63:0] want;
        beats_received++;
        profile_rows[prof_beat_index] = data;
        check(last === (prof_beat_index == 127),
              $sformatf("prof_tlast %0b on beat %0d", last, prof_beat_index));
        survivors = 0;
        foreach (models[i]) begin
            bit ok;
            ok = models[i].expected.size() > 0 && (models[i].expected[0] & ~snapshot_stuck) === data;
            matched.push_back(ok);
            if (ok)
                survivors++;
        end
        if (survivors == 0) begin
            if (models.size() == 0 || models[0].expected.size() == 0) begin
                error($sformatf("unexpected profile beat %0d: %016h", prof_beat_index, data));
            end else begin
                want = models[0].expected[0] & ~snapshot_stuck;
                error($sformatf("profile frame %0d row %0d: track0 %s want %s, track1 %s want %s (%0d candidates)",
                                models[0].expected_frame[0], prof_beat_index,
                                entry_text(data[31:0]), entry_text(want[31:0]),
                                entry_text(data[63:32]), entry_text(want[63:32]), models.size()));
            end
        end else if (survivors < models.size()) begin
            for (int i = models.size() - 1; i >= 0; i--)
                if (!matched[i])
                    models.delete(i);
            if (models.size() == 1) begin
                $display("INFO core cycle %0d: the profile decides for %s", core_cycle, models[0].name);
                models[0].name = "model";
            end
        end
        foreach (models[i]) begin
            if (models[i].expected.size() > 0) begin
                void'(models[i].expected.pop_front());
                void'(models[i].expected_frame.pop_front());
            end
        end
        if (data[31:0] != (32'h8000_FFFF & ~snapshot_stuck[31:0]))
            nonempty_entries++;
        if (data[63:32] != (32'h8000_FFFF & ~snapshot_stuck[63:32]))
            nonempty_entries++;
        prof_beat_index = (prof_beat_index + 1) % 128;
        if (prof_beat_index == 0) begin
            profiles_received++;
            profile_offered = 1'b0;
        end
    endfunction

    // tready is decided at the falling edge; a beat counts when prof_tvalid is
    // also high, since both are then stable up to the next rising edge.
    always @(negedge core_clk) begin
        logic ready;
        if (prof_waiting && !prof_paused) begin
            check(prof_tvalid === 1'b1, "prof_tvalid fell before its beat was taken");
            check(prof_tdata === prof_held_data && prof_tlast === prof_held_last,
                  "prof_tdata changed while prof_tready was low");
        end
        if (!prof_paused && prof_tvalid === 1'b1 && prof_beat_index == 0 && !profile_offered) begin
            profile_offered     = 1'b1;
            profile_start_cycle = core_cycle;
        end
        ready = !prof_stall && (prof_ready_percent >= 100 || timing_roll(prof_ready_percent));
        prof_tready = ready;
        prof_waiting = 1'b0;
        if (!prof_paused && prof_tvalid === 1'b1) begin
            if (ready)
                profile_beat(prof_tdata, prof_tlast);
            else begin
                prof_waiting   = 1'b1;
                prof_held_data = prof_tdata;
                prof_held_last = prof_tlast;
            end
        end
    end

    always @(pins_changed) begin
        ahb_hsel     = ahb_bus_op.active;
        ahb_htrans   = ahb_bus_op.active ? 2'b10 : 2'b00;
        ahb_haddr    = ahb_bus_op.active ? ahb_bus_op.addr : 12'h0;
        ahb_hwrite   = ahb_bus_op.active && ahb_bus_op.write;
        ahb_hsize    = ahb_bus_op.size;
        ahb_hwdata   = ahb_bus_wdata;
        core_rst_n   = core_reset_pin;
        fabric_rst_n = fabric_reset_pin;
        if (present_request && disp_queue.size() > 0)
            present(disp_queue[0]);
        present_request = 1'b0;
    end

    // PORTS CLOSED IN RESET
    always @(negedge core_clk) begin
        if (core_cycle >= quiet_from && core_cycle <= quiet_until) begin
            check(disp_tready === 1'b0, "disp_tready high while the core is in reset or initializing");
            check(prof_tvalid === 1'b0, "prof_tvalid high while the core is in reset or initializing");
        end
        if (core_cycle == quiet_from)
            prof_paused = 1'b0;
    end

    always @(negedge fabric_clk) begin
        if (fabric_checks) begin
            check(ahb_hreadyout === 1'b1, "ahb_hreadyout low on a zero-wait-state slave");
            check(ahb_hresp === 1'b0, "ahb_hresp not OKAY");
        end
    end

    // MBIST FLAG SKEW
    // Built with FLAG_SKEW defined, the bench makes the register slave take one MBIST
    // flag a core cycle late (flag_skew 1 the run flag, 2 the result flag). This
    // stands in for skew, or a late metastable resolution, between the two flags'
    // crossings, which zero-delay simulation never shows because both flags change
    // on one core edge. The force reaches inside the design, so the sign-off bench
    // is built without it and runs the same sweep with no skew.
    localparam longint FABRIC_PERIOD_PS = 2500;
    localparam longint FABRIC_RESET_PS  = 10000;    // fabric_rst_n minimum: 4 fabric cycles, over 8 core cycles
    localparam int     RELEASE_FIRST    = -6;   // fabric cycles from the first fabric edge after a run's end
    localparam int     RELEASE_LAST     = 3;
`ifdef FLAG_SKEW
    localparam int     FLAG_SKEW_LAST   = 2;
`else
    localparam int     FLAG_SKEW_LAST   = 0;
`endif

    int flag_skew;      // 0 none, 1 run flag late, 2 result flag late

`ifdef FLAG_SKEW
    logic running_late;
    logic result_late;

    always @(posedge core_clk) begin
        running_late <= dut.u_mbist_controller.running;
        result_late  <= dut.u_mbist_controller.result_valid;
    end

    // The force is repeated at every change of the late copy, because in Verilator
    // 5.046 a forced value holds until the force statement runs again.
    always @(flag_skew or running_late or result_late) begin
        if (flag_skew == 1)
            force dut.u_ahb_registers.mbist_running = running_late;
        else
            release dut.u_ahb_registers.mbist_running;
        if (flag_skew == 2)
            force dut.u_ahb_registers.mbist_result_valid = result_late;
        else
            release dut.u_ahb_registers.mbist_result_valid;
    end

    // A force that the simulator drops, or spreads to the controller, fails here.
    always @(negedge core_clk) begin
        check(dut.u_ahb_registers.mbist_running === (flag_skew == 1 ? running_late : dut.u_mbist_controller.running),
              $sformatf("register slave's run flag %b with flag skew %0d", dut.u_ahb_registers.mbist_running, flag_skew));
        check(dut.u_ahb_registers.mbist_result_valid === (flag_skew == 2 ? result_late : dut.u_mbist_controller.result_valid),
              $sformatf("register slave's result flag %b with flag skew %0d", dut.u_ahb_registers.mbist_result_valid, flag_skew));
    end
`endif

    // SEQUENCES
    // The tasks live in a class so that each is compiled once instead of being
    // inlined at every call, which took minutes to compile.
    class bench_sequences;

        // AHB-LITE MASTER
        function ahb_op_t ahb_idle();
            ahb_op_t op;
            op = '0;
            op.size = 3'b010;
            return op;
        endfunction

        function ahb_op_t ahb_make(bit write, logic [11:0] addr, logic [31:0] wdata,
                                             logic [2:0] size = 3'b010);
            ahb_op_t op;
            op.active = 1'b1;
            op.write  = write;
            op.addr   = addr;
            op.wdata  = wdata;
            op.size   = size;
            return op;
        endfunction

        function void ahb_drive_address(ahb_op_t op);
            ahb_address_op = op;
            ahb_bus_op = op;
            -> pins_changed;
        endfunction

        // One fabric cycle: finishes the data phase of the transfer whose address was
        // taken at the last rising edge and puts the next address on the bus.
        task ahb_cycle(input ahb_op_t next, output logic [31:0] rdata);
            ahb_op_t data_op;
            @(negedge fabric_clk);
            data_op = ahb_address_op;
            rdata = ahb_hrdata;
            ahb_bus_wdata = (data_op.active && data_op.write) ? data_op.wdata : 32'h0;
            if (data_op.active && data_op.write)
                note_register_write(data_op.addr, data_op.wdata);
            ahb_drive_address(next);
        endtask

        function void note_register_write(logic [11:0] addr, logic [31:0] data);
            int index;
            if (!fabric_rst_n)
                return;
            if (addr[11:2] >= ADDR_CALIB[11:2] && addr[11:2] < ADDR_CALIB[11:2] + 8) begin
                index = int'(addr[11:2] - ADDR_CALIB[11:2]);
                shadow[index] = data & REG_MASK[index];
            end
        endfunction

        task ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
            logic [31:0] unused;
            ahb_cycle(ahb_make(1'b1, addr, data, size), unused);
            ahb_cycle(ahb_idle(), unused);
        endtask

        task ahb_read(logic [11:0] addr, output logic [31:0] data);
            logic [31:0] unused;
            ahb_cycle(ahb_make(1'b0, addr, 32'h0), unused);
            ahb_cycle(ahb_idle(), data);
        endtask

        task read_expect(logic [11:0] addr, logic [31:0] want, string what);
            logic [31:0] data;
            ahb_read(addr, data);
            check(data === want, $sformatf("%s at 0x%03h reads %08h, want %08h", what, addr, data, want));
        endtask

        task read_status(output logic [31:0] status);
            ahb_read(ADDR_STATUS, status);
        endtask

        // Polls STATUS until (STATUS & mask) == value.
        task wait_status(logic [31:0] mask, logic [31:0] value, int timeout_fabric, string what);
            logic [31:0] status;
            int          waited;
            waited = 0;
            forever begin
                read_status(status);
                if ((status & mask) == value)
                    break;
                waited += 2;
                if (waited > timeout_fabric) begin
                    error($sformatf("timeout waiting for %s, STATUS %08h", what, status));
                    break;
                end
            end
        endtask

        task wait_core_ready();
            wait_status(32'h3, 32'h1, 20000, "CORE_READY with no transfer pending");
        endtask

        task write_registers(register_set_t values);
            for (int i = 0; i < 8; i++)
                ahb_write(ADDR_CALIB + 12'(4 * i), values[i]);
        endtask

        // New calibration, applied at the next frame boundary. With wait_done the
        // transfer is finished before the caller offers another header.
        task configure(register_set_t values, bit wait_done);
            write_registers(values);
            ahb_write(ADDR_CONTROL, CFG_APPLY);
            models_request_config(calibration_of(shadow));
            if (wait_done)
                wait_status(32'h2, 32'h0, 20000, "configuration transfer");
        endtask

        // RESETS
        function void close_core_ports(longint until_cycle);
            disp_enable = 1'b0;
            disp_queue.delete();
            disp_taken = 1'b0;
            window_open = 1'b0;
            prof_paused = 1'b1;
            prof_waiting = 1'b0;
            prof_beat_index = 0;
            profile_offered = 1'b0;
            quiet_from = core_cycle + 3;
            quiet_until = until_cycle;
        endfunction

        function void core_reset_models(calibration_t calibration);
            while (models.size() > 1)
                void'(models.pop_back());
            models[0].core_reset(calibration);
            transfer_in_flight = 1'b0;
        endfunction

        // Keeps the reset edges clear of both clocks' rising edges.
        task settle_between_edges();
            @(negedge core_clk);
            #(real'(timing_range(60, 380)) / 1000.0);
            if ($realtime - last_fabric_toggle < 0.03 || $realtime - last_fabric_toggle > 1.22)
                #0.06;
        endtask

        // Asserts the chosen resets together, each for exactly its minimum length.
        // first_beats is offered from the first core cycle after the core reset ends,
        // and fabric_access (1 write, 2 read ID, 3 read STATUS) is placed in the first
        // fabric cycle after the fabric reset ends (STATUS after the core reset ends).
        task reset_pulse(bit core, bit fabric, beat_t first_beats[$], int fabric_access);
            realtime core_length;
            core_length = 16.0 * core_period_ns;
            if (core_length < 10.0)
                core_length = 10.0;
            settle_between_edges();
            if (fabric) begin
                fabric_reset_pin = 1'b0;
                -> pins_changed;
                if (transfer_in_flight) begin
                    accumulator_model alternative[$];
                    foreach (models[i]) begin
                        accumulator_model copy;
                        models[i].name = "the set transferred";
                        copy = models[i].duplicate("the set held before the transfer");
                        copy.config_waiting = 1'b0;
                        copy.calibration    = transfer_old;
                        alternative.push_back(copy);
                    end
                    foreach (alternative[i])
                        models.push_back(alternative[i]);
                    transfer_in_flight = 1'b0;
                end
                shadow = REG_RESET;
            end
            if (core) begin
                core_reset_pin = 1'b0;
                -> pins_changed;
                core_in_reset = 1'b1;
                close_core_ports(64'h7FFF_FFFF_FFFF_FFFF);
                core_reset_models(transfer_in_flight ? transfer_new : calibration_of(shadow));
                foreach (first_beats[i])
                    disp_queue.push_back(first_beats[i]);
            end
            fork
                begin
                    if (core) begin
                        #(core_length);
                        core_reset_pin = 1'b1;
                        core_in_reset = 1'b0;
                        quiet_until = core_cycle + 256;
                        disp_enable = 1'b1;
                        present_request = core_clk == 1'b0;
                        -> pins_changed;
                        if (fabric_access == 3)
                            first_cycle_access(3);
                    end
                end
                begin
                    if (fabric) begin
                        #10.0;
                        fabric_reset_pin = 1'b1;
                        -> pins_changed;
                        if (fabric_access == 1 || fabric_access == 2)
                            first_cycle_access(fabric_access);
                    end
                end
            join
        endtask

        // An access whose address phase is taken at the first rising edge after now.
        task first_cycle_access(int kind);
            ahb_op_t     op;
            logic [31:0] data;
            case (kind)
                1: op = ahb_make(1'b1, ADDR_WIDTH, 32'h0000_0123);
                2: op = ahb_make(1'b0, ADDR_ID, 32'h0);
                default: op = ahb_make(1'b0, ADDR_STATUS, 32'h0);
            endcase
            if (fabric_clk == 1'b0) begin
                ahb_drive_address(op);
                ahb_cycle(ahb_idle(), data);
            end else begin
                ahb_cycle(op, data);
                ahb_cycle(ahb_idle(), data);
            end
            case (kind)
                1: ;
                2: check(data === 32'h0, $sformatf("ID read in the first cycle after fabric reset gives %08h, want 0", data));
                default: begin
                    check(data[CORE_READY] === 1'b0, "CORE_READY set in the first cycle after core reset");
                    check(data[MBIST_BUSY] === 1'b0 && data[MBIST_DONE] === 1'b0,
                          $sformatf("MBIST busy or done after core reset, STATUS %08h", data));
                end
            endcase
            if (kind == 1) begin
                repeat (4) @(negedge fabric_clk);
                read_expect(ADDR_WIDTH, REG_RESET[3], "IMAGE_WIDTH after a write in the first cycle after fabric reset");
            end
        endtask

        // SCENE
        function real ground_height(real x, real y);
            real h;
            real xw;
            h = 0.0;
            xw = x - 1024.0 * $floor(x / 1024.0);
            foreach (bump_x[i]) begin
                real dx;
                real dy;
                real r2;
                dx = xw - bump_x[i];
                dy = y - bump_y[i];
                r2 = (dx * dx + dy * dy) / (bump_radius[i] * bump_radius[i]);
                if (r2 < 1.0)
                    h += bump_height[i] * (1.0 - r2);
            end
            return h;
        endfunction

        function void make_bumps();
            bump_x.delete();
            bump_y.delete();
            bump_radius.delete();
            bump_height.delete();
            for (real x = 5.0; x < 1024.0; x += scene_real(6.0, 20.0)) begin
                bump_x.push_back(x);
                bump_y.push_back(scene_real(14.0, 50.0));
                bump_radius.push_back(scene_real(2.0, 7.0));
                bump_height.push_back(scene_real(-0.6, 2.0));
            end
        endfunction

        function longint q14(real value);
            return longint'($rtoi(value * 16384.0 + (value >= 0.0 ? 0.5 : -0.5)));
        endfunction

        function longint round_real(real value);
            return longint'($rtoi(value + (value >= 0.0 ? 0.5 : -0.5)));
        endfunction

        // Camera at world x position xv, window near edge at row_base (unwrapped).
        task road_frame(input real xv, input real yaw, input real lateral, input longint row_base,
                                  output pose_t pose, ref int pixels[$]);
            real rotation[3][3];
            real cp;
            real sp;
            real cyaw;
            real syaw;
            cp = $cos(scene_pitch);
            sp = $sin(scene_pitch);
            cyaw = $cos(yaw);
            syaw = $sin(yaw);
            rotation[0][0] = -syaw;
            rotation[0][1] = -cyaw * sp;
            rotation[0][2] = cyaw * cp;
            rotation[1][0] = cyaw;
            rotation[1][1] = -syaw * sp;
            rotation[1][2] = syaw * cp;
            rotation[2][0] = 0.0;
            rotation[2][1] = -cp;
            rotation[2][2] = -sp;
            pose = '{default: 0};
            for (int k = 0; k < 3; k++)
                for (int j = 0; j < 3; j++)
                    pose.rotation[k][j] = q14(rotation[k][j]);
            pose.row_base       = row_base & 16'hFFFF;
            pose.translation[0] = round_real((xv - real'(row_base)) * 256.0);
            pose.translation[1] = round_real(lateral * 256.0);
            pose.translation[2] = round_real(scene_height * 256.0);

            pixels.delete();
            for (int v = 0; v < scene_lines; v++) begin
                for (int u = 0; u < scene_width; u++) begin
                    real ray[3];
                    real direction[3];
                    real depth;
                    int  d;
                    ray[0] = (real'(u) - scene_cx) / scene_focal;
                    ray[1] = (real'(v) - scene_cy) / scene_focal;
                    ray[2] = 1.0;
                    for (int k = 0; k < 3; k++)
                        direction[k] = rotation[k][0] * ray[0] + rotation[k][1] * ray[1] + rotation[k][2] * ray[2];
                    d = scene_range(0, 12);
                    if (direction[2] < -0.002) begin
                        depth = scene_height / -direction[2];
                        for (int n = 0; n < 3; n++)
                            depth = (scene_height - ground_height(xv + depth * direction[0], lateral + depth * direction[1]))
                                  / -direction[2];
                        if (depth > 0.5 && depth < 400.0)
                            d = int'(round_real(16.0 * scene_focal * scene_baseline / depth + scene_real(-scene_noise, scene_noise)));
                    end
                    if (scene_range(0, 99) < scene_hole_percent)
                        d = 0;
                    if (d < 0)
                        d = 0;
                    if (d > 65535)
                        d = 65535;
                    pixels.push_back(d);
                end
            end
        endtask

        function void use_road_scene();
            scene_focal        = 144.0;
            scene_baseline     = 4.0;
            scene_height       = 8.0;
            scene_pitch        = 10.96 * 3.14159265358979 / 180.0;
            scene_width        = 64;
            scene_lines        = 40;
            scene_cx           = 32.0;
            scene_cy           = 20.0;
            scene_near         = 16.0;
            scene_noise        = 1.5;
            scene_hole_percent = 2;
            // element by element, since Verilator 5.046 loses calls inside an assignment pattern
            scene_registers[0] = 32'(round_real(scene_focal * scene_baseline * 256.0));
            scene_registers[1] = 32'(round_real(scene_baseline * 4096.0));
            scene_registers[2] = {16'd20, 16'd32};
            scene_registers[3] = 32'd64;
            scene_registers[4] = 32'h0000_0800;
            scene_registers[5] = 32'h0000_0030;
            scene_registers[6] = 32'h0010_0000;
            scene_registers[7] = {16'h0, 8'd40, 8'd24};
        endfunction

        // FRAMES
        function void push_header(pose_t pose, int beats = 8);
            logic [31:0] words[10];
            words[0] = {16'(pose.rotation[0][1]), 16'(pose.rotation[0][0])};
            words[1] = {16'(pose.rotation[1][0]), 16'(pose.rotation[0][2])};
            words[2] = {16'(pose.rotation[1][2]), 16'(pose.rotation[1][1])};
            words[3] = {16'(pose.rotation[2][1]), 16'(pose.rotation[2][0])};
            words[4] = {16'(pose.row_base), 16'(pose.rotation[2][2])};
            words[5] = 32'(pose.translation[0]);
            words[6] = 32'(pose.translation[1]);
            words[7] = 32'(pose.translation[2]);
            words[8] = next_random(scene_state);
            words[9] = next_random(scene_state);
            for (int i = 0; i < beats; i++)
                disp_queue.push_back(make_beat(words[i], 1'b1, 1'b0));
        endfunction

        function void push_pixels(int pixels[$], bit with_last = 1'b1);
            foreach (pixels[i]) begin
                logic [31:0] data;
                data = {16'(next_random(scene_state)), 16'(pixels[i])};
                disp_queue.push_back(make_beat(data, 1'b0, with_last && i == pixels.size() - 1));
            end
        endfunction

        function void push_frame(pose_t pose, int pixels[$]);
            push_header(pose);
            push_pixels(pixels);
        endfunction

        task wait_input_drained();
            longint limit;
            limit = core_cycle + 400000;
            while (disp_queue.size() > 0 && core_cycle < limit)
                @(negedge core_clk);
            check(disp_queue.size() == 0, $sformatf("disparity input stalled with %0d beats left", disp_queue.size()));
        endtask

        task wait_profiles_drained();
            longint limit;
            limit = core_cycle + 400000;
            while (expected_beats() > 0 && core_cycle < limit)
                @(negedge core_clk);
            check(expected_beats() == 0, $sformatf("%0d profile beats never arrived", expected_beats()));
        endtask

        task wait_quiet();
            wait_input_drained();
            wait_profiles_drained();
        endtask

        // A frame that leaves the grid alone (one invalid pixel).
        task empty_frame(longint row_base);
            pose_t pose;
            int    pixels[$];
            pose = '{default: 0};
            pose.row_base = row_base & 16'hFFFF;
            pixels = '{0};
            push_frame(pose, pixels);
        endtask

        // Every pixel lands on one point: rotation zero apart from the height row.
        function pose_t fixed_pose(int row, int col, int fx, int fy, longint h, longint row_base);
            pose_t pose;
            pose = '{default: 0};
            pose.row_base       = row_base & 16'hFFFF;
            pose.translation[0] = row * 256 + fx * 16 + 7;
            pose.translation[1] = col * 256 + fy * 16 + 7;
            pose.translation[2] = h;
            return pose;
        endfunction

        // Disparity that puts a pixel of a pose with P_x = Z + t_x into the given row, or -1.
        // With centred set, one whose fx lies in 4..12 is preferred, so both footprint rows
        // carry weight. A fraction of 0 or more asks for exactly that fx.
        function int disparity_for_row(calibration_t calibration, pose_t pose, int row, bit centred = 1'b0,
                                       int fraction = -1);
            point_t pt;
            int     lo;
            int     hi;
            int     found;
            found = -1;
            lo = 16;
            hi = 65535;
            while (hi - lo > 1) begin
                int     mid;
                longint z;
                int     s;
                longint inv;
                mid = (lo + hi) / 2;
                inv = reciprocal(mid, s);
                z = clamp((calibration.focal_baseline * inv) >>> (38 - s), 0, (64'sd1 << 24) - 1);
                if (z + pose.translation[0] >= longint'(row) * 256 + (fraction >= 0 ? 16 * fraction + 8 : 128))
                    lo = mid;
                else
                    hi = mid;
            end
            for (int d = lo - 40; d < lo + 40; d++) begin
                if (d >= 16 && pixel_to_point(calibration, pose, 0, 0, d, pt)
                    && ((pt.ring_row - int'(pose.row_base)) & 127) == row) begin
                    if (fraction >= 0) begin
                        if (pt.fx == fraction)
                            return d;
                    end else if (!centred || (pt.fx >= 4 && pt.fx <= 12))
                        return d;
                    if (found < 0 && fraction < 0)
                        found = d;
                end
            end
            return found;
        endfunction

        // MBIST
        // Starts a run and reads STATUS in every fabric cycle until done; returns the
        // core cycles from the start write to the read that shows done.
        task mbist_polled(bit write_start_again, output longint cycles);
            logic [31:0] status;
            logic [31:0] unused;
            longint      start_cycle;
            bit          seen_busy;
            bit          first;
            int          reads;
            seen_busy = 1'b0;
            first = 1'b1;
            reads = 0;
            cycles = 0;
            ahb_cycle(ahb_make(1'b1, ADDR_CONTROL, MBIST_START), unused);
            ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), unused);
            start_cycle = core_cycle;
            forever begin
                ahb_op_t next;
                next = ahb_make(1'b0, ADDR_STATUS, 32'h0);
                if (write_start_again && seen_busy && reads == 200)
                    next = ahb_make(1'b1, ADDR_CONTROL, MBIST_START);
                ahb_cycle(next, status);
                if (write_start_again && seen_busy && reads == 201) begin
                    reads++;
                    continue;
                end
                reads++;
                if (first) begin
                    check(status[MBIST_DONE] === 1'b0, $sformatf("MBIST_DONE set by the read right after a start, STATUS %08h", status));
                    check(status[MBIST_ABORTED] === 1'b0, "MBIST_ABORTED not cleared by a start");
                    check(status[MBIST_PENDING] === 1'b1 || status[MBIST_BUSY] === 1'b1,
                          $sformatf("neither MBIST_PENDING nor MBIST_BUSY right after a start, STATUS %08h", status));
                    first = 1'b0;
                end
                if (status[MBIST_BUSY])
                    seen_busy = 1'b1;
                if (!status[MBIST_DONE])
                    check(status[MBIST_FAIL_ANY] === 1'b0,
                          $sformatf("MBIST_FAIL_ANY shown before the run is done, STATUS %08h", status));
                if (status[MBIST_DONE]) begin
                    cycles = core_cycle - start_cycle;
                    check(seen_busy, "MBIST_DONE without MBIST_BUSY seen before it");
                    check(cycles >= MARCH_OPERATIONS, $sformatf("MBIST_DONE after only %0d core cycles", cycles));
                    check(status[MBIST_BUSY] === 1'b0 && status[MBIST_PENDING] === 1'b0,
                          $sformatf("MBIST_DONE with busy or pending, STATUS %08h", status));
                    check(status[MBIST_FAIL_ANY] === (planted_fail != 0),
                          $sformatf("MBIST_FAIL_ANY %0b with planted fail bits %09h", status[MBIST_FAIL_ANY], planted_fail));
                    break;
                end
                if (core_cycle - start_cycle > 20 * MBIST_LIMIT) begin
                    error($sformatf("MBIST never finished, STATUS %08h", status));
                    break;
                end
            end
            ahb_cycle(ahb_idle(), unused);
        endtask

        task check_mbist_result(longint measured);
            logic [31:0] value;
            read_expect(ADDR_FAIL0, planted_fail[31:0], "MBIST_FAIL0");
            read_expect(ADDR_FAIL1, {29'h0, planted_fail[34:32]}, "MBIST_FAIL1");
            ahb_read(ADDR_CYCLES, value);
            check(value[31:16] == 16'h0, "MBIST_CYCLES bits above 15 set");
            check(value >= MARCH_OPERATIONS && value <= measured && value <= MBIST_LIMIT,
                  $sformatf("MBIST_CYCLES %0d outside %0d to %0d", value, MARCH_OPERATIONS, measured));
        endtask

        // Fail bit of the macro that +macro_fault names, after the MBIST map.
        function logic [34:0] planted_fail_bits();
            string text;
            if (!$value$plusargs("macro_fault=%s", text))
                return 35'h0;
            if (text == "u_seed_table")
                return 35'h1 << 32;
            if (text == "u_point_fifo")
                return 35'h1 << 33;
            if (text == "u_snapshot")
                return 35'h1 << 34;
            if (text.len() == 15 && text.substr(0, 5) == "u_tile" && text.substr(7, 13) == ".u_bank")
                return 35'h1 << (8 * (text.getc(6) - "0") + (text.getc(14) - "0"));
            error($sformatf("+macro_fault=%s names no macro of the MBIST map", text));
            return 35'h0;
        endfunction

        // RUN START
        task power_up();
            planted_fail = planted_fail_bits();
            prof_paused = 1'b1;
            quiet_from = 6;
            quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
            core_in_reset = 1'b1;

            // both resets from the first clock edges, each at its minimum length
            fork
                begin
                    repeat (16) @(posedge core_clk);
                    @(negedge core_clk);
                    core_reset_pin = 1'b1;
                    -> pins_changed;
                    core_in_reset = 1'b0;
                    quiet_until = core_cycle + 256;
                end
                begin
                    repeat (4) @(posedge fabric_clk);
                    @(negedge fabric_clk);
                    fabric_reset_pin = 1'b1;
                    -> pins_changed;
                    repeat (3) @(posedge fabric_clk);
                    fabric_checks = 1'b1;
                end
            join
            shadow = REG_RESET;
            models.delete();
            begin
                accumulator_model first;
                first = new("model");
                models.push_back(first);
            end
            models[0].core_reset(calibration_of(shadow));
            disp_enable = 1'b1;
            wait_core_ready();
        endtask

        task finish_run();
            wait_quiet();
            repeat (50) @(negedge core_clk);
            check(models.size() == 1, $sformatf("%0d model candidates left undecided", models.size()));
            if (models.size() > 0)
                check(models[0].unspecified_beats == 0, "the bench offered pixels outside a frame");
            $display("INFO %s: %0d frames, %0d profiles, %0d beats, %0d pixels, %0d points, %0d cell updates, %0d halvings, %0d non-empty entries, %0d core cycles",
                     test_name, models.size() > 0 ? models[0].frames_ended : 0, profiles_received, beats_accepted,
                     pixels_accepted, models.size() > 0 ? models[0].points : 0, models.size() > 0 ? models[0].updates : 0,
                     models.size() > 0 ? models[0].halvings : 0, nonempty_entries, core_cycle);
            if (models.size() > 0)
                $display("INFO %s: %0d track entries against the exact mean of their updates, worst %0.2f, %0d beyond 2 + 2 %%",
                         test_name, models[0].compared_entries, models[0].worst_deviation, models[0].distant_entries);
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
            $finish;
        endtask

        // ROAD TRAFFIC
        real    vehicle_x;
        longint vehicle_row_base;

        // Queues the next road frame, the vehicle moving on by about 1.3 cells.
        task next_road_frame(real step = 1.3);
            pose_t pose;
            int    pixels[$];
            vehicle_x = vehicle_x + step + scene_real(-0.3, 0.3);
            vehicle_row_base = longint'($floor(vehicle_x + scene_near));
            road_frame(vehicle_x, scene_real(-0.02, 0.02), 32.0 + scene_real(-1.5, 1.5), vehicle_row_base, pose, pixels);
            push_frame(pose, pixels);
        endtask

        task start_road(real x);
            use_road_scene();
            make_bumps();
            vehicle_x = x;
            configure(scene_registers, 1'b1);
        endtask

        // TESTS
        task test_workload();
            longint cycles_before;
            longint pixels_before;
            real    rate;
            start_road(100.0);
            cycles_before = window_cycles;
            pixels_before = window_pixels;
            for (int frame = 0; frame < 8; frame++) begin
                next_road_frame();
                wait_input_drained();
                // the next frame's pixels are offered once the readout has finished
                wait_profiles_drained();
            end
            rate = real'(window_pixels - pixels_before) / real'(window_cycles - cycles_before);
            $display("FIGURE points_per_cycle %0.3f", rate);
            $display("INFO workload: %0d pixel beats in %0d cycles", window_pixels - pixels_before, window_cycles - cycles_before);
        endtask

        task test_mbist();
            longint cycles;
            longint second;
            longint beats_before;
            logic [31:0] status;
            start_road(200.0);
            next_road_frame();
            next_road_frame();
            wait_quiet();

            // first run, between frames
            mbist_polled(1'b0, cycles);
            models_request_mbist();
            $display("FIGURE mbist_cycles %0d", cycles);
            check(cycles <= MBIST_LIMIT, $sformatf("MBIST took %0d core cycles", cycles));
            check_mbist_result(cycles);

            // Second run straight after, with a start written again while it runs. Its
            // start is written during the first run's seed refill with two frames
            // waiting at the port, and no beat may be taken before it is done.
            next_road_frame();
            next_road_frame();
            beats_before = beats_accepted;
            mbist_polled(1'b1, second);
            models_request_mbist();
            check(beats_accepted == beats_before,
                  $sformatf("%0d beats taken between a start written during the seed refill and its MBIST_DONE",
                            beats_accepted - beats_before));
            check_mbist_result(second);
            repeat (1500) begin
                read_status(status);
                check(status[MBIST_DONE] === 1'b1 && status[MBIST_BUSY] === 1'b0 && status[MBIST_PENDING] === 1'b0,
                      $sformatf("a start written during a run was not ignored, STATUS %08h", status));
            end
            wait_core_ready();

            // the grid is empty after MBIST, and the seed table is refilled
            wait_quiet();

            // MBIST start and a configuration change in mid-frame wait for the boundary
            begin
                register_set_t changed;
                changed = scene_registers;
                changed[0] = scene_registers[0] + 32'h1800;
                changed[6] = 32'h0020_0000;
                changed[7] = {16'h0, 8'd38, 8'd26};
                next_road_frame();
                wait (frame_pixels_accepted > 600);
                ahb_write(ADDR_CONTROL, MBIST_START);
                read_status(status);
                check(status[MBIST_PENDING] === 1'b1, $sformatf("MBIST_PENDING not set in mid-frame, STATUS %08h", status));
                for (int i = 0; i < 3; i++)
                    read_expect(ADDR_FAIL0 + 12'(4 * i), 32'h0, "MBIST result register before done");
                models_request_mbist();
                configure(changed, 1'b0);
                scene_registers = changed;
                next_road_frame();
                wait_status(32'h1 << MBIST_DONE, 32'h1 << MBIST_DONE, 40000, "MBIST_DONE after a mid-frame start");
                read_expect(ADDR_FAIL0, planted_fail[31:0], "MBIST_FAIL0");
                read_expect(ADDR_FAIL1, {29'h0, planted_fail[34:32]}, "MBIST_FAIL1");
                wait_status(32'h2, 32'h0, 20000, "configuration transfer");
                next_road_frame();
                wait_quiet();
            end

            // A transfer written during the seed refill after a run, with frames
            // already waiting at the port, is taken before the first header.
            mbist_polled(1'b0, cycles);
            models_request_mbist();
            ahb_write(ADDR_REF_VAR, 32'h0030_0000);
            ahb_write(ADDR_TRACKS, {16'h0, 8'd37, 8'd27});
            ahb_write(ADDR_CONTROL, CFG_APPLY);
            models_request_config(calibration_of(shadow));
            scene_registers = shadow;
            read_status(status);
            check(status[CORE_READY] === 1'b0 && status[CFG_PENDING] === 1'b1,
                  $sformatf("CFG_APPLY was meant for the seed refill, STATUS %08h", status));
            next_road_frame();
            next_road_frame();
            wait_quiet();
        endtask

        task test_random_start();
            logic [31:0] status;
            longint      run_cycles;
            start_road(300.0);

            // whatever the banks held at power-up, the grid starts empty
            next_road_frame();
            next_road_frame();
            wait_quiet();

            // a core reset cuts an MBIST run short
            ahb_write(ADDR_CONTROL, MBIST_START);
            wait_status(32'h1 << MBIST_BUSY, 32'h1 << MBIST_BUSY, 20000, "MBIST_BUSY");
            repeat (timing_range(100, 1800)) @(negedge core_clk);
            begin
                beat_t none[$];
                reset_pulse(1'b1, 1'b0, none, 3);
            end
            wait_core_ready();
            read_status(status);
            check(status[MBIST_ABORTED] === 1'b1, $sformatf("MBIST_ABORTED not set by a core reset during a run, STATUS %08h", status));
            check(status[MBIST_BUSY] === 1'b0 && status[MBIST_DONE] === 1'b0 && status[MBIST_PENDING] === 1'b0,
                  $sformatf("MBIST state after an aborted run, STATUS %08h", status));
            read_expect(ADDR_FAIL0, 32'h0, "MBIST_FAIL0 after an aborted run");
            read_expect(ADDR_FAIL1, 32'h0, "MBIST_FAIL1 after an aborted run");
            read_expect(ADDR_CYCLES, 32'h0, "MBIST_CYCLES after an aborted run");

            // the March patterns left in the banks never show in a profile
            next_road_frame();
            next_road_frame();
            wait_quiet();

            // a start clears ABORTED, and a core reset after done sets it again
            begin
                longint cycles;
                mbist_polled(1'b0, cycles);
                models_request_mbist();
                check_mbist_result(cycles);
                ahb_read(ADDR_CYCLES, status);
                run_cycles = status[15:0];
            end
            wait_core_ready();
            next_road_frame();
            wait_quiet();
            begin
                beat_t none[$];
                reset_pulse(1'b1, 1'b0, none, 3);
            end
            wait_core_ready();
            read_status(status);
            check(status[MBIST_ABORTED] === 1'b1 && status[MBIST_DONE] === 1'b0,
                  $sformatf("core reset after a finished run, STATUS %08h", status));
            next_road_frame();
            next_road_frame();
            wait_quiet();

            // Core resets around the end of a run, one core cycle apart. Every STATUS
            // read that shows MBIST_DONE must carry the planted fail bit.
            begin
                int done_reads;
                int total_done_reads;
                total_done_reads = 0;
                for (int offset = RESULT_OFFSET_FIRST; offset <= RESULT_OFFSET_LAST; offset++) begin
                    mbist_reset_near_result(run_cycles, offset, done_reads);
                    total_done_reads += done_reads;
                    if (offset < RESULT_OFFSET_LAST)
                        wait_core_ready();
                end
                check(total_done_reads > 0, "no core reset of the sweep came after MBIST_DONE was set");
            end

            // An MBIST start written during the start-up after that reset runs before
            // the first frame, which waits at the port.
            begin
                longint beats_before;
                ahb_write(ADDR_CONTROL, MBIST_START);
                models_request_mbist();
                next_road_frame();
                beats_before = beats_accepted;
                wait_status(32'h1 << MBIST_DONE, 32'h1 << MBIST_DONE, 40000, "MBIST_DONE of a start written during start-up");
                check(beats_accepted == beats_before,
                      $sformatf("%0d beats taken between a start written during start-up and its MBIST_DONE",
                                beats_accepted - beats_before));
                wait_quiet();
            end
        endtask

        // Starts a run and asserts a core reset offset core cycles from the first STATUS
        // read that shows MBIST_BUSY plus the run's length. STATUS is read in every
        // fabric cycle until MBIST_ABORTED.
        task mbist_reset_near_result(longint run_cycles, int offset, output int done_reads);
            logic [31:0] status;
            logic [31:0] unused;
            longint      busy_cycle;
            longint      limit;
            bit          aborted;
            done_reads = 0;
            busy_cycle = -1;
            aborted = 1'b0;
            limit = core_cycle + 4 * MBIST_LIMIT;
            ahb_cycle(ahb_make(1'b1, ADDR_CONTROL, MBIST_START), unused);
            ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), unused);
            fork
                begin
                    while (!aborted && core_cycle < limit) begin
                        ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                        if (busy_cycle < 0 && status[MBIST_BUSY] === 1'b1)
                            busy_cycle = core_cycle;
                        if (status[MBIST_DONE] === 1'b1) begin
                            done_reads++;
                            check(status[MBIST_FAIL_ANY] === (planted_fail != 0),
                                  $sformatf("MBIST_DONE with MBIST_FAIL_ANY %0b and planted fail bits %09h, core reset at offset %0d from the end of the run",
                                            status[MBIST_FAIL_ANY], planted_fail, offset));
                        end
                        aborted = status[MBIST_ABORTED] === 1'b1;
                    end
                    ahb_cycle(ahb_idle(), unused);
                    check(aborted, "MBIST_ABORTED never set by a core reset near the end of a run");
                end
                begin
                    beat_t none[$];
                    while (busy_cycle < 0 && core_cycle < limit)
                        @(negedge core_clk);
                    while (core_cycle < busy_cycle + run_cycles + offset && core_cycle < limit)
                        @(negedge core_clk);
                    reset_pulse(1'b1, 1'b0, none, 0);
                end
            join
            $display("INFO core reset at offset %0d from the end of the run: %0d STATUS reads with MBIST_DONE",
                     offset, done_reads);
        endtask

        // Core reset alone at several points of the traffic.
        task test_reset_core();
            start_road(400.0);
            for (int phase = 0; phase < 6; phase++) begin
                beat_t  first[$];
                pose_t  pose;
                int     pixels[$];
                next_road_frame();
                case (phase)
                    0: wait (frame_pixels_accepted > 900);                  // pixels streaming
                    1: begin                                                // readout
                        wait_input_drained();
                        repeat (timing_range(5, 300)) @(negedge core_clk);
                    end
                    2: begin                                                // profile stalled mid-stream
                        prof_stall = 1'b1;
                        wait_input_drained();
                        repeat (2000) @(negedge core_clk);
                        prof_stall = 1'b0;
                        wait (prof_beat_index > 40);
                        // a beat held by prof_tready low keeps prof_tvalid high into the reset
                        prof_stall = 1'b1;
                        repeat (8) @(negedge core_clk);
                    end
                    3: begin                                                // row clears of a big scroll
                        wait_quiet();
                        vehicle_x += 300.0;
                        next_road_frame();
                        wait (frame_pixels_accepted > 0);
                        repeat (timing_range(20, 2000)) @(negedge core_clk);
                    end
                    4: begin                                                // grid clear after a reset
                        wait_quiet();
                        begin
                            beat_t none[$];
                            reset_pulse(1'b1, 1'b0, none, 3);
                        end
                        repeat (timing_range(20, 200)) @(negedge core_clk);
                    end
                    default: wait (frame_pixels_accepted > 100);
                endcase

                // the next frame is offered from the first cycle after the reset ends
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                begin
                    beat_t waiting[$];
                    waiting = disp_queue;
                    disp_queue.delete();
                    push_frame(pose, pixels);
                    first = disp_queue;
                    disp_queue = waiting;
                end
                reset_pulse(1'b1, 1'b0, first, 3);
                prof_stall = 1'b0;
                wait_core_ready();
                wait_quiet();
                next_road_frame();
                wait_quiet();
            end
        endtask

        // Fabric reset alone: frames go on undisturbed, registers return to reset.
        task test_reset_fabric();
            logic [31:0] status;
            start_road(500.0);
            for (int phase = 0; phase < 4; phase++) begin
                beat_t none[$];
                next_road_frame();
                next_road_frame();
                wait (frame_pixels_accepted > 300 + 400 * phase);
                reset_pulse(1'b0, 1'b1, none, phase % 2 == 0 ? 1 : 2);
                for (int i = 0; i < 8; i++)
                    read_expect(ADDR_CALIB + 12'(4 * i), REG_RESET[i], "calibration register after fabric reset");
                read_status(status);
                check(status[6:1] === 6'h0, $sformatf("STATUS after fabric reset %08h", status));
                wait_status(32'h1, 32'h1, 2000, "CORE_READY after fabric reset");
                // restore the fabric copy without a transfer; the core keeps its own
                write_registers(scene_registers);
                wait_quiet();
            end
            next_road_frame();
            wait_quiet();

            // the core keeps its calibration through a fabric reset and a later MBIST run
            begin
                beat_t  none[$];
                longint cycles;
                reset_pulse(1'b0, 1'b1, none, 0);
                wait_status(32'h1, 32'h1, 2000, "CORE_READY after fabric reset");
                mbist_polled(1'b0, cycles);
                models_request_mbist();
                check_mbist_result(cycles);
                wait_core_ready();
                next_road_frame();
                next_road_frame();
                wait_quiet();
            end

            test_fabric_reset_at_mbist_end();
        endtask

        // MBIST RUN END AT A FABRIC RESET RELEASE
        // Runs are started at the end of an empty frame, which the core alone times,
        // and the frames are queued at core edges that stand in one relation to the
        // fabric edges. The fabric edge that sets MBIST_DONE of an undisturbed run
        // then gives the first fabric edge after every such run's end, without a look
        // inside the design. A start written between frames is timed by the fabric
        // clock, and with the bench's clock periods that never lets a run end within
        // a core cycle before a fabric edge.
        longint      skew_period_ps;        // core and fabric edges line up again after this
        longint      skew_anchor_ps;        // a core edge
        longint      skew_slot;             // the latest frame was queued this many periods after the anchor
        longint      skew_done_ps[4];       // edge that set MBIST_DONE, by phase, for a frame queued at the anchor
        int          skew_inside;           // phase whose runs end just before a fabric edge
        logic [31:0] skew_cycles_value;     // MBIST_CYCLES of an undisturbed run

        function longint time_ps(realtime t);
            return longint'(t * 1000.0);
        endfunction

        function longint common_divisor(longint a, longint b);
            while (b != 0) begin
                longint rest;
                rest = a % b;
                a = b;
                b = rest;
            end
            return a;
        endfunction

        // Queues an empty frame at the core edge phase cycles after the next slot that
        // leaves time, then writes MBIST_START while the frame is in progress.
        task skew_queue(int phase);
            pose_t  pose;
            int     pixels[$];
            longint period;
            longint queue_ps;
            longint beats_before;
            wait_core_ready();
            repeat (64) @(negedge core_clk);
            period = time_ps(core_high_ns) + time_ps(core_low_ns);
            skew_slot = (time_ps($realtime) + 2 * period - skew_anchor_ps - phase * period + skew_period_ps - 1) / skew_period_ps;
            queue_ps = skew_anchor_ps + phase * period + skew_slot * skew_period_ps;
            #(real'(queue_ps - time_ps($realtime) - period / 2) / 1000.0);
            @(posedge core_clk);
            check(time_ps($realtime) == queue_ps, $sformatf("frame queued at %0d ps, not at %0d ps", time_ps($realtime), queue_ps));

            // 64 pixels that make no point, so the start arrives well inside the frame
            pose = '{default: 0};
            pose.row_base = vehicle_row_base & 16'hFFFF;
            pixels = {};
            repeat (64)
                pixels.push_back(0);
            beats_before = beats_accepted;
            push_frame(pose, pixels);
            wait (beats_accepted > beats_before);
            ahb_write(ADDR_CONTROL, MBIST_START);
            models_request_mbist();
        endtask

        // Reads STATUS in every fabric cycle until MBIST_DONE and returns the fabric
        // edge that set it, then checks the result.
        task skew_run_done(output longint done_ps);
            logic [31:0] status;
            logic [31:0] unused;
            longint      limit;
            done_ps = -1;
            limit = core_cycle + 2 * MBIST_LIMIT;
            ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), unused);
            while (done_ps < 0 && core_cycle < limit) begin
                ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                if (status[MBIST_DONE] === 1'b1)
                    done_ps = time_ps($realtime) - FABRIC_PERIOD_PS / 2;
            end
            ahb_cycle(ahb_idle(), unused);
            if (done_ps < 0) begin
                error($sformatf("no MBIST_DONE after a start with flag skew %0d, STATUS %08h", flag_skew, status));
                return;
            end
            read_expect(ADDR_FAIL0, planted_fail[31:0], "MBIST_FAIL0");
            read_expect(ADDR_FAIL1, {29'h0, planted_fail[34:32]}, "MBIST_FAIL1");
            read_expect(ADDR_CYCLES, skew_cycles_value, "MBIST_CYCLES against the first undisturbed run");
        endtask

        // An undisturbed run without skew at one phase.
        task skew_reference(int phase);
            longint done_ps;
            int     skew;
            if (skew_done_ps[phase] >= 0)
                return;
            skew = flag_skew;
            flag_skew = 0;
            skew_queue(phase);
            skew_run_done(done_ps);
            skew_done_ps[phase] = done_ps - skew_slot * skew_period_ps;
            flag_skew = skew;
        endtask

        // Finds a phase at which the first fabric edge after the run's end falls in
        // the core cycle after it. There, and only there, a result flag one core
        // cycle late sets MBIST_DONE one fabric cycle later than without skew.
        task skew_inside_phase(output int phase);
            phase = skew_inside;
            if (phase >= 0)
                return;
            for (int candidate = 0; candidate < 4 && phase < 0; candidate++) begin
                longint done_ps;
                skew_reference(candidate);
                flag_skew = 2;
                skew_queue(candidate);
                skew_run_done(done_ps);
                flag_skew = 0;
                done_ps = done_ps - skew_slot * skew_period_ps;
                if (done_ps == skew_done_ps[candidate] + FABRIC_PERIOD_PS)
                    phase = candidate;
                else
                    check(done_ps == skew_done_ps[candidate],
                          $sformatf("MBIST_DONE %0d ps from the unskewed run's with the result flag late", done_ps - skew_done_ps[candidate]));
            end
            if (phase < 0) begin
                error("the result flag one core cycle late never delays MBIST_DONE");
                phase = 0;
            end
            skew_inside = phase;
            $display("INFO runs queued at phase %0d end within a core cycle before a fabric edge", phase);
        endtask

        // One run whose fabric reset is released so that the reset synchronizer first
        // takes the release at the fabric edge release_cycle cycles from the first
        // fabric edge after the run's end. The reset is low for exactly its minimum.
        task mbist_release_point(int release_cycle, int phase);
            logic [31:0] status;
            logic [31:0] unused;
            logic [4:0]  settled;
            longint      edge_ps;
            longint      release_ps;
            longint      check_from_ps;
            bit          seen_busy;
            bit          first;
            bit          reported;
            string       where;
            skew_queue(phase);
            edge_ps = skew_done_ps[phase] + skew_slot * skew_period_ps - 2 * FABRIC_PERIOD_PS;
            release_ps = edge_ps + release_cycle * FABRIC_PERIOD_PS - FABRIC_PERIOD_PS / 2;
            where = $sformatf("flag skew %0d, release %0d fabric cycles from the first fabric edge after the run's end",
                              flag_skew, release_cycle);

            // busy up to the reset
            seen_busy = 1'b0;
            ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), unused);
            while (time_ps($realtime) + 3 * FABRIC_PERIOD_PS < release_ps - FABRIC_RESET_PS) begin
                ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                if (status[MBIST_BUSY] === 1'b1)
                    seen_busy = 1'b1;
            end
            ahb_cycle(ahb_idle(), status);
            check(seen_busy || status[MBIST_BUSY] === 1'b1, $sformatf("MBIST_BUSY not set before the fabric reset (%s)", where));

            #(real'(release_ps - FABRIC_RESET_PS - time_ps($realtime)) / 1000.0);
            fabric_reset_pin = 1'b0;
            -> pins_changed;
            shadow = REG_RESET;
            #(real'(FABRIC_RESET_PS) / 1000.0);
            fabric_reset_pin = 1'b1;
            -> pins_changed;

            // STATUS for 4 us from ten fabric cycles after the later of the end and the release
            check_from_ps = (edge_ps > release_ps ? edge_ps : release_ps) + 10 * FABRIC_PERIOD_PS;
            repeat (3) @(negedge fabric_clk);
            ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), unused);
            first = 1'b1;
            reported = 1'b0;
            while (time_ps($realtime) < check_from_ps + 4000000) begin
                ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                if (time_ps($realtime) < check_from_ps)
                    continue;
                if (first)
                    settled = status[6:2];
                first = 1'b0;
                if (reported)
                    continue;
                reported = 1'b1;
                if (status[MBIST_BUSY] !== 1'b0)
                    error($sformatf("STATUS %08h with MBIST_BUSY at least %0.1f ns after the run's end (%s)",
                                    status, real'(time_ps($realtime) - edge_ps) / 1000.0, where));
                else if (status[6:2] !== 5'b0 && status[6:2] !== {planted_fail != 0, 4'b0100})
                    error($sformatf("STATUS %08h after the run's end, want no MBIST bit or MBIST_DONE (%s)", status, where));
                else if (status[6:2] !== settled)
                    error($sformatf("STATUS %08h after the run's end, %08h before (%s)", status, {25'h0, settled, 2'h0}, where));
                else
                    reported = 1'b0;
            end
            ahb_cycle(ahb_idle(), unused);
            if (settled[MBIST_DONE - 2] === 1'b1) begin
                read_expect(ADDR_FAIL0, planted_fail[31:0], $sformatf("MBIST_FAIL0 (%s)", where));
                read_expect(ADDR_FAIL1, {29'h0, planted_fail[34:32]}, $sformatf("MBIST_FAIL1 (%s)", where));
                read_expect(ADDR_CYCLES, skew_cycles_value, $sformatf("MBIST_CYCLES (%s)", where));
            end
            // five cycles before the first edge after the end is four before the end
            if (release_cycle <= -5)
                check(settled[MBIST_DONE - 2] === 1'b1, $sformatf("no MBIST_DONE after a release four fabric cycles before the end (%s)", where));
            $display("INFO %s: STATUS MBIST bits %02h", where, {settled, 2'h0});

            // a new start runs to its end
            ahb_write(ADDR_CONTROL, MBIST_START);
            models_request_mbist();
            wait_status(32'h1 << MBIST_DONE, 32'h1 << MBIST_DONE, 2 * MBIST_LIMIT, $sformatf("MBIST_DONE of the next start (%s)", where));
            read_status(status);
            if (status[MBIST_DONE] !== 1'b1) begin
                beat_t none[$];
                reset_pulse(1'b0, 1'b1, none, 0);
                return;
            end
            read_expect(ADDR_FAIL0, planted_fail[31:0], $sformatf("MBIST_FAIL0 of the next start (%s)", where));
            read_expect(ADDR_FAIL1, {29'h0, planted_fail[34:32]}, $sformatf("MBIST_FAIL1 of the next start (%s)", where));
            read_expect(ADDR_CYCLES, skew_cycles_value, $sformatf("MBIST_CYCLES of the next start (%s)", where));
        endtask

        // MBIST runs that end around a fabric reset release, each flag skew in turn.
        task test_fabric_reset_at_mbist_end();
            longint cycles;
            longint period;

            // A frame takes longer to read out from a grid that holds cells, so a
            // first run empties it before the frames that time the runs.
            wait_core_ready();
            mbist_polled(1'b0, cycles);
            models_request_mbist();
            check_mbist_result(cycles);
            ahb_read(ADDR_CYCLES, skew_cycles_value);

            period = time_ps(core_high_ns) + time_ps(core_low_ns);
            skew_period_ps = period * FABRIC_PERIOD_PS / common_divisor(period, FABRIC_PERIOD_PS);
            @(posedge core_clk);
            skew_anchor_ps = time_ps($realtime);
            foreach (skew_done_ps[i])
                skew_done_ps[i] = -1;
            skew_inside = -1;

            // the unskewed sweep last, once the force is released
            for (int skew = FLAG_SKEW_LAST; skew >= 0; skew--) begin
                int phase;
                flag_skew = 0;
                phase = 0;
                if (skew > 0)
                    skew_inside_phase(phase);
                else
                    skew_reference(0);
                flag_skew = skew;
                for (int release_cycle = RELEASE_FIRST; release_cycle <= RELEASE_LAST; release_cycle++)
                    mbist_release_point(release_cycle, phase);
            end
            flag_skew = 0;
        endtask

        // Both resets together, at their minimum lengths, in mid-traffic.
        task test_reset_both();
            start_road(600.0);
            for (int phase = 0; phase < 3; phase++) begin
                beat_t none[$];
                pose_t pose;
                int    pixels[$];
                next_road_frame();
                if (phase == 1)
                    wait_input_drained();
                else
                    wait (frame_pixels_accepted > 200 + 700 * phase);
                reset_pulse(1'b1, 1'b1, none, 2);
                wait_core_ready();

                // the core took the reset values of every register
                pose = fixed_pose(20, 24, 3, 5, 777, 0);
                pose.rotation[2][2] = 16384;
                pixels = '{4000, 5000, 6000, 7000, 8000, 9000, 10000, 300};
                push_frame(pose, pixels);
                wait_quiet();
                configure(scene_registers, 1'b1);
                next_road_frame();
                wait_quiet();
            end
        endtask

        // Resets in every fabric cycle of a configuration transfer.
        task test_reset_transfer();
            register_set_t first_set;
            register_set_t second_set;
            logic [31:0]   status;
            logic [31:0]   unused;
            int            length;

            start_road(700.0);
            first_set = scene_registers;
            second_set = scene_registers;
            second_set[0] = 32'h0003_1000;
            second_set[1] = 32'h0000_5000;
            second_set[2] = {16'd19, 16'd30};
            second_set[3] = 32'd60;
            second_set[4] = 32'h0000_0A00;
            second_set[5] = 32'h0000_0020;
            second_set[6] = 32'h0007_0000;
            second_set[7] = {16'h0, 8'd41, 8'd24};

            // length of an undisturbed transfer, in fabric cycles
            write_registers(second_set);
            ahb_cycle(ahb_make(1'b1, ADDR_CONTROL, CFG_APPLY), unused);
            length = 0;
            forever begin
                ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                if (length > 0 && status[CFG_PENDING] === 1'b0)
                    break;
                length++;
                if (length > 500) begin
                    error("configuration transfer never finished");
                    break;
                end
            end
            ahb_cycle(ahb_idle(), unused);
            models_request_config(calibration_of(second_set));
            $display("INFO configuration transfer takes %0d fabric cycles", length);
            // CFG_PENDING stays set through the whole four-phase handshake,
            // until the acknowledge's fall has come back (interface,
            // configuration transfer). Its shortest course: the fabric side
            // takes CFG_APPLY, raises the request, drops it on the
            // acknowledge and goes idle on the acknowledge's fall (4 fabric
            // cycles), both acknowledge edges cross two fabric flops (4), and
            // both request edges cross into the core and come back as
            // acknowledge edges, each in at least one fabric cycle (2).
            check(length >= 10, $sformatf("CFG_PENDING cleared %0d fabric cycles after CFG_APPLY, before the handshake's shortest course of 10", length));

            for (int kind = 0; kind < 3; kind++) begin
                for (int offset = 0; offset <= length + 2; offset++) begin
                    register_set_t held_set;
                    register_set_t next_set;
                    beat_t         none[$];
                    pose_t         pose;
                    int            pixels[$];
                    held_set = (offset % 2 == 0) ? second_set : first_set;
                    next_set = (offset % 2 == 0) ? first_set : second_set;

                    // the core holds held_set, the fabric copy is next_set
                    configure(held_set, 1'b1);
                    write_registers(next_set);
                    transfer_old = calibration_of(held_set);
                    transfer_new = calibration_of(next_set);
                    ahb_write(ADDR_CONTROL, CFG_APPLY);
                    models_request_config(calibration_of(next_set));
                    if (offset > length + 1) begin
                        // the transfer has finished, so the core must keep the new set
                        wait_status(32'h2, 32'h0, 20000, "configuration transfer");
                        repeat (20) @(negedge fabric_clk);
                    end else begin
                        transfer_in_flight = 1'b1;
                        repeat (offset) @(negedge fabric_clk);
                    end
                    $display("INFO reset kind %0d, %0d fabric cycles after CFG_APPLY", kind, offset);
                    reset_pulse(kind != 1, kind != 0, none, 0);
                    transfer_in_flight = 1'b0;
                    wait_core_ready();

                    // one short road frame tells the outcome, since every field changes its profile
                    vehicle_x += 1.3;
                    vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                    road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                    pixels = pixels[0:4 * 64 - 1];
                    push_frame(pose, pixels);
                    wait_quiet();
                    if (kind != 0)
                        write_registers(first_set);
                end
            end

            // fabric reset in the cycle after STATUS first shows the transfer finished
            for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
                register_set_t held_set;
                register_set_t next_set;
                beat_t         none[$];
                pose_t         pose;
                int            pixels[$];
                int            polls;
                held_set = (repeat_index % 2 == 0) ? second_set : first_set;
                next_set = (repeat_index % 2 == 0) ? first_set : second_set;
                configure(held_set, 1'b1);
                write_registers(next_set);
                ahb_cycle(ahb_make(1'b1, ADDR_CONTROL, CFG_APPLY), unused);
                models_request_config(calibration_of(next_set));
                polls = 0;
                forever begin
                    ahb_cycle(ahb_make(1'b0, ADDR_STATUS, 32'h0), status);
                    if (polls > 0 && status[CFG_PENDING] === 1'b0)
                        break;
                    polls++;
                    if (polls > 500) begin
                        error("configuration transfer never finished");
                        break;
                    end
                end
                ahb_cycle(ahb_idle(), unused);
                $display("INFO fabric reset right after a finished transfer, %0d fabric cycles after CFG_APPLY", polls + 1);
                reset_pulse(1'b0, 1'b1, none, 0);
                wait_core_ready();

                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                pixels = pixels[0:4 * 64 - 1];
                push_frame(pose, pixels);
                wait_quiet();
                write_registers(first_set);
            end

            // core reset while a transfer waits, with a register written after CFG_APPLY
            begin
                register_set_t later_set;
                beat_t         none[$];
                pose_t         pose;
                int            pixels[$];
                configure(first_set, 1'b1);

                // A frame left without its last pixel keeps the transfer waiting for the
                // boundary, so the reset meets it in flight whatever the clock phases.
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                pixels = pixels[0:4 * 64 - 1];
                push_header(pose);
                push_pixels(pixels, 1'b0);
                wait_input_drained();

                write_registers(second_set);
                ahb_write(ADDR_CONTROL, CFG_APPLY);
                models_request_config(calibration_of(second_set));
                later_set = second_set;
                later_set[0] = 32'h0002_A000;
                ahb_write(ADDR_CALIB, later_set[0]);
                repeat (40) @(negedge fabric_clk);
                read_status(status);
                check(status[CFG_PENDING] === 1'b1,
                      $sformatf("CFG_PENDING clear while the frame is still open, STATUS %08h", status));
                transfer_new = calibration_of(second_set);
                transfer_in_flight = 1'b1;
                $display("INFO core reset with a transfer waiting and FOCAL_BASELINE written after CFG_APPLY");
                reset_pulse(1'b1, 1'b0, none, 3);
                wait_core_ready();

                // the core holds the set of CFG_APPLY, and no second transfer follows
                repeat (50) begin
                    read_status(status);
                    check(status[CFG_PENDING] === 1'b0,
                          $sformatf("a second transfer after the core reset, STATUS %08h", status));
                end
                read_expect(ADDR_CALIB, later_set[0], "FOCAL_BASELINE after the core reset");
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                pixels = pixels[0:4 * 64 - 1];
                push_frame(pose, pixels);
                wait_quiet();

                // the next CFG_APPLY brings the later value
                ahb_write(ADDR_CONTROL, CFG_APPLY);
                models_request_config(calibration_of(later_set));
                wait_status(32'h2, 32'h0, 20000, "configuration transfer");
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.0, 32.0, vehicle_row_base, pose, pixels);
                pixels = pixels[0:4 * 64 - 1];
                push_frame(pose, pixels);
                wait_quiet();
            end

            configure(first_set, 1'b1);
            next_road_frame();
            wait_quiet();
        endtask

        // 64 points into one cell, then the weight held near its maximum.
        task test_same_cell();
            longint cycles_before;
            longint pixels_before;
            pose_t  pose;
            int     pixels[$];
            start_road(800.0);
            next_road_frame();
            wait_quiet();

            for (int run = 0; run < 3; run++) begin
                pose = fixed_pose(30 + run, 24 + run * 16 - (run == 2 ? 16 : 0), 5 + run, 9 - run, 300 + 100 * run, vehicle_row_base);
                pose.rotation[2][0] = 3000;
                pose.rotation[2][2] = 2000;
                pixels.delete();
                for (int i = 0; i < 64; i++)
                    pixels.push_back(scene_range(200, 4000));
                cycles_before = window_cycles;
                pixels_before = window_pixels;
                push_frame(pose, pixels);
                wait_input_drained();
                $display("INFO same_cell run %0d: 64 points in %0d cycles (%0.3f points per cycle)", run,
                         window_cycles - cycles_before,
                         real'(window_pixels - pixels_before) / real'(window_cycles - cycles_before));
                check(window_cycles - cycles_before <= 91,
                      $sformatf("64 points into one cell took %0d cycles, below 0.7 points per cycle", window_cycles - cycles_before));
                wait_quiet();
            end

            // the halving rule, applied per update
            for (int run = 0; run < 4; run++) begin
                pose = fixed_pose(40, run < 2 ? 24 : 40, run == 3 ? 8 : 0, run == 3 ? 8 : 0, -2000 + 1000 * run, vehicle_row_base);
                pose.rotation[2][0] = 6000;
                pose.rotation[2][1] = -4000;
                pose.rotation[2][2] = 16000;
                pixels.delete();
                for (int i = 0; i < 1100; i++)
                    pixels.push_back(scene_range(1100, 9000));
                cycles_before = window_cycles;
                pixels_before = window_pixels;
                push_frame(pose, pixels);
                wait_input_drained();
                $display("INFO same_cell heavy run %0d: %0d points in %0d cycles", run,
                         window_pixels - pixels_before, window_cycles - cycles_before);
                wait_quiet();
            end
            check(models[0].halvings > 0, "the heavy runs never reached the weight limit");

            // bank timing
            begin
                register_set_t registers;
                calibration_t  calibration;
                longint        base;
                longint        cycles[4];
                pose_t         pose;
                pose_t         shifted;
                int            rows[$];
                int            pixels[$];

                // a large focal-baseline product gives fine depth steps, so every row is reachable
                registers = scene_registers;
                registers[0] = 32'h00FF_FFFF;
                configure(registers, 1'b1);
                calibration = calibration_of(registers);
                base = (vehicle_row_base + 127) & ~64'd127;
                empty_frame(base);
                wait_quiet();

                pose = '{default: 0};
                pose.row_base       = base & 16'hFFFF;
                pose.rotation[0][2] = 16384;
                pose.rotation[2][2] = 2000;
                pose.translation[0] = -32 * 256;
                pose.translation[1] = 40 * 256 + 8 * 16 + 3;
                pose.translation[2] = -1000;

                // Rows 16m+1 and 16m+5 alternate, after a short run into row 60. Moving every
                // point 4 rows up and 4 columns left adds 2 to tr and takes 2 from tc in every
                // tile, so each operation keeps its bank and both frames must take exactly as
                // many cycles. A bank that ignored tr[1] would put all of one frame into one bank.
                rows.delete();
                repeat (32)
                    rows.push_back(60);
                for (int n = 0; n < 256; n++)
                    rows.push_back(16 * ((n / 2) % 8) + 1 + 4 * (n % 2));
                pixels = row_disparities(calibration, pose, rows);
                shifted = pose;
                shifted.translation[0] = pose.translation[0] + 4 * 256;
                shifted.translation[1] = pose.translation[1] - 4 * 256;
                timed_frame(pose, pixels, cycles[0]);
                timed_frame(shifted, pixels, cycles[1]);
                check(cycles[1] == cycles[0],
                      $sformatf("%0d points took %0d cycles, and the same points moved to other cells of the same banks %0d",
                                pixels.size(), cycles[0], cycles[1]));

                // A backlog of eight cells in one bank, then either 192 points into one cell,
                // which read nothing after the first, or 192 points walking across all eight
                // banks. Neither can meet a bank write, so both drain the backlog alike.
                pose.translation[1] = 24 * 256 + 8 * 16 + 3;
                rows.delete();
                repeat (32)
                    rows.push_back(60);
                for (int n = 0; n < 64; n++)
                    rows.push_back(16 * (n % 8) + 1);
                repeat (192)
                    rows.push_back(60);
                pixels = row_disparities(calibration, pose, rows);
                timed_frame(pose, pixels, cycles[2]);
                for (int n = 0; n < 192; n++)
                    rows[96 + n] = 2 * ((n % 56) + 1) + 1;
                pixels = row_disparities(calibration, pose, rows);
                timed_frame(pose, pixels, cycles[3]);
                check(cycles[2] == cycles[3],
                      $sformatf("a run into one cell behind a backlog took %0d cycles, a run across the banks %0d",
                                cycles[2], cycles[3]));

                // Three points whose even-row corners share one bank, then one at an odd row
                // with fx = 0, whose even-row corner has no weight. That corner lies in the
                // same bank in the first frame and 4 banks on in the second. It touches no
                // bank, so both frames must take exactly as many cycles. The shared bank holds
                // the tiles below the input rate, so the weightless corners always meet a backlog.
                rows.delete();
                repeat (32)
                    rows.push_back(60);
                for (int n = 0; n < 24; n++)
                    rows.push_back(16 * (n % 8) + 4);
                for (int n = 0; n < 264; n++)
                    rows.push_back(n % 4 == 3 ? -(16 * ((n / 4) % 8) + 3) : 16 * ((3 * (n / 4) + n % 4) % 8) + 4);
                pixels = row_disparities(calibration, pose, rows);
                timed_frame(pose, pixels, cycles[0]);
                foreach (rows[i])
                    if (rows[i] < 0)
                        rows[i] = rows[i] - 8;
                pixels = row_disparities(calibration, pose, rows);
                timed_frame(pose, pixels, cycles[1]);
                check(cycles[0] == cycles[1],
                      $sformatf("points with a weightless corner took %0d cycles, and with that corner in another bank %0d",
                                cycles[0], cycles[1]));

                // Forwarding latency. The readout's first READ, of window row 0 on track 0,
                // follows the frame's END into the tiles. A frame of one point into that
                // very cell and then g dropped pixels, g from 0 to 7; 96 dropped pixels in
                // front let the row refresh that each frame start sends to the tiles finish
                // first. While the point is between issue and write, the READ takes its result
                // through the forward path and reads no bank, so it never waits for the
                // point's bank write, and once the point is written there is no write left to
                // wait for. The readout's time does not depend on the cells' contents, so the
                // profile must start as many cycles after the frame's last pixel beat
                // whatever g is. The READ goes to tile {row[0], col[0]}, so the row base's
                // parity, set by a scroll of 128 or 129 rows that also empties the window,
                // and track 0's column take it to each tile in turn.
                begin
                    int     saved_gap;
                    int     saved_ready;
                    int     target[$];
                    longint latency[$];
                    longint clear_base;
                    register_set_t tracks;
                    saved_gap   = disp_gap_percent;
                    saved_ready = prof_ready_percent;
                    disp_gap_percent   = 0;
                    prof_ready_percent = 100;
                    clear_base = base;
                    for (int tile = 0; tile < 4; tile++) begin
                        tracks = registers;
                        tracks[7] = {16'h0, 8'd40, 8'(24 + tile % 2)};
                        configure(tracks, 1'b1);
                        pose.translation[1] = (24 + tile % 2) * 256 + 8 * 16 + 3;
                        latency.delete();
                        clear_base += 128 + ((clear_base ^ (tile / 2)) & 1);
                        empty_frame(clear_base);
                        wait_quiet();
                        pose.row_base = clear_base & 16'hFFFF;
                        target = row_disparities(calibration, pose, '{0});
                        for (int gap = 0; gap <= 7; gap++) begin
                            pixels.delete();
                            repeat (96)
                                pixels.push_back(0);
                            pixels.push_back(target[0]);
                            repeat (gap)
                                pixels.push_back(0);
                            push_frame(pose, pixels);
                            wait_quiet();
                            latency.push_back(profile_start_cycle - last_pixel_cycle);
                            $display("INFO first READ to tile %0d, its cell's point %0d pixels before the last: profile %0d cycles after the last pixel",
                                     tile, gap, latency[gap]);
                            check(latency[gap] == latency[0],
                                  $sformatf("first READ to tile %0d, its cell's point %0d pixels before the last: profile %0d cycles after the last pixel, %0d with the point last",
                                            tile, gap, latency[gap], latency[0]));
                        end
                    end
                    disp_gap_percent   = saved_gap;
                    prof_ready_percent = saved_ready;
                end
                configure(scene_registers, 1'b1);
            end

            next_road_frame();
            wait_quiet();
            test_refresh_neighbour();
        endtask

        // One disparity for each listed window row, with both footprint rows weighted. A row
        // given as a negative number -r asks for row r with fx = 0, which leaves the tiles of
        // the other row parity no weight.
        function int_queue_t row_disparities(calibration_t calibration, pose_t pose, int rows[$]);
            int_queue_t pixels;
            int         known[int];
            foreach (rows[i]) begin
                int d;
                if (!known.exists(rows[i]))
                    known[rows[i]] = (rows[i] < 0) ? disparity_for_row(calibration, pose, -rows[i], 1'b0, 0)
                                                   : disparity_for_row(calibration, pose, rows[i], 1'b1);
                d = known[rows[i]];
                if (d < 0)
                    error($sformatf("no disparity reaches row %0d%s", rows[i] < 0 ? -rows[i] : rows[i],
                                    rows[i] < 0 ? " at fx = 0" : ""));
                else
                    pixels.push_back(d);
            end
            return pixels;
        endfunction

        // Cycles from a frame's first pixel beat to its last at the disparity port.
        task timed_frame(pose_t pose, int pixels[$], output longint cycles);
            longint cycles_before;
            cycles_before = window_cycles;
            push_frame(pose, pixels);
            wait_input_drained();
            cycles = window_cycles - cycles_before;
            $display("INFO %0d points in %0d cycles", pixels.size(), cycles);
            wait_quiet();
        endtask

        // OPERATIONS BEHIND A REFRESH
        // Every frame's START refreshes the ring row after the previous frame's, and in
        // each tile the REFRESH of columns 62 and 63 is the last one it sends. Each case
        // puts its cells in that row's column 62 or 63 at window row 0, so that the
        // operation right behind their REFRESH is a READ (no point in the frame, so the
        // readout's first READ) or the frame's first point. A REFRESH leaves a live cell
        // untouched, so neither may see the cell decayed with h = 0.
        task test_refresh_neighbour();
            register_set_t registers;
            int            first[$];
            int            last[$];
            int            saved_gap;
            int            saved_ready;
            int            height;
            saved_gap   = disp_gap_percent;
            saved_ready = prof_ready_percent;
            disp_gap_percent   = 0;
            prof_ready_percent = 100;

            // w_range 1, so fx = 15, fy = 0 give w = 1 in the point's own cell
            registers = REG_RESET;
            registers[4] = 32'd0;
            registers[5] = 32'd0;
            registers[6] = 32'h00FF_FFFF;
            registers[7] = {16'h0, 8'd63, 8'd62};
            configure(registers, 1'b1);

            // READ behind the REFRESH: three updates at 6555 in column 62, read 13 frames later
            first.delete();
            repeat (3)
                first.push_back(scene_range(16, 2000));
            last.delete();
            refresh_case(13, 18176, 62, 15, 0, 6555, first, last);
            height = track_height(0, 0);
            check(height == 6555, $sformatf("a READ behind its cell's REFRESH (d = 13) reads %0d, want 6555", height));

            // POINT behind the REFRESH: a fourth update at -8273 in column 63, 5 frames later
            first.delete();
            repeat (3)
                first.push_back(scene_range(16, 2000));
            last = '{scene_range(16, 2000)};
            refresh_case(5, 33920, 63, 15, 0, -8273, first, last);
            height = track_height(0, 1);
            check(height == -8273, $sformatf("a POINT behind its cell's REFRESH (d = 5) reads %0d, want -8273", height));

            // Heavy cells at the height clamp: w_range 255, fx = 0 and fy = 1 give w = 3825
            // in column 62 and 255 in 63. Every update is at 32767, so both must read 32767.
            // The two cases above take an even number of frames and age their cells by an
            // odd one, so this even distance puts the heavy cells in a ring row of the other
            // parity, and the three cases reach all four tiles.
            registers[4] = 32'd4095;
            configure(registers, 1'b1);
            first.delete();
            repeat (30)
                first.push_back(scene_range(1024, 9000));
            last.delete();
            repeat (12)
                last.push_back(scene_range(1024, 9000));
            refresh_case(4, 49152, 62, 0, 1, 32767, first, last);
            for (int track = 0; track < 2; track++) begin
                height = track_height(0, track);
                check(height == 32767, $sformatf("heavy points behind their cell's REFRESH (d = 4) read %0d on track %0d, want 32767",
                                                 height, track));
            end

            disp_gap_percent   = saved_gap;
            prof_ready_percent = saved_ready;
        endtask

        // Points at window row 0 in the frame that refreshes ring row r, whose row base
        // puts window row 0 on ring row r + distance, then empty frames, then the frame
        // that refreshes that row, carrying the pixels in last. The refresh row starts at
        // 0 with the core and moves on by one at every START, as the model's does.
        task refresh_case(int distance, longint block, int col, int fx, int fy, longint h, int first[$], int last[$]);
            pose_t  pose;
            int     row;
            longint base;
            row  = (models[0].refresh_row + distance) & 127;
            base = block + row;
            pose = fixed_pose(0, col, fx, fy, h, base);
            push_frame(pose, first);
            wait_quiet();
            repeat (distance - 1) begin
                empty_frame(base);
                wait_quiet();
            end
            if (last.size() == 0)
                empty_frame(base);
            else
                push_frame(pose, last);
            wait_quiet();
            check(models[0].refresh_row == ((row + 1) & 127),
                  $sformatf("the last frame refreshed ring row %0d, not %0d", (models[0].refresh_row + 127) & 127, row));
        endtask

        // Row clears for signed scroll distances, across the 16-bit wrap of the row base.
        task test_scroll();
            int     steps[$];
            pose_t  pose;
            int     pixels[$];
            longint base;
            steps = '{0, 1, -1, 127, -127, 128, -128, 129, -129, 3, -2};
            use_road_scene();
            make_bumps();
            configure(scene_registers, 1'b1);
            base = 65536 - 60;
            vehicle_x = real'(base) - scene_near + 0.4;
            foreach (steps[i]) begin
                // fill the window, then scroll with an empty frame
                road_frame(vehicle_x, 0.01, 32.0, base, pose, pixels);
                push_frame(pose, pixels);
                base = base + steps[i];
                vehicle_x = vehicle_x + real'(steps[i]);
                empty_frame(base);
                wait_quiet();
            end
        endtask

        // Points on all four edges, with the tracks on columns 0 and 63.
        task test_edges();
            register_set_t registers;
            calibration_t  calibration;
            pose_t         pose;
            int            pixels[$];
            int            rows[$];
            longint        base;
            use_road_scene();
            make_bumps();
            registers = scene_registers;
            // a large focal-baseline product gives fine depth steps, so every row is reachable
            registers[0] = 32'h00FF_FFFF;
            registers[7] = {16'h0, 8'd63, 8'd0};
            configure(registers, 1'b1);
            calibration = calibration_of(registers);
            base = 65536 - 70;

            for (int pass = 0; pass < 4; pass++) begin
                int col;
                int fy;
                col = (pass == 0) ? 63 : (pass == 1) ? 0 : (pass == 2) ? 62 : 1;
                fy  = (pass == 2) ? 15 : 8;
                pose = '{default: 0};
                pose.row_base       = base & 16'hFFFF;
                pose.rotation[0][2] = 16384;
                pose.translation[0] = -4000 + pass * 37;
                pose.translation[1] = col * 256 + fy * 16 + 3;
                pose.translation[2] = 200 + 50 * pass;
                rows = '{0, 1, 2, 64, 125, 126, 127, 127, 0};
                pixels.delete();
                foreach (rows[i]) begin
                    int d;
                    d = disparity_for_row(calibration, pose, rows[i]);
                    if (d < 0)
                        error($sformatf("no disparity reaches row %0d", rows[i]));
                    else
                        for (int n = 0; n < 3; n++)
                            pixels.push_back(d + n * 4 * (i % 2 ? 1 : -1));
                end
                // pixels just beyond the near and far edges are dropped
                pixels.push_back(disparity_for_row(calibration, pose, 0) + 400);
                pixels.push_back(16);
                push_frame(pose, pixels);
                wait_quiet();
            end

            // corner points, and points beyond the side edges
            for (int pass = 0; pass < 4; pass++) begin
                int row;
                int col;
                row = (pass < 2) ? 127 : 0;
                col = (pass % 2) ? 63 : 0;
                pose = fixed_pose(row, col, 9, 11, -300, base);
                pixels = '{900, 1500, 2500, 3100};
                push_frame(pose, pixels);
                pose = fixed_pose(row, col, 9, 11, -300, base);
                pose.translation[1] = (pass % 2) ? 64 * 256 : -1;
                pose.translation[0] = (pass < 2) ? 128 * 256 : -1;
                push_frame(pose, pixels);
                wait_quiet();
            end
            base = base + 5;
            empty_frame(base);
            wait_quiet();

            // One pixel a row, with depth carried exactly into the height, so that every
            // bit of the reciprocal of a large disparity shows.
            pose = '{default: 0};
            pose.row_base       = base & 16'hFFFF;
            pose.rotation[0][2] = 16384;
            pose.rotation[2][2] = -16384;
            pose.translation[1] = 120;
            pose.translation[2] = 30000;
            pixels.delete();
            for (int row = 16; row < 128; row++) begin
                int d;
                d = disparity_for_row(calibration, pose, row, 1'b0, row % 16);
                if (d < 0)
                    d = disparity_for_row(calibration, pose, row);
                if (d >= 16)
                    pixels.push_back(d);
            end
            push_frame(pose, pixels);
            wait_quiet();

            front_end_probes();
        endtask

        // Calibration words with runs of ones, lines of 62 pixels, a pose with varied
        // rotation bits and depth carried into the height, and short headers at full rate.
        task front_end_probes();
            pose_t  pose;
            int     pixels[$];
            longint base;
            use_road_scene();
            make_bumps();
            scene_focal    = 143.7;
            scene_baseline = 3.93;
            scene_width    = 62;
            scene_cx       = 31.0;
            scene_registers[0] = 32'(round_real(scene_focal * scene_baseline * 256.0));
            scene_registers[1] = 32'(round_real(scene_baseline * 4096.0));
            scene_registers[2] = {16'd20, 16'd31};
            scene_registers[3] = 32'd62;
            configure(scene_registers, 1'b1);
            disp_gap_percent = 0;

            // road frames whose rotation entries carry jittered low bits
            vehicle_x = 500.0;
            for (int frame = 0; frame < 2; frame++) begin
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, 0.01, 32.0, vehicle_row_base, pose, pixels);
                for (int k = 0; k < 3; k++)
                    for (int j = 0; j < 3; j++)
                        pose.rotation[k][j] += scene_range(-63, 63);
                push_frame(pose, pixels);
                wait_quiet();
            end

            // depth into both row and height, disparities over the whole 16-bit range
            base = vehicle_row_base;
            pose = '{default: 0};
            pose.row_base       = base & 16'hFFFF;
            pose.rotation[0][2] = 16384 + 32;
            pose.rotation[2][0] = -2020;
            pose.rotation[2][1] = 1316;
            pose.rotation[2][2] = -16384;
            pose.translation[1] = 24 * 256 + 120;
            pose.translation[2] = 12000;
            pixels.delete();
            for (int k = 0; k < 496; k++)
                pixels.push_back(int'(round_real(16.0 * $pow(4095.9, real'(k) / 495.0))));
            push_frame(pose, pixels);
            wait_quiet();

            // a four-beat header followed at once by pixels
            vehicle_x += 1.3;
            road_frame(vehicle_x, -0.01, 32.0, vehicle_row_base, pose, pixels);
            push_header(pose, 4);
            push_pixels(pixels);
            wait_quiet();

            // frames of four-beat headers and one or two pixels, back to back
            for (int frame = 0; frame < 6; frame++) begin
                pose = fixed_pose(44 + frame, 24, 6, 8, 100 * frame - 240, base);
                push_header(pose, 4);
                push_pixels(frame % 2 ? '{500} : '{600, 800});
            end
            wait_quiet();

            // a five-beat header ended by a frame of one pixel
            // With the pipeline empty and no request waiting, a whole header and a
            // short frame are taken at one beat a cycle.
            pose = fixed_pose(40, 24, 5, 7, 321, base);
            stall_free = 1'b1;
            push_header(pose, 8);
            push_pixels('{400, 500, 600});
            wait_input_drained();
            stall_free = 1'b0;
            wait_quiet();

            // the other header lengths that the receiver tells apart, each to an idle
            // port, where only the short header's low cycle may come
            begin
                int idle_beats[4];
                idle_beats[0] = 1;
                idle_beats[1] = 4;
                idle_beats[2] = 7;
                idle_beats[3] = 10;
                foreach (idle_beats[k]) begin
                    stall_free = 1'b1;
                    push_header(pose, idle_beats[k]);
                    push_pixels('{450, 550, 650, 750});
                    wait_input_drained();
                    stall_free = 1'b0;
                    wait_quiet();
                end
            end
            pose.rotation[2][2] = 8192;
            push_header(pose, 5);
            push_pixels('{700});
            wait_quiet();

            // A transfer written in mid-frame holds the port after the frame's last
            // pixel, while the two beats of a short header behind it are already in
            // the beat queue and the first pixel waits on the pins.
            begin
                register_set_t registers;
                pose_t         next_pose;
                int            next_pixels[$];
                vehicle_x += 1.3;
                road_frame(vehicle_x, 0.01, 32.0, vehicle_row_base, pose, pixels);
                vehicle_x += 1.3;
                road_frame(vehicle_x, -0.01, 31.0, vehicle_row_base, next_pose, next_pixels);
                next_pose.rotation[0][2] += 1500;
                next_pose.rotation[1][0] -= 900;
                push_frame(pose, pixels);
                push_header(next_pose, 2);
                push_pixels(next_pixels);
                wait (frame_pixels_accepted > 200);
                registers = scene_registers;
                registers[4] = 32'h0000_0600;
                configure(registers, 1'b0);
                wait_quiet();
                configure(scene_registers, 1'b1);
            end

            booth_probes(base);

            // A four-beat header and two pixels as the last frame. The second pixel
            // reaches the queue while the first ends the header, and only its tlast
            // closes the frame, since no header follows.
            pose = fixed_pose(46, 24, 6, 8, -150, base);
            push_header(pose, 4);
            push_pixels('{600, 800});
            wait_quiet();
        endtask

        // Booth digits of 011 in BASELINE bits 13 to 11 and of 100 and 011 in bits 5 to 3
        // of every rotation entry, then depths near 2^24 carried into the height to the
        // unit, where bit 3 of the refined reciprocal changes Z by one.
        task booth_probes(longint base);
            register_set_t registers;
            calibration_t  calibration;
            pose_t         pose;
            int            pixels[$];
            int            depth_disparities[$];

            scene_baseline = 6581.0 / 4096.0;
            scene_registers[0] = 32'(round_real(scene_focal * scene_baseline * 256.0));
            scene_registers[1] = 32'd6581;
            configure(scene_registers, 1'b1);
            for (int frame = 0; frame < 2; frame++) begin
                vehicle_x += 1.3;
                vehicle_row_base = longint'($floor(vehicle_x + scene_near));
                road_frame(vehicle_x, frame ? 0.012 : -0.012, 32.0, vehicle_row_base, pose, pixels);
                for (int k = 0; k < 3; k++)
                    for (int j = 0; j < 3; j++)
                        pose.rotation[k][j] = (pose.rotation[k][j] & ~longint'(56)) | (frame ? 24 : 32);
                push_frame(pose, pixels);
                wait_quiet();
            end

            registers = scene_registers;
            registers[0] = 32'h00FF_FFFF;
            registers[5] = 32'h0000_0010;
            configure(registers, 1'b1);
            calibration = calibration_of(registers);
            // a scroll of more than 128 rows empties the window, so each cell holds one point
            base = vehicle_row_base + 200;
            depth_disparities = '{17, 18, 19, 21, 24};
            foreach (depth_disparities[i]) begin
                int     s;
                longint inverse;
                longint z;
                inverse = reciprocal(depth_disparities[i], s);
                z = clamp((calibration.focal_baseline * inverse) >>> (38 - s), 0, (64'sd1 << 24) - 1);
                pose = fixed_pose(20 + 12 * i, calibration.track[i % 2], 8, 8, z + 100, base);
                pose.rotation[2][2] = -16384;
                pixels = '{depth_disparities[i], depth_disparities[i]};
                push_frame(pose, pixels);
                wait_quiet();
            end
            configure(scene_registers, 1'b1);
        endtask

        // A cell left unobserved across its refresh, and a cell decayed to zero weight.
        task test_aging();
            pose_t pose;
            int    pixels[$];
            start_road(900.0);
            next_road_frame();
            wait_quiet();

            // light cell: w = 3 at height 400 (w_range 1, a = 16, b = 3)
            pose = fixed_pose(5, 24, 0, 13, 400, vehicle_row_base);
            pixels = '{100};
            push_frame(pose, pixels);
            wait_quiet();

            for (int frame = 0; frame < 42; frame++) begin
                if (frame == 23) begin
                    // 24 frames on, the light cell reads empty; w = 2 at 400 must read 400
                    pose = fixed_pose(5, 24, 0, 14, 400, vehicle_row_base);
                    pixels = '{100};
                    push_frame(pose, pixels);
                end else if (frame == 10) begin
                    // a second light cell, whose scaled weight reaches zero within 9 frames
                    pose = fixed_pose(7, 40, 0, 15, -900, vehicle_row_base);
                    pixels = '{100};
                    push_frame(pose, pixels);
                end else if (frame == 20) begin
                    pose = fixed_pose(7, 40, 0, 15, 500, vehicle_row_base);
                    pixels = '{100};
                    push_frame(pose, pixels);
                end else begin
                    empty_frame(vehicle_row_base);
                end
                wait_quiet();
            end
            test_cell_mean();
        endtask

        // CELL ARITHMETIC
        // Profile heights against the exact weighted mean of a cell's updates, decayed by
        // k[d] / 256 without rounding. Every pixel of a frame lands on the pose's
        // translation, so each frame updates one point.
        function int track0_height(int row);
            return int'($signed(profile_rows[row][31:16]));
        endfunction

        function int track_height(int row, int track);
            return int'($signed(profile_rows[row][32 * track + 16 +: 16]));
        endfunction

        task test_cell_mean();
            register_set_t registers;
            pose_t         pose;
            int            pixels[$];
            int            height;
            real           weights[$];
            real           heights[$];
            real           total;
            real           total_weight;
            real           low;
            real           high;
            real           low_weight;
            real           high_weight;

            // WEIGHT_GAIN 0 gives w_range 1, and fx = 15, fy = 0 give w = 1 in the
            // point's own row: one light update a frame at a decay distance of 1.
            registers = REG_RESET;
            registers[4] = 32'd0;
            registers[7] = {16'h0, 8'd40, 8'd24};
            configure(registers, 1'b1);
            for (int frame = 0; frame < 20; frame++) begin
                pose = fixed_pose(10, 24, 15, 0, 10000, 0);
                pixels = '{100};
                push_frame(pose, pixels);
                wait_quiet();
                height = track0_height(10);
                check(height == 10000, $sformatf("one light update a frame at 10000: frame %0d reads %0d", frame, height));
            end

            // The same cell rate with heights that alternate. With each update's weight
            // off by at most one half, which the rounding of the decayed W allows, the
            // mean lies between the two extremes below, less one for the truncation.
            weights.delete();
            heights.delete();
            for (int frame = 0; frame < 24; frame++) begin
                pose = fixed_pose(40, 24, 15, 0, (frame % 3 == 0) ? 10600 : 10000, 0);
                pixels = '{100};
                push_frame(pose, pixels);
                wait_quiet();
                foreach (weights[i])
                    weights[i] = weights[i] * 235.0 / 256.0;
                weights.push_back(1.0);
                heights.push_back(real'(pose.translation[2]));
                total = 0.0;
                total_weight = 0.0;
                low = 0.0;
                high = 0.0;
                low_weight = 0.0;
                high_weight = 0.0;
                foreach (weights[i]) begin
                    real slack;
                    slack = (i == 0) ? 0.0 : 0.5 * weights[i];
                    total = total + weights[i] * heights[i];
                    total_weight = total_weight + weights[i];
                    low = low + (heights[i] > 10300.0 ? weights[i] - slack : weights[i] + slack) * heights[i];
                    low_weight = low_weight + (heights[i] > 10300.0 ? weights[i] - slack : weights[i] + slack);
                    high = high + (heights[i] > 10300.0 ? weights[i] + slack : weights[i] - slack) * heights[i];
                    high_weight = high_weight + (heights[i] > 10300.0 ? weights[i] + slack : weights[i] - slack);
                end
                height = track0_height(40);
                check(real'(height) >= low / low_weight - 1.0 && real'(height) <= high / high_weight + 1.0,
                      $sformatf("alternating heights: frame %0d reads %0d, exact mean %0.2f, bounds %0.2f to %0.2f",
                                frame, height, total / total_weight, low / low_weight, high / high_weight));
            end

            // A single update keeps its height as it ages, until W * k[d] rounds to zero.
            pose = fixed_pose(60, 24, 15, 0, 10000, 0);
            pixels = '{100};
            push_frame(pose, pixels);
            wait_quiet();
            for (int distance = 1; distance <= 9; distance++) begin
                empty_frame(0);
                wait_quiet();
                height = track0_height(60);
                if (distance <= 8)
                    check(height == 10000, $sformatf("a single update read at distance %0d gives %0d", distance, height));
                else
                    check(profile_rows[60][31:0] == 32'h8000_FFFF, "a single update read at distance 9 is not empty");
            end

            // Height extremes with W near its maximum, through halving and decay. Fifteen
            // light updates (w = 1), then 514 heavy ones (w_range 255, fx = 8, w = 2040)
            // and one of w = 8, which leave W at 2^20 - 2, then more heavy frames that
            // halve and frames without updates that decay.
            registers[4] = 32'd4095;
            registers[5] = 32'd0;
            registers[6] = 32'h00FF_FFFF;
            registers[7] = {16'h0, 8'd40, 8'd20};
            configure(registers, 1'b1);
            for (int side = 0; side < 2; side++) begin
                int row;
                int want;
                row = side == 0 ? 80 : 90;
                want = side == 0 ? -32767 : 32767;
                for (int frame = 0; frame < 27; frame++) begin
                    pixels.delete();
                    if (frame < 15) begin
                        pose = fixed_pose(row, 20, 15, 0, side == 0 ? -40000 : 40000, 0);
                        pixels.push_back(16 + frame);
                    end else if (frame < 22 && frame != 18 && frame != 19) begin
                        pose = fixed_pose(row, 20, 8, 0, side == 0 ? -40000 : 40000, 0);
                        repeat (frame == 15 ? 514 : 300)
                            pixels.push_back(1024 + scene_range(0, 3000));
                        pixels.push_back(16 + frame);
                    end else begin
                        pose = '{default: 0};
                        pixels.push_back(0);
                    end
                    push_frame(pose, pixels);
                    wait_quiet();
                    height = track0_height(row);
                    check(height == want, $sformatf("every update at %0d: frame %0d reads %0d", want, frame, height));
                end
            end
            check(models[0].halvings > 0, "the heavy frames never halved a cell");

            // The same extremes with the halving on an operand that is not the last
            // result: each point lands in the row of its disparity, and the pixels
            // alternate between rows 100 and 101, so that in each tile a cell's
            // operand is the result of the update two before it. Side 0 is on
            // track 0's column, side 1 on track 1's.
            begin
                calibration_t calibration;
                int           shift;
                longint       inverse;
                longint       depth;
                int           far_pixel;
                calibration = calibration_of(registers);
                for (int side = 0; side < 2; side++) begin
                    int want;
                    want = side == 0 ? -32767 : 32767;
                    pose = '{default: 0};
                    pose.rotation[0][2] = 16384;
                    pose.translation[1] = (side == 0 ? 20 : 40) * 256;
                    pose.translation[2] = side == 0 ? -40000 : 40000;
                    inverse = reciprocal(1100, shift);
                    depth = (calibration.focal_baseline * inverse) >>> (38 - shift);
                    pose.translation[0] = 100 * 256 + 128 - depth;
                    far_pixel = disparity_for_row(calibration, pose, 101, 1'b1);
                    check(far_pixel >= 512, $sformatf("no heavy disparity reaches row 101 (%0d)", far_pixel));
                    pixels.delete();
                    for (int i = 0; i < 1400; i++)
                        pixels.push_back(i % 2 == 0 ? 1100 : far_pixel);
                    push_frame(pose, pixels);
                    wait_quiet();
                    for (int row = 100; row <= 102; row++) begin
                        height = side == 0 ? track0_height(row) : int'($signed(profile_rows[row][63:48]));
                        check(height == want, $sformatf("interleaved updates at %0d: row %0d reads %0d", want, row, height));
                    end
                end
            end
        endtask

        // Refresh over 270 frames, longer than the sign-off runs may take. Heavy cells on
        // both tracks in rows of different refresh phases, then empty frames. A cell's
        // age difference wraps at 256, so without the REFRESH that empties a cell 32 or
        // more frames old, every such cell would read again, barely decayed, from 256
        // frames after its update on.
        task test_refresh();
            pose_t        pose;
            int           pixels[$];
            calibration_t calibration;
            longint       entries_before;
            start_road(900.0);
            next_road_frame();
            wait_quiet();
            calibration = calibration_of(scene_registers);
            for (int i = 0; i < 6; i++) begin
                pose = fixed_pose(7 + 21 * i, calibration.track[i % 2], 8, 8, 300 * i - 700, vehicle_row_base);
                pixels.delete();
                for (int n = 0; n < 40; n++)
                    pixels.push_back(scene_range(1000, 2000));
                push_frame(pose, pixels);
                wait_quiet();
            end
            entries_before = nonempty_entries;
            for (int frame = 0; frame < 270; frame++) begin
                empty_frame(vehicle_row_base);
                wait_quiet();
            end
            $display("INFO refresh: %0d frames, %0d non-empty track entries before the empty frames, %0d after",
                     models.size() > 0 ? models[0].frames_ended : 0, entries_before, nonempty_entries - entries_before);
        endtask

        // Stream rules, registers, back-pressure and configuration changes.
        task test_stream();
            logic [31:0]   value;
            pose_t         pose;
            pose_t         previous;
            int            pixels[$];
            register_set_t corner;
            logic [11:0]   unmapped[6];

            // registers
            unmapped = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'hFFC};
            read_expect(ADDR_ID, ID_VALUE, "ID");
            read_expect(ADDR_CONTROL, 32'h0, "CONTROL");
            read_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
            read_expect(ADDR_FAIL0, 32'h0, "MBIST_FAIL0");
            read_expect(ADDR_FAIL1, 32'h0, "MBIST_FAIL1");
            read_expect(ADDR_CYCLES, 32'h0, "MBIST_CYCLES");
            for (int i = 0; i < 8; i++)
                read_expect(ADDR_CALIB + 12'(4 * i), REG_RESET[i], "calibration register reset value");
            foreach (REG_MASK[i]) begin
                ahb_write(ADDR_CALIB + 12'(4 * i), 32'hFFFF_FFFF);
                read_expect(ADDR_CALIB + 12'(4 * i), REG_MASK[i], "calibration register width");
            end
            write_registers(REG_RESET);
            ahb_write(ADDR_ID, 32'h0);
            read_expect(ADDR_ID, ID_VALUE, "ID after a write");
            ahb_write(ADDR_STATUS, 32'hFF);
            ahb_write(ADDR_FAIL0, 32'hFFFF_FFFF);
            read_expect(ADDR_FAIL0, 32'h0, "MBIST_FAIL0 after a write");
            read_expect(ADDR_STATUS, 32'h1, "STATUS after writes");
            foreach (unmapped[i]) begin
                ahb_write(unmapped[i], 32'hA5A5_5A5A);
                read_expect(unmapped[i], 32'h0, "unmapped address");
            end
            // a byte access at an unaligned address is a word access
            ahb_write(ADDR_WIDTH + 12'h2, 32'h1234_5678, 3'b000);
            read_expect(ADDR_WIDTH, 32'h678, "IMAGE_WIDTH after a byte write");
            read_expect(ADDR_WIDTH + 12'h1, 32'h678, "IMAGE_WIDTH through an unaligned address");
            // a read straight after a write sees the new value
            begin
                logic [31:0] unused;
                ahb_cycle(ahb_make(1'b1, ADDR_REF_VAR, 32'h0012_3456), unused);
                ahb_cycle(ahb_make(1'b0, ADDR_REF_VAR, 32'h0), unused);
                ahb_cycle(ahb_idle(), value);
                check(value === 32'h0012_3456, $sformatf("read after write gives %08h", value));
            end
            write_registers(REG_RESET);

            // pixels before the first header are taken and dropped
            use_road_scene();
            make_bumps();
            configure(scene_registers, 1'b1);
            pixels.delete();
            for (int i = 0; i < 40; i++)
                pixels.push_back(scene_range(100, 300));
            push_pixels(pixels, 1'b0);
            wait_input_drained();

            // gaps and random back-pressure
            vehicle_x = 1000.0;
            disp_gap_percent = 30;
            prof_ready_percent = 55;
            next_road_frame();
            next_road_frame();
            wait_quiet();
            disp_gap_percent = 5;

            // a ten-beat header; the ninth and tenth are ignored
            vehicle_x += 1.3;
            vehicle_row_base = longint'($floor(vehicle_x + scene_near));
            road_frame(vehicle_x, 0.01, 32.0, vehicle_row_base, previous, pixels);
            push_header(previous, 10);
            push_pixels(pixels);

            // a short header keeps the previous translation
            vehicle_x += 1.3;
            vehicle_row_base = longint'($floor(vehicle_x + scene_near));
            road_frame(vehicle_x, -0.01, 32.0, vehicle_row_base, pose, pixels);
            push_header(pose, 5);
            push_pixels(pixels);

            // a three-beat header ended by a dropped pixel still makes one frame
            vehicle_x += 1.3;
            road_frame(vehicle_x, 0.015, 32.0, vehicle_row_base, pose, pixels);
            pixels[0] = 0;
            push_header(pose, 3);
            push_pixels(pixels);

            // a frame ended by the next header instead of tlast
            next_road_frame();
            void'(disp_queue.pop_back());
            disp_queue.push_back(make_beat(32'h100, 1'b0, 1'b0));
            next_road_frame();
            wait_quiet();
            prof_ready_percent = 100;

            // profile back-pressure held for a whole frame
            next_road_frame();
            wait (frame_pixels_accepted > 2000);
            prof_stall = 1'b1;
            next_road_frame();
            next_road_frame();
            repeat (9000) @(negedge core_clk);
            prof_stall = 1'b0;
            wait_quiet();

            // Point FIFO filled with the point link stopped. The profile stream is held, so
            // the readout of the second of three one-point frames never ends and the third
            // frame's END stays in the dispatch: nothing leaves the point FIFO, and a
            // 400-pixel frame behind them fills it. The room left for the pixels in flight
            // can then only shrink, so once disp_tready has fallen it must stay low until
            // the stream is released, and the frame must stop short of its end.
            begin
                pose_t  fill_pose;
                int     fill_pixels[$];
                longint stable;
                longint seen;
                longint fell_at;
                fill_pose = fixed_pose(40, 30, 8, 8, 500, vehicle_row_base);
                prof_stall = 1'b1;
                for (int f = 0; f < 3; f++) begin
                    fill_pixels = '{scene_range(1000, 2000)};
                    push_frame(fill_pose, fill_pixels);
                end
                fill_pixels.delete();
                for (int i = 0; i < 400; i++)
                    fill_pixels.push_back(scene_range(1000, 2000));
                push_frame(fill_pose, fill_pixels);
                wait (disp_queue.size() <= 400);
                stable = 0;
                seen = beats_accepted;
                fell_at = -1;
                while (stable < 3000) begin
                    @(negedge core_clk);
                    if (beats_accepted != seen) begin
                        seen = beats_accepted;
                        stable = 0;
                    end else
                        stable++;
                    if (fell_at < 0 && disp_tready === 1'b0 && frame_pixels_accepted > 0)
                        fell_at = frame_pixels_accepted;
                    else if (fell_at >= 0 && disp_tready !== 1'b0)
                        error($sformatf("disp_tready rose again with the point link stopped, after %0d pixels of the frame, first low after %0d",
                                        frame_pixels_accepted, fell_at));
                end
                $display("INFO point link stopped: disp_tready fell after %0d pixels of the frame, %0d taken, %0d beats left",
                         fell_at, frame_pixels_accepted, disp_queue.size());
                check(fell_at >= 0 && disp_queue.size() > 0, "a 400-pixel frame went through with the point link stopped");
                prof_stall = 1'b0;
                wait_quiet();
            end

            // configuration change in mid-frame, a write after it, and a second apply
            begin
                register_set_t changed;
                changed = scene_registers;
                changed[0] = 32'h0002_6000;
                changed[2] = {16'd22, 16'd31};
                changed[4] = 32'h0000_0C00;
                changed[5] = 32'h0000_0008;
                changed[6] = 32'h0000_8000;
                changed[7] = {16'h0, 8'd39, 8'd25};
                next_road_frame();
                wait (frame_pixels_accepted > 500);
                configure(changed, 1'b0);
                read_status(value);
                check(value[CFG_PENDING] === 1'b1, $sformatf("CFG_PENDING not set in mid-frame, STATUS %08h", value));
                ahb_write(ADDR_REF_VAR, 32'h0000_4000);
                models_request_config(calibration_of(changed));
                next_road_frame();
                wait_input_drained();
                wait_profiles_drained();

                // MIN_DISPARITY below 16 leaves 16 as the limit
                pose = fixed_pose(30, 25, 4, 6, 250, vehicle_row_base);
                pixels = '{7, 8, 9, 12, 15, 16, 20, 300};
                push_frame(pose, pixels);
                wait_quiet();

                changed[6] = 32'h0000_4000;
                changed[5] = 32'h0000_0050;
                next_road_frame();
                wait (frame_pixels_accepted > 500);
                write_registers(changed);
                ahb_write(ADDR_CONTROL, CFG_APPLY);
                ahb_write(ADDR_REF_VAR, 32'h0003_0000);
                ahb_write(ADDR_CONTROL, CFG_APPLY);
                changed[6] = 32'h0003_0000;
                models_request_config(calibration_of(changed));
                wait_input_drained();
                wait_status(32'h2, 32'h0, 20000, "two configuration transfers");
                repeat (100) @(negedge fabric_clk);
                wait_status(32'h2, 32'h0, 20000, "two configuration transfers");
                pose = fixed_pose(31, 25, 4, 6, -250, vehicle_row_base);
                pixels = '{60, 79, 80, 100, 16, 2000};
                push_frame(pose, pixels);
                next_road_frame();
                wait_quiet();
                scene_registers = changed;
            end

            // arithmetic limits: Z, X, Y, P and height clamps, variance clamp
            corner = '{32'h00FF_FFFF, 32'h0000_FFFF, 32'h0FFF_0FFF, 32'd64, 32'h0000_0FFF,
                       32'h0000_0010, 32'h00FF_FFFF, {16'h0, 8'd40, 8'd20}};
            configure(corner, 1'b1);
            pose = '{default: 0};
            pose.row_base       = 16'h0;
            pose.rotation[0][2] = 16384;
            pose.rotation[2][2] = 16384;
            pose.translation[0] = -(64'sd1 << 24) + 1 + 40 * 256 + 8;
            pose.translation[1] = 20 * 256 + 8;
            pose.translation[2] = (64'sd1 << 31) - 101;
            pixels = '{16, 16, 17, 20, 16, 40};
            push_frame(pose, pixels);
            pose = '{default: 0};
            pose.row_base       = 16'h0;
            pose.rotation[0][1] = -16384;
            pose.rotation[1][0] = -16384;
            pose.translation[0] = -(64'sd1 << 23) + 41 * 256 + 8;
            pose.translation[1] = -(64'sd1 << 23) + 40 * 256 + 8;
            pose.translation[2] = -5000;
            pixels = '{16, 16, 20, 40, 160, 600};
            push_frame(pose, pixels);
            pose = fixed_pose(42, 20, 0, 0, 0, 0);
            pose.rotation[2][2] = -16384;
            pose.translation[2] = -(64'sd1 << 31) + 100;
            pixels = '{16, 16, 16};
            push_frame(pose, pixels);
            wait_quiet();

            configure(scene_registers, 1'b1);
            next_road_frame();
            wait_quiet();
        endtask

    endclass

    bench_sequences sequences;

    // MAIN
    initial begin
        error_count = 0;
        core_cycle = 0;
        fabric_cycle = 0;
        clocks_enabled = 1'b0;
        core_reset_pin = 1'b0;
        fabric_reset_pin = 1'b0;
        present_request = 1'b0;
        ahb_bus_op = '0;
        ahb_bus_op.size = 3'b010;
        ahb_bus_wdata = 32'h0;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        disp_tvalid = 1'b0;
        disp_tdata = 32'h0;
        disp_tuser = 1'b0;
        disp_tlast = 1'b0;
        prof_tready = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'h0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = 32'h0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        disp_enable = 1'b0;
        disp_gap_percent = 0;
        disp_taken = 1'b0;
        beats_accepted = 0;
        pixels_accepted = 0;
        frame_pixels_accepted = 0;
        window_open = 1'b0;
        window_cycles = 0;
        window_pixels = 0;
        stall_free = 1'b0;
        prof_ready_percent = 100;
        prof_stall = 1'b0;
        prof_paused = 1'b1;
        prof_waiting = 1'b0;
        prof_held_data = 64'h0;
        prof_held_last = 1'b0;
        prof_beat_index = 0;
        profiles_received = 0;
        beats_received = 0;
        nonempty_entries = 0;
        quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
        quiet_until = 0;
        fabric_checks = 1'b0;
        core_in_reset = 1'b1;
        transfer_in_flight = 1'b0;
        transfer_old = '{default: 0};
        transfer_new = '{default: 0};
        last_fabric_toggle = 0.0;
        ahb_address_op = '0;

        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        core_period_ns = 0.943;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        scene_state  = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
        timing_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 20);
        foreach (test_name[i])
            scene_state = scene_state ^ (longint'(test_name[i]) << (8 * (i % 7)));
        void'(next_random(scene_state));
        timing_state = timing_state ^ scene_state;
        noise_state  = timing_state ^ 64'h5851_F42D_4C95_7F2D;
        begin
            int period_ps;
            int high_ps;
            period_ps = int'($rtoi(core_period_ns * 1000.0 + 0.5));
            high_ps = period_ps / 2;
            core_high_ns = real'(high_ps) / 1000.0;
            core_low_ns = real'(period_ps - high_ps) / 1000.0;
        end
        fabric_start_ns = real'(timing_range(10, 2490)) / 1000.0;
        watchdog_cycles = test_name == "refresh" ? 2_000_000 : 1_000_000;
        $display("INFO test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

        sequences = new;
        clocks_enabled = 1'b1;
        sequences.power_up();
        case (test_name)
            "workload":       sequences.test_workload();
            "mbist":          sequences.test_mbist();
            "random_start":   sequences.test_random_start();
            "reset_core":     sequences.test_reset_core();
            "reset_fabric":   sequences.test_reset_fabric();
            "fabric_reset_at_mbist_end": sequences.test_fabric_reset_at_mbist_end();
            "reset_both":     sequences.test_reset_both();
            "reset_transfer": sequences.test_reset_transfer();
            "same_cell":      sequences.test_same_cell();
            "scroll":         sequences.test_scroll();
            "edges":          sequences.test_edges();
            "aging":          sequences.test_aging();
            "stream":         sequences.test_stream();
            "cell_mean":      sequences.test_cell_mean();
            "refresh":        sequences.test_refresh();
            "refresh_neighbour": sequences.test_refresh_neighbour();
            default:          error($sformatf("unknown test %s", test_name));
        endcase
        sequences.finish_run();
    end

endmodule
