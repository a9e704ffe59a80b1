// Sends point words and frame operations to all four tiles under per-tile credits.
module dispatch
    import elevation_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          pt_valid,
    // Bits 61 to 47 of a point word are always zero.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]                   pt_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic                          pt_credit,

    output logic                          upd_valid,
    output logic [2:0]                    upd_op,
    output logic [UPD_DATA_BITS-1:0]      upd_data,
    input  logic [3:0]                    upd_credit,

    output logic                          frame_end,
    output logic [6:0]                    frame_row_base,
    input  logic                          read_valid,
    input  logic [UPD_DATA_BITS-1:0]      read_data,
    input  logic                          read_last,
    output logic                          read_accept,
    input  logic                          readout_busy,

    output logic                          idle
);

    localparam int BUFFER_BITS = $clog2(POINT_CREDITS);
    localparam int CREDIT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);

    localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(UPDATE_QUEUE_DEPTH);

    // INPUT BUFFER
    // The front end never has more than POINT_CREDITS words outstanding, so writes never check for room.
    // Each entry keeps the kind and the 47 payload bits.
    localparam int ENTRY_BITS = UPD_DATA_BITS + 2;

    logic [POINT_CREDITS-1:0][ENTRY_BITS-1:0] buffer;
    logic [BUFFER_BITS-1:0]                   write_pointer;
    logic [BUFFER_BITS-1:0]                   read_pointer;
    logic [BUFFER_BITS:0]                     buffer_count;
    logic                                     pop;
    logic [ENTRY_BITS-1:0]                    head;
    logic                                     head_valid;
    logic [1:0]                               head_kind;

    assign head       = buffer[read_pointer];
    assign head_valid = buffer_count != '0;
    assign head_kind  = head[ENTRY_BITS-1:ENTRY_BITS-2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer        <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
            pt_credit     <= 1'b0;
        end else begin
            if (pt_valid) begin
                buffer[write_pointer] <= {pt_data[63:62], pt_data[UPD_DATA_BITS-1:0]};
                write_pointer         <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            buffer_count <= buffer_count + (BUFFER_BITS + 1)'(pt_valid) - (BUFFER_BITS + 1)'(pop);
            pt_credit    <= pop;
        end
    end

    // TILE CREDITS
    logic [3:0]                  credit_stage;     // channel flops from the tiles
    logic [3:0]                  credit_return;
    logic [3:0][CREDIT_BITS-1:0] credit_count;
    logic [3:0]                  credit_ok;
    logic                        all_credits;
    logic                        all_credits_home;
    logic                        send;

    assign all_credits = &credit_ok;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_stage  <= '0;
            credit_return <= '0;
        end else begin
            credit_stage  <= upd_credit;
            credit_return <= credit_stage;
        end
    end

    for (genvar t = 0; t < 4; t++) begin : g_credit
        logic [CREDIT_BITS-1:0] next_count;

        assign next_count = credit_count[t] - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return[t]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit_count[t] <= CREDIT_FULL;
                credit_ok[t]    <= 1'b1;
            end else begin
                credit_count[t] <= next_count;
                credit_ok[t]    <= next_count != '0;
            end
        end
    end

    always_comb begin
        all_credits_home = 1'b1;
        for (int t = 0; t < 4; t++) begin
            if (credit_count[t] != CREDIT_FULL) begin
                all_credits_home = 1'b0;
            end
        end
    end

    // FRAME SEQUENCER
    typedef enum logic [2:0] {
        SEQ_IDLE,
        SEQ_DIFFERENCE,
        SEQ_FRAME,
        SEQ_CLEAR,
        SEQ_REFRESH
    } seq_state_t;

    seq_state_t  seq_state;
    logic [15:0] row_base_old;
    logic [15:0] row_base_new;
    logic        base_valid;       // a START has been seen since reset
    logic [15:0] difference;
    logic [6:0]  clear_base;
    logic [6:0]  clear_offset;
    logic [6:0]  clear_last;
    logic [4:0]  column_pair;
    logic [6:0]  refresh_row;
    logic        reading;          // END taken, readout still sending READs

    logic        seq_busy;
    logic        seq_op_valid;
    logic [2:0]  seq_op;
    logic [6:0]  seq_row;
    logic        pop_start;
    logic        pop_end;
    logic        send_seq;
    logic        send_read;
    logic        send_point;

    logic [UPD_DATA_BITS-1:0] seq_data;

    assign seq_busy     = seq_state != SEQ_IDLE;
    assign seq_op_valid = (seq_state == SEQ_FRAME) || (seq_state == SEQ_CLEAR) || (seq_state == SEQ_REFRESH);

    always_comb begin
        case (seq_state)
            SEQ_FRAME:   seq_op = OP_FRAME;
            SEQ_CLEAR:   seq_op = OP_CLEAR;
            default:     seq_op = OP_REFRESH;
        endcase
    end

    assign seq_row  = (seq_state == SEQ_CLEAR) ? (clear_base + clear_offset) : refresh_row;

    always_comb begin
        seq_data = '0;
        if (seq_state != SEQ_FRAME) begin
            seq_data[F_ROW_LSB +: 7] = seq_row;
            seq_data[F_COL_LSB +: 5] = column_pair;
        end
    end

    // Rows to clear for the signed scroll k = B_new - B_old
    logic [15:0] negated;
    logic [7:0]  clear_rows;
    logic [6:0]  clear_start;

    assign negated = 16'd0 - difference;

    always_comb begin
        clear_start = row_base_old[6:0];
        if (!base_valid || difference == '0) begin
            clear_rows = 8'd0;
        end else if (!difference[15] && difference < 16'd128) begin
            clear_rows = difference[7:0];
        end else if (difference[15] && negated < 16'd128) begin
            clear_rows  = negated[7:0];
            clear_start = row_base_new[6:0];
        end else begin
            clear_rows = 8'd128;
        end
    end

    // SOURCE SELECT
    // Frame operations first, then the readout's READs, then the buffer head.
    // A word of the undefined kind 3 is dropped.
    assign send_seq   = seq_op_valid && all_credits;
    assign send_read  = !seq_busy && reading && read_valid && all_credits;
    assign send_point = !seq_busy && !reading && head_valid && head_kind == PT_POINT && all_credits;
    assign pop_start  = !seq_busy && !reading && head_valid && head_kind == PT_START;
    assign pop_end    = !seq_busy && !reading && head_valid && head_kind == PT_END && !readout_busy;
    assign pop        = send_point || pop_start || pop_end
                        || (!seq_busy && !reading && head_valid && head_kind == 2'd3);
    assign send       = send_seq || send_read || send_point;

    assign read_accept    = send_read;
    assign frame_end      = pop_end;
    assign frame_row_base = row_base_old[6:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seq_state    <= SEQ_IDLE;
            row_base_old <= '0;
            row_base_new <= '0;
            base_valid   <= 1'b0;
            difference   <= '0;
            clear_base   <= '0;
            clear_offset <= '0;
            clear_last   <= '0;
            column_pair  <= '0;
            refresh_row  <= '0;
            reading      <= 1'b0;
        end else begin
            if (pop_end) begin
                reading <= 1'b1;
            end else if (send_read && read_last) begin
                reading <= 1'b0;
            end

            case (seq_state)
                SEQ_IDLE: begin
                    if (pop_start) begin
                        row_base_new <= head[15:0];
                        seq_state    <= SEQ_DIFFERENCE;
                    end
                end

                SEQ_DIFFERENCE: begin
                    difference <= row_base_new - row_base_old;
                    seq_state  <= SEQ_FRAME;
                end

                SEQ_FRAME: begin
                    if (send_seq) begin
                        clear_base   <= clear_start;
                        clear_last   <= 7'(clear_rows - 8'd1);
                        clear_offset <= '0;
                        column_pair  <= '0;
                        row_base_old <= row_base_new;
                        base_valid   <= 1'b1;
                        if (clear_rows != '0) begin
                            seq_state <= SEQ_CLEAR;
                        end else begin
                            seq_state <= SEQ_REFRESH;
                        end
                    end
                end

                SEQ_CLEAR: begin
                    if (send_seq) begin
                        column_pair <= column_pair + 5'd1;
                        if (column_pair == 5'd31) begin
                            clear_offset <= clear_offset + 7'd1;
                            if (clear_offset == clear_last) begin
                                seq_state <= SEQ_REFRESH;
                            end
                        end
                    end
                end

                SEQ_REFRESH: begin
                    if (send_seq) begin
                        column_pair <= column_pair + 5'd1;
                        if (column_pair == 5'd31) begin
                            refresh_row <= refresh_row + 7'd1;
                            seq_state   <= SEQ_IDLE;
                        end
                    end
                end

                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    // OUTPUT REGISTER
    logic                     out_valid;
    logic [2:0]               out_op;
    logic [UPD_DATA_BITS-1:0] out_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_op    <= '0;
            out_data  <= '0;
        end else begin
            out_valid <= send;
            if (send_seq) begin
                out_op   <= seq_op;
                out_data <= seq_data;
            end else if (send_read) begin
                out_op   <= OP_READ;
                out_data <= read_data;
            end else if (send_point) begin
                out_op   <= OP_POINT;
                out_data <= head[UPD_DATA_BITS-1:0];
            end
        end
    end

    // CHANNEL REGISTER
    // The pipeline stage on the spine, shared by the four tiles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
            upd_op    <= '0;
            upd_data  <= '0;
        end else begin
            upd_valid <= out_valid;
            upd_op    <= out_op;
            upd_data  <= out_data;
        end
    end

    // Idle reads the front end's words from the buffer count alone, without the
    // pt_valid wire: the boundary also needs the front end held, and a held front
    // end has no word in flight (checked at the top level).
    assign idle = !head_valid && !seq_busy && !reading && !out_valid && !upd_valid
                  && all_credits_home;

    // REACH AND RETURN BOUNDS
    // A point that finds dispatch idle and credits free is at every tile port three cycles
    // later, so in the tile's input register four cycles after the front end's output register.
    logic head_clears;
    logic point_into_idle;

    assign head_clears     = !head_valid || (buffer_count == (BUFFER_BITS + 1)'(1) && send_point);
    assign point_into_idle = pt_valid && pt_data[63:62] == PT_POINT && head_clears && !seq_busy && !reading;

    // A random start state is not a reset one, so the checks wait for the first reset.
    // For the first clock edges the synchronizer and this level's reset register
    // still hold their random start values, so a reset counts only once it has
    // been low for four edges in a row.
    logic       checks_armed = 1'b0;
    logic [2:0] reset_edges  = 3'd0;

    always @(posedge clk) begin
        if (rst_n)
            reset_edges <= 3'd0;
        else if (reset_edges != 3'd4)
            reset_edges <= reset_edges + 3'd1;
        if (reset_edges == 3'd4)
            checks_armed <= 1'b1;
    end

    point_reach_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !($past(point_into_idle, 3) && $past(all_credits, 2)) || (upd_valid && upd_op == OP_POINT));

    // A credit pulse at a tile port is counted three cycles later and usable from then on.
    for (genvar t = 0; t < 4; t++) begin : g_credit_check
        credit_return_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
            !$past(upd_credit[t], 3)
            || (credit_count[t] == $past(credit_count[t]) - CREDIT_BITS'($past(send)) + 1'b1));
    end

    credit_bound_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        (credit_count[0] <= CREDIT_FULL) && (credit_count[1] <= CREDIT_FULL)
        && (credit_count[2] <= CREDIT_FULL) && (credit_count[3] <= CREDIT_FULL));

    buffer_room_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !pt_valid || (buffer_count < (BUFFER_BITS + 1)'(POINT_CREDITS)) || pop);

endmodule
