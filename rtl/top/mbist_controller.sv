// March C- controller that broadcasts one operation a cycle to every memory collar.
module mbist_controller
    import elevation_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start,
    input  logic                  march,          // 0 runs the zero-fill element alone
    output logic                  finished,       // one-cycle pulse
    output logic                  running,        // March run in progress
    output logic                  result_valid,   // last March run complete
    output logic [MACRO_COUNT-1:0] fail,
    output logic [15:0]           cycles,

    output logic                  bist_en,
    output logic                  bist_valid,
    output logic                  bist_write,
    output logic                  bist_data,
    output logic [7:0]            bist_addr,
    output logic                  bist_clear,

    input  logic [1:0]            fe_fail,
    input  logic [3:0][7:0]       tile_fail,
    input  logic                  snapshot_fail
);

    // Collars need the select settled before the first operation, and the last
    // compare reaches the fail capture well within DRAIN_CYCLES.
    localparam int SETUP_CYCLES = 8;
    localparam int DRAIN_CYCLES = 32;

    localparam logic [7:0] LAST_WORD = 8'(MARCH_WORDS - 1);

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_SETUP,
        BIST_RUN,
        BIST_DRAIN,
        BIST_FINISH
    } bist_state_t;

    bist_state_t state;
    logic        march_mode;
    logic [5:0]  wait_count;
    logic [2:0]  element;
    logic [7:0]  address;
    logic        second;          // write half of a read-write element
    logic        test_enable;     // static mux select

    // OPERATION OF THE CURRENT STEP
    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    logic paired;
    logic descending;
    logic op_write;
    logic op_data;
    logic last_address;
    logic last_step;

    assign paired     = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign op_write   = (element == 3'd0) || second;

    always_comb begin
        case (element)
            3'd1:    op_data = second;
            3'd2:    op_data = !second;
            3'd3:    op_data = second;
            3'd4:    op_data = !second;
            default: op_data = 1'b0;
        endcase
    end

    assign last_address = descending ? (address == 8'h00) : (address == LAST_WORD);
    assign last_step    = last_address && (!paired || second) && (!march_mode || element == 3'd5);

    // SEQUENCE
    logic       op_valid;
    logic       op_write_q;
    logic       op_data_q;
    logic [7:0] op_address_q;
    logic       op_clear;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= BIST_IDLE;
            march_mode   <= 1'b0;
            wait_count   <= '0;
            element      <= '0;
            address      <= '0;
            second       <= 1'b0;
            test_enable  <= 1'b0;
            op_valid     <= 1'b0;
            op_write_q   <= 1'b0;
            op_data_q    <= 1'b0;
            op_address_q <= '0;
            op_clear     <= 1'b0;
            finished     <= 1'b0;
        end else begin
            op_valid <= 1'b0;
            op_clear <= 1'b0;
            finished <= 1'b0;
            case (state)
                BIST_IDLE: begin
                    if (start) begin
                        march_mode  <= march;
                        test_enable <= 1'b1;
                        op_clear    <= 1'b1;
                        wait_count  <= '0;
                        element     <= '0;
                        address     <= '0;
                        second      <= 1'b0;
                        state       <= BIST_SETUP;
                    end
                end

                BIST_SETUP: begin
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'(SETUP_CYCLES - 1)) begin
                        state <= BIST_RUN;
                    end
                end

                BIST_RUN: begin
                    op_valid     <= 1'b1;
                    op_write_q   <= op_write;
                    op_data_q    <= op_data;
                    op_address_q <= address;
                    if (paired && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (last_step) begin
                            wait_count <= '0;
                            state      <= BIST_DRAIN;
                        end else if (last_address) begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? LAST_WORD : 8'h00;
                        end else begin
                            address <= descending ? (address - 8'd1) : (address + 8'd1);
                        end
                    end
                end

                BIST_DRAIN: begin
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'(DRAIN_CYCLES - 1)) begin
                        state <= BIST_FINISH;
                    end
                end

                BIST_FINISH: begin
                    test_enable <= 1'b0;
                    finished    <= 1'b1;
                    state       <= BIST_IDLE;
                end

                default: begin
                    state <= BIST_IDLE;
                end
            endcase
        end
    end

    // BROADCAST REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_en    <= 1'b0;
            bist_valid <= 1'b0;
            bist_write <= 1'b0;
            bist_data  <= 1'b0;
            bist_addr  <= '0;
            bist_clear <= 1'b0;
        end else begin
            bist_en    <= test_enable;
            bist_valid <= op_valid;
            bist_write <= op_write_q;
            bist_data  <= op_data_q;
            bist_addr  <= op_address_q;
            bist_clear <= op_clear;
        end
    end

    // FAIL CAPTURE AND RESULT
    logic [MACRO_COUNT-1:0] fail_capture;
    logic                   run_start;
    logic                   run_finish;

    assign run_start  = (state == BIST_IDLE) && start && march;
    assign run_finish = running && (state == BIST_FINISH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fail_capture <= '0;
            running      <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            fail_capture <= {snapshot_fail, fe_fail, tile_fail[3], tile_fail[2], tile_fail[1], tile_fail[0]};

            if (run_start) begin
                running      <= 1'b1;
                result_valid <= 1'b0;
            end else if (run_finish) begin
                running      <= 1'b0;
                result_valid <= 1'b1;
            end
        end
    end

    // The fabric side loads the result while the synchronized result_valid is high
    // and the synchronized running is low, which a core reset can follow by a few
    // cycles, so the result has no reset and holds until the next run starts.
    always_ff @(posedge clk) begin
        if (run_start) begin
            fail   <= '0;
            cycles <= 16'd1;
        end else if (running) begin
            cycles <= cycles + 16'd1;
            if (run_finish) begin
                fail <= fail_capture;
            end
        end
    end

endmodule
