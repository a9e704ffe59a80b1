// Disparity stream receiver with beat queue, header parser and input flow control.
module disparity_receiver
    import elevation_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        early_rst_n,        // the reset one cycle ahead of rst_n

    input  logic        disp_tvalid,
    input  logic [31:0] disp_tdata,
    input  logic        disp_tuser,
    input  logic        disp_tlast,
    output logic        disp_tready,

    input  logic [15:0] min_disparity,
    input  logic        hold,
    input  logic        seed_busy,
    input  logic [3:0]  pipeline_words,
    input  logic        pipeline_occupied,
    input  logic [7:0]  fifo_words,
    input  logic        fifo_empty,
    output logic        held,

    output logic [15:0] beat_disparity,     // queue head, for the seed address
    output logic        beat_read,          // a valid pixel enters the pipeline this cycle

    output logic        slot_word_valid,
    output logic [1:0]  slot_word_kind,
    output logic        slot_pixel,
    output logic        slot_header_valid,
    output logic [2:0]  slot_header_index,
    output logic [31:0] slot_header_data,
    output logic [11:0] slot_disparity      // integer part
);

    // Words that beats not yet in the slot pipeline can still produce: five beats of
    // up to three words each (START, POINT, END), plus one pending END.
    localparam logic [8:0] WORD_LIMIT = 9'd112;

    // CAPTURE REGISTER
    logic        capture_valid;
    logic [31:0] capture_data;
    logic        capture_user;
    logic        capture_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_data  <= '0;
            capture_user  <= 1'b0;
            capture_last  <= 1'b0;
        end else begin
            capture_valid <= disp_tvalid & disp_tready;
            capture_data  <= disp_tdata;
            capture_user  <= disp_tuser;
            capture_last  <= disp_tlast;
        end
    end

    // BEAT QUEUE
    // Two entries behind the capture register absorb the beats that arrive before a
    // registered disp_tready can fall.
    logic [1:0]  queue_valid;
    logic [31:0] queue_data [2];
    logic [1:0]  queue_user;
    logic [1:0]  queue_last;

    // PARSER STATE
    logic       frame_open;         // START sent, END not yet
    logic [3:0] header_beats;       // beats of the current header, 8 once START is sent
    logic       end_pending;        // END of a tlast pixel, sent in the next slot
    logic       hold_delayed;
    logic       busy_delayed;

    logic        head_valid;
    logic        head_header;
    logic        head_last;
    logic        short_header;
    logic        idle;
    logic        park;
    logic        take;
    logic        split;
    logic        consume;
    logic        disparity_ok;

    assign head_valid     = queue_valid[0];
    assign head_header    = queue_user[0];
    assign head_last      = queue_last[0];
    assign beat_disparity = queue_data[0][15:0];

    assign short_header = (header_beats != 4'd0) && (header_beats != 4'd8);
    assign idle         = !frame_open && (header_beats == 4'd0);
    assign park         = (hold_delayed && idle) || busy_delayed;
    assign take         = head_valid && !park;
    assign split        = take && !head_header && short_header;
    assign consume      = take && !split;
    assign disparity_ok = (beat_disparity >= 16'd16) && (beat_disparity >= min_disparity);

    // SLOT AND STATE UPDATE
    logic       next_word_valid;
    logic [1:0] next_word_kind;
    logic       next_pixel;
    logic       next_header_valid;
    logic       next_frame_open;
    logic [3:0] next_header_beats;
    logic       next_end_pending;

    // The slot after a tlast pixel never carries a word of its own, so a pending END rides on it.
    always_comb begin
        next_word_valid   = end_pending;
        next_word_kind    = PT_END;
        next_pixel        = 1'b0;
        next_header_valid = 1'b0;
        next_frame_open   = frame_open;
        next_header_beats = header_beats;
        next_end_pending  = 1'b0;

        if (take && head_header) begin
            if (header_beats != 4'd8) begin
                next_header_valid = 1'b1;
                next_header_beats = header_beats + 4'd1;
                if ((header_beats == 4'd0) && frame_open) begin
                    next_word_valid = 1'b1;
                    next_word_kind  = PT_END;
                    next_frame_open = 1'b0;
                end
                if (header_beats == 4'd7) begin
                    next_word_valid = 1'b1;
                    next_word_kind  = PT_START;
                    next_frame_open = 1'b1;
                end
            end
        end else if (split) begin
            next_word_valid   = 1'b1;
            next_word_kind    = PT_START;
            next_frame_open   = 1'b1;
            next_header_beats = 4'd0;
        end else if (take && frame_open) begin
            next_pixel        = 1'b1;
            next_header_beats = 4'd0;
            if (disparity_ok) begin
                next_word_valid = 1'b1;
                next_word_kind  = PT_POINT;
            end
            if (head_last) begin
                next_end_pending = 1'b1;
                next_frame_open  = 1'b0;
            end
        end
    end

    assign beat_read = next_pixel && disparity_ok;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open        <= 1'b0;
            header_beats      <= 4'd0;
            end_pending       <= 1'b0;
            hold_delayed      <= 1'b1;
            busy_delayed      <= 1'b1;
            slot_word_valid   <= 1'b0;
            slot_word_kind    <= PT_POINT;
            slot_pixel        <= 1'b0;
            slot_header_valid <= 1'b0;
            slot_header_index <= 3'd0;
            slot_header_data  <= '0;
            slot_disparity    <= '0;
        end else begin
            frame_open        <= next_frame_open;
            header_beats      <= next_header_beats;
            end_pending       <= next_end_pending;
            hold_delayed      <= hold;
            busy_delayed      <= seed_busy;
            slot_word_valid   <= next_word_valid;
            slot_word_kind    <= next_word_kind;
            slot_pixel        <= next_pixel;
            slot_header_valid <= next_header_valid;
            slot_header_index <= header_beats[2:0];
            slot_header_data  <= queue_data[0];
            slot_disparity    <= beat_disparity[15:4];
        end
    end

    // QUEUE UPDATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid   <= 2'b00;
            queue_data[0] <= '0;
            queue_data[1] <= '0;
            queue_user    <= 2'b00;
            queue_last    <= 2'b00;
        end else if (consume) begin
            if (queue_valid[1]) begin
                queue_valid[0] <= 1'b1;
                queue_data[0]  <= queue_data[1];
                queue_user[0]  <= queue_user[1];
                queue_last[0]  <= queue_last[1];
                queue_valid[1] <= capture_valid;
            end else begin
                queue_valid[0] <= capture_valid;
                queue_data[0]  <= capture_data;
                queue_user[0]  <= capture_user;
                queue_last[0]  <= capture_last;
            end
            queue_data[1] <= capture_data;
            queue_user[1] <= capture_user;
            queue_last[1] <= capture_last;
        end else if (capture_valid) begin
            if (queue_valid[0]) begin
                queue_valid[1] <= 1'b1;
                queue_data[1]  <= capture_data;
                queue_user[1]  <= capture_user;
                queue_last[1]  <= capture_last;
            end else begin
                queue_valid[0] <= 1'b1;
                queue_data[0]  <= capture_data;
                queue_user[0]  <= capture_user;
                queue_last[0]  <= capture_last;
            end
        end
    end

    // READY PREDICTION
    // The beat accepted in the coming cycle lands in the queue one cycle later, so the
    // queue must have room after the next cycle's consumption, which is known exactly.
    logic [1:0] queue_count;
    logic [1:0] next_queue_count;
    logic       next_head_user;
    logic       next_idle;
    logic       next_short_header;
    logic       next_park;
    logic       next_consume;
    logic [2:0] queue_demand;
    logic [8:0] words_pending;
    logic       room;

    assign queue_count      = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
    assign next_queue_count = queue_count + {1'b0, capture_valid} - {1'b0, consume};

    always_comb begin
        if (consume) begin
            next_head_user = queue_valid[1] ? queue_user[1] : capture_user;
        end else begin
            next_head_user = queue_valid[0] ? queue_user[0] : capture_user;
        end
    end

    assign next_idle         = !next_frame_open && (next_header_beats == 4'd0);
    assign next_short_header = (next_header_beats != 4'd0) && (next_header_beats != 4'd8);
    assign next_park         = (hold && next_idle) || seed_busy;
    assign next_consume      = (next_queue_count != 2'd0) && !next_park && !(!next_head_user && next_short_header);
    assign queue_demand      = {1'b0, next_queue_count} + {2'b00, disp_tready} - {2'b00, next_consume};

    assign words_pending = {5'd0, pipeline_words} + {1'b0, fifo_words};
    assign room          = words_pending <= WORD_LIMIT;

    // The port closes on the earlier reset, so that no beat is taken in the cycle in
    // which the receiver itself enters reset.
    always_ff @(posedge clk) begin
        if (!rst_n || !early_rst_n) begin
            disp_tready <= 1'b0;
        end else begin
            disp_tready <= (queue_demand <= 3'd1) && !next_park && room;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else begin
            held <= hold_delayed && idle && !end_pending && !pipeline_occupied && fifo_empty;
        end
    end

endmodule
