// In-order issue from the queue head, same-cell forwarding and bank slot control.
module tile_scheduler (
    input  logic        clk,
    input  logic        rst_q,
    input  logic        bist_hold,

    // QUEUE HEAD
    input  logic        head_valid,
    input  logic        head_update,
    input  logic        head_read,
    input  logic        head_clear,
    input  logic        head_refresh,
    input  logic        head_frame,
    input  logic [2:0]  head_bank,
    input  logic [7:0]  head_word,
    input  logic [7:0]  head_tag,
    output logic        pop,
    output logic        issue_update,
    output logic        credit,

    output logic [7:0]  frame,

    // BANK ACCESS IN THE NEXT CYCLE
    input  logic        refresh_empty,      // the REFRESH now accumulating found its cell empty
    output logic [7:0]  access_ce,
    output logic [7:0]  access_we,
    output logic [7:0]  read_word,
    output logic [7:0]  write_word,

    // DATAPATH CONTROL
    output logic [7:0]  data_select,        // stage 2, one-hot bank
    output logic        decay_clear,        // stage 3
    output logic [3:0]  decay_forward,      // stage 3, one-hot history slot
    output logic        chain,              // stage 4
    output logic        accumulate_update,  // stage 4
    output logic        response_valid,     // stage 5
    output logic [7:0]  response_tag,

    // LATENCY CHECK
    input  logic        fresh_update,
    input  logic [10:0] fresh_cell
);

    // STAGES AFTER ISSUE
    // Stage n holds the operation issued n cycles ago. Its bank read is at the edge
    // that ends stage 0, and its bank write at the edge that ends stage 5.
    localparam int STAGES = 6;

    logic       stage_valid   [STAGES];
    logic       stage_update  [STAGES];
    logic       stage_read    [STAGES];
    logic       stage_clear   [STAGES];
    logic       stage_refresh [STAGES];
    logic [2:0] stage_bank    [STAGES];
    logic [7:0] stage_word    [STAGES];
    logic [4:0] stage_forward [STAGES];     // one-hot distance 1 to 5 to the producer
    logic [7:0] stage_tag     [STAGES];

    // SAME-CELL HAZARD
    // A producer issued one to five cycles ago has not written its cell before this
    // read would happen, so the head takes the youngest one's result instead.
    logic [4:0] match;
    logic [4:0] forward;
    logic       forwarded;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            match[j] = (stage_update[j] | stage_clear[j] | stage_refresh[j])
                     & (stage_bank[j] == head_bank)
                     & (stage_word[j] == head_word);
        end
    end

    assign forward   = match & (~match + 5'd1);
    assign forwarded = |match;

    // ISSUE
    logic needs_read;
    logic write_due;
    logic bank_busy;
    logic pipeline_busy;
    logic hold;
    logic issue;

    // The only slot clash in a single-port bank is a read against the write of the
    // operation issued five cycles earlier, since every write lands six cycles after issue.
    assign needs_read    = (head_update | head_read | head_refresh) & ~forwarded;
    assign write_due     = stage_update[4] | stage_clear[4] | (stage_refresh[4] & refresh_empty);
    assign bank_busy     = write_due & (stage_bank[4] == head_bank);
    assign pipeline_busy = stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3] | stage_valid[4];

    // FRAME waits for an empty pipeline, so no forwarded value crosses a frame.
    assign hold = bist_hold
                | (needs_read & bank_busy)
                | (head_frame & pipeline_busy);

    assign pop          = head_valid & ~hold;
    assign issue        = pop & (head_update | head_read | head_clear | head_refresh);
    assign issue_update = pop & head_update;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            stage_valid[0]   <= 1'b0;
            stage_update[0]  <= 1'b0;
            stage_read[0]    <= 1'b0;
            stage_clear[0]   <= 1'b0;
            stage_refresh[0] <= 1'b0;
            stage_bank[0]    <= 3'd0;
            stage_word[0]    <= 8'd0;
            stage_forward[0] <= 5'd0;
            stage_tag[0]     <= 8'd0;
        end else begin
            stage_valid[0]   <= issue;
            stage_update[0]  <= pop & head_update;
            stage_read[0]    <= pop & head_read;
            stage_clear[0]   <= pop & head_clear;
            stage_refresh[0] <= pop & head_refresh;
            stage_bank[0]    <= head_bank;
            stage_word[0]    <= head_word;
            stage_forward[0] <= head_clear ? 5'd0 : forward;
            stage_tag[0]     <= head_tag;
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 1; n < STAGES; n++) begin
            if (!rst_q) begin
                stage_valid[n]   <= 1'b0;
                stage_update[n]  <= 1'b0;
                stage_read[n]    <= 1'b0;
                stage_clear[n]   <= 1'b0;
                stage_refresh[n] <= 1'b0;
                stage_bank[n]    <= 3'd0;
                stage_word[n]    <= 8'd0;
                stage_forward[n] <= 5'd0;
                stage_tag[n]     <= 8'd0;
            end else begin
                stage_valid[n]   <= stage_valid[n-1];
                stage_update[n]  <= stage_update[n-1];
                stage_read[n]    <= stage_read[n-1];
                stage_clear[n]   <= stage_clear[n-1];
                stage_refresh[n] <= stage_refresh[n-1];
                stage_bank[n]    <= stage_bank[n-1];
                stage_word[n]    <= stage_word[n-1];
                stage_forward[n] <= stage_forward[n-1];
                stage_tag[n]     <= stage_tag[n-1];
            end
        end
    end

    // BANK SLOTS
    logic [7:0] read_access;
    logic [7:0] write_access;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_access[b]  = issue & needs_read & (head_bank == 3'(b));
            write_access[b] = write_due & (stage_bank[4] == 3'(b));
        end
    end

    assign access_ce  = read_access | write_access;
    assign access_we  = write_access;
    assign read_word  = head_word;
    assign write_word = stage_word[4];

    // CREDIT AND FRAME COUNTER
    logic write_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            credit  <= 1'b0;
            frame   <= 8'd0;
            write_q <= 1'b0;
        end else begin
            credit  <= pop;
            write_q <= write_due;
            if (pop & head_frame)
                frame <= frame + 8'd1;
        end
    end

    // DATAPATH CONTROL
    always_ff @(posedge clk) begin
        if (!rst_q)
            data_select <= 8'd0;
        else
            data_select <= 8'd1 << stage_bank[1];
    end

    assign decay_clear       = stage_clear[3];
    assign decay_forward     = stage_forward[3][4:1];
    assign chain             = stage_forward[4][0];
    assign accumulate_update = stage_update[4];
    assign response_valid    = stage_read[5];
    assign response_tag      = stage_tag[5];

    // CHECKS
    slot_check: assert property (@(posedge clk) disable iff (!rst_q)
        (read_access & write_access) == 8'd0);

    // An update that finds the queue empty and is not held for its bank is written
    // 8 cycles after it enters the input register.
    latency_check: assert property (@(posedge clk) disable iff (!rst_q)
        ($past(fresh_update, 7) && $past(issue_update, 6))
        |-> (write_q && {stage_bank[5], stage_word[5]} == $past(fresh_cell, 7)));

endmodule
