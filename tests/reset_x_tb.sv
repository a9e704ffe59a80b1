`timescale 1ps/1ps

module reset_x_tb;

    localparam int CORE_PERIOD_PS   = 943;
    localparam int FABRIC_PERIOD_PS = 2500;

    // Minimum lengths from the specification's clocks and resets
    localparam int CORE_RESET_CORE_CYCLES     = 16;
    localparam int CORE_RESET_FABRIC_CYCLES   = 4;
    localparam int FABRIC_RESET_FABRIC_CYCLES = 4;
    localparam int FABRIC_RESET_CORE_CYCLES   = 8;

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

    // The only slave on its bus, so its own ready comes back as hready.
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

    // CONTROL OUTPUTS
    // Partition ports exist in the RTL and in netlists that keep the partitions.
    localparam int CORE_SIGNALS = 18;
    wire [CORE_SIGNALS-1:0] core_signals;
    string                  core_names [CORE_SIGNALS];

    assign core_signals[0]  = disp_tready;
    assign core_signals[1]  = prof_tvalid;
    assign core_signals[2]  = prof_tlast;
`ifdef TOP_PORTS_ONLY
    assign core_signals[CORE_SIGNALS-1:3] = '0;
`else
    assign core_signals[3]  = dut.u_front_end.disp_tready;
    assign core_signals[4]  = dut.u_front_end.pt_valid;
    assign core_signals[5]  = dut.u_front_end.cfg_held;
    assign core_signals[6]  = dut.u_front_end.cfg_seed_busy;
    assign core_signals[7]  = dut.u_tile0.upd_credit;
    assign core_signals[8]  = dut.u_tile0.rsp_valid;
    assign core_signals[9]  = dut.u_tile1.upd_credit;
    assign core_signals[10] = dut.u_tile1.rsp_valid;
    assign core_signals[11] = dut.u_tile2.upd_credit;
    assign core_signals[12] = dut.u_tile2.rsp_valid;
    assign core_signals[13] = dut.u_tile3.upd_credit;
    assign core_signals[14] = dut.u_tile3.rsp_valid;
    assign core_signals[15] = ^dut.u_front_end.bist_fail;
    assign core_signals[16] = ^{dut.u_tile0.bist_fail, dut.u_tile1.bist_fail};
    assign core_signals[17] = ^{dut.u_tile2.bist_fail, dut.u_tile3.bist_fail};
`endif

    initial begin
        core_names = '{"disp_tready", "prof_tvalid", "prof_tlast",
                       "u_front_end.disp_tready", "u_front_end.pt_valid", "u_front_end.cfg_held",
                       "u_front_end.cfg_seed_busy", "u_tile0.upd_credit", "u_tile0.rsp_valid",
                       "u_tile1.upd_credit", "u_tile1.rsp_valid", "u_tile2.upd_credit",
                       "u_tile2.rsp_valid", "u_tile3.upd_credit", "u_tile3.rsp_valid",
                       "u_front_end.bist_fail", "u_tile0/1.bist_fail", "u_tile2/3.bist_fail"};
    end

    wire [1:0] fabric_signals = {ahb_hresp, ahb_hreadyout};
    string     fabric_names [2] = '{"ahb_hreadyout", "ahb_hresp"};

    // CLOCKS
    int fabric_phase_ps;
    int fabric_delay_ps;
    int run_cycles;

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_PERIOD_PS / 2) core_clk = 1'b1;
            #(CORE_PERIOD_PS - CORE_PERIOD_PS / 2) core_clk = 1'b0;
        end
    end

    initial begin
        fabric_phase_ps = 0;
        void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
        fabric_clk = 1'b0;
        #(fabric_phase_ps);
        forever #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;
    end

    // RESETS
    // Each pin is held low until both clocks have run its minimum number of edges.
    longint core_edges;
    longint fabric_edges;
    bit     core_released;
    bit     fabric_released;

    always @(posedge core_clk) core_edges <= core_edges + 1;
    always @(posedge fabric_clk) fabric_edges <= fabric_edges + 1;

    initial begin
        core_edges      = 0;
        fabric_edges    = 0;
        core_released   = 1'b0;
        fabric_released = 1'b0;
        fabric_delay_ps = 0;
        void'($value$plusargs("fabric_delay_ps=%d", fabric_delay_ps));

        disp_tvalid = 1'b0;
        disp_tdata  = '0;
        disp_tuser  = 1'b0;
        disp_tlast  = 1'b0;
        prof_tready = 1'b1;
        ahb_hsel    = 1'b0;
        ahb_haddr   = '0;
        ahb_htrans  = 2'b00;
        ahb_hwrite  = 1'b0;
        ahb_hsize   = 3'b010;
        ahb_hwdata  = '0;
        scan_en     = 1'b0;
        scan_mode   = 1'b0;
        scan_in     = '0;
        core_rst_n  = 1'b0;

        // A later fabric reset starts from an unknown fabric domain and ends after the core's.
        fabric_rst_n = fabric_delay_ps > 0 ? 1'bx : 1'b0;
        #(fabric_delay_ps);
        fabric_rst_n = 1'b0;
    end

    initial begin : core_reset
        longint core_start;
        longint fabric_start;
        core_start   = core_edges;
        fabric_start = fabric_edges;
        wait (core_edges - core_start >= CORE_RESET_CORE_CYCLES
              && fabric_edges - fabric_start >= CORE_RESET_FABRIC_CYCLES);
        #(CORE_PERIOD_PS / 4);
        core_rst_n    = 1'b1;
        core_released = 1'b1;
        $display("INFO core_rst_n released at %0t ps", $time);
    end

    initial begin : fabric_reset
        longint core_start;
        longint fabric_start;
        #(fabric_delay_ps);
        core_start   = core_edges;
        fabric_start = fabric_edges;
        wait (fabric_edges - fabric_start >= FABRIC_RESET_FABRIC_CYCLES
              && core_edges - core_start >= FABRIC_RESET_CORE_CYCLES);
        #(FABRIC_PERIOD_PS / 4);
        fabric_rst_n    = 1'b1;
        fabric_released = 1'b1;
        $display("INFO fabric_rst_n released at %0t ps", $time);
    end

    // CHECKS
    // Every control output is sampled mid-cycle from the release of its domain's reset on.
    longint core_samples;
    longint fabric_samples;
    longint unknown_count;
    longint ready_cycle;
    bit     reported [CORE_SIGNALS + 2];

    initial begin
        core_samples   = 0;
        fabric_samples = 0;
        unknown_count  = 0;
        ready_cycle    = -1;
        foreach (reported[index]) reported[index] = 1'b0;
    end

    always @(negedge core_clk) begin
        if (core_released && ready_cycle < 0 && disp_tready === 1'b1) begin
            ready_cycle <= core_samples;
        end
    end

    always @(negedge core_clk) begin
        if (core_released) begin
            core_samples <= core_samples + 1;
            for (int index = 0; index < CORE_SIGNALS; index++) begin
                if ($isunknown(core_signals[index])) begin
                    unknown_count <= unknown_count + 1;
                    if (!reported[index]) begin
                        reported[index] <= 1'b1;
                        $display("UNKNOWN %s is %b at %0t ps, core cycle %0d after release",
                                 core_names[index], core_signals[index], $time, core_samples);
                    end
                end
            end
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_released) begin
            fabric_samples <= fabric_samples + 1;
            for (int index = 0; index < 2; index++) begin
                if ($isunknown(fabric_signals[index])) begin
                    unknown_count <= unknown_count + 1;
                    if (!reported[CORE_SIGNALS + index]) begin
                        reported[CORE_SIGNALS + index] <= 1'b1;
                        $display("UNKNOWN %s is %b at %0t ps, fabric cycle %0d after release",
                                 fabric_names[index], fabric_signals[index], $time, fabric_samples);
                    end
                end
            end
        end
    end

    // RUN
    initial begin
        run_cycles = 3000;
        void'($value$plusargs("cycles=%d", run_cycles));
        wait (core_released && fabric_released);
        repeat (run_cycles) @(posedge core_clk);
        $display("RESULT core_samples %0d fabric_samples %0d unknown %0d ready_cycle %0d",
                 core_samples, fabric_samples, unknown_count, ready_cycle);
        $finish;
    end

endmodule
