// In-order issue, same-cell forwarding and bank slot control.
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

    // ARRIVING OPERATION, ISSUED AT ONCE WHEN THE QUEUE IS EMPTY
    input  logic        arrive,
    input  logic        arrive_point,
    input  logic        arrive_zero,        // w = 0, known late
    input  logic        arrive_read,
    input  logic        arrive_clear,
    input  logic        arrive_refresh,
    input  logic        arrive_frame,
    input  logic [2:0]  arrive_bank,
    input  logic [7:0]  arrive_word,
    input  logic [7:0]  arrive_tag,
    output logic        bypass,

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
    output logic        data_identity,      // stage 2, a READ takes the stored cell
    output logic        merge_clear,        // stage 3
    output logic [3:0]  merge_forward,      // stage 3, one-hot history slot 0 to 3
    output logic        chain,              // stage 5, operand is the last result
    output logic        previous,           // stage 5, operand is the result before it
    output logic        accumulate_update,  // stage 5
    output logic        response_valid,     // stage 6
    output logic [7:0]  response_tag
);

    // STAGES AFTER ISSUE
    // Stage n holds the operation issued n cycles ago. Its bank read is at the edge
    // that ends stage 0 and its bank write at the edge that ends stage 6.
    localparam int STAGES = 7;

    logic       stage_valid   [STAGES];
    logic       stage_update  [STAGES];
    logic       stage_read    [STAGES];
    logic       stage_clear   [STAGES];
    logic       stage_refresh [STAGES];
    logic [2:0] stage_bank    [STAGES];
    logic [7:0] stage_word    [STAGES];
    logic [5:0] stage_forward [STAGES];     // one-hot distance 1 to 6 to the producer
    logic [7:0] stage_tag     [STAGES];

    logic [5:0] producer;
    logic       pipeline_busy;
    logic       write_due;

    // A REFRESH is no producer. Its result is its operand decayed with h = 0, which
    // the operation behind it must not take in place of its own decay (a READ takes
    // the stored cell, an update decays with its own height). That operation reads
    // the bank instead: a cell that the REFRESH empties decays to empty there too,
    // since both see W = 0 or the same age in the same frame.
    always_comb begin
        for (int j = 0; j < 6; j++)
            producer[j] = stage_update[j] | stage_clear[j];
    end

    assign pipeline_busy = stage_valid[0] | stage_valid[1] | stage_valid[2]
                         | stage_valid[3] | stage_valid[4] | stage_valid[5];

    // The only slot clash in a single-port bank is a read against the write of the
    // operation issued six cycles earlier, since every write lands seven cycles after issue.
    assign write_due = stage_update[5] | stage_clear[5] | (stage_refresh[5] & refresh_empty);

    // SAME-CELL HAZARDS
    // A producer issued one to six cycles ago has not written its cell before this
    // read would happen, so the operation takes the youngest one's result instead.
    logic [5:0] head_match;
    logic [5:0] arrive_match;

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            head_match[j]   = producer[j] & (stage_bank[j] == head_bank) & (stage_word[j] == head_word);
            arrive_match[j] = producer[j] & (stage_bank[j] == arrive_bank) & (stage_word[j] == arrive_word);
        end
    end

    // HEAD ISSUE
    logic head_forwarded;
    logic head_needs_read;
    logic head_hold;

    assign head_forwarded  = |head_match;
    assign head_needs_read = (head_update | head_read | head_refresh) & ~head_forwarded;
    assign head_hold       = bist_hold
                           | (head_needs_read & write_due & (stage_bank[5] == head_bank))
                           | (head_frame & pipeline_busy);
    assign pop             = head_valid & ~head_hold;

    // BYPASS ISSUE
    // A point with w = 0 is held like an update, which costs at most a cycle, so that
    // the weight test only gates its bank read and not the issue itself.
    logic arrive_forwarded;
    logic arrive_may_read;
    logic arrive_hold;

    assign arrive_forwarded = |arrive_match;
    assign arrive_may_read  = arrive_point | arrive_read | arrive_refresh;
    assign arrive_hold      = bist_hold
                            | (arrive_may_read & ~arrive_forwarded & write_due & (stage_bank[5] == arrive_bank))
                            | (arrive_frame & pipeline_busy);
    assign bypass           = ~head_valid & arrive & ~arrive_hold;

    // ISSUE
    logic       leave;
    logic       issue_read;
    logic       issue_clear;
    logic       issue_refresh;
    logic       issue_frame;
    logic [5:0] issue_forward;

    assign leave         = pop | bypass;
    assign issue_update  = head_valid ? pop & head_update : bypass & arrive_point & ~arrive_zero;
    assign issue_read    = head_valid ? pop & head_read : bypass & arrive_read;
    assign issue_clear   = head_valid ? pop & head_clear : bypass & arrive_clear;
    assign issue_refresh = head_valid ? pop & head_refresh : bypass & arrive_refresh;
    assign issue_frame   = ~bist_hold & ~pipeline_busy & (head_valid ? head_frame : arrive & arrive_frame);
    assign issue_forward = head_valid ? head_match & (~head_match + 6'd1)
                                      : arrive_match & (~arrive_match + 6'd1);

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            stage_valid[0]   <= 1'b0;
            stage_update[0]  <= 1'b0;
            stage_read[0]    <= 1'b0;
            stage_clear[0]   <= 1'b0;
            stage_refresh[0] <= 1'b0;
            stage_bank[0]    <= 3'd0;
            stage_word[0]    <= 8'd0;
            stage_forward[0] <= 6'd0;
            stage_tag[0]     <= 8'd0;
        end else begin
            stage_valid[0]   <= issue_update | issue_read | issue_clear | issue_refresh;
            stage_update[0]  <= issue_update;
            stage_read[0]    <= issue_read;
            stage_clear[0]   <= issue_clear;
            stage_refresh[0] <= issue_refresh;
            stage_bank[0]    <= head_valid ? head_bank : arrive_bank;
            stage_word[0]    <= head_valid ? head_word : arrive_word;
            stage_forward[0] <= issue_clear ? 6'd0 : issue_forward;
            stage_tag[0]     <= head_valid ? head_tag : arrive_tag;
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
                stage_forward[n] <= 6'd0;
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
    logic       head_reads;
    logic       arrive_reads;
    logic [7:0] read_access;
    logic [7:0] write_access;

    assign head_reads   = pop & head_needs_read;
    assign arrive_reads = bypass & ((arrive_point & ~arrive_zero) | arrive_read | arrive_refresh) & ~arrive_forwarded;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_access[b]  = (head_reads & (head_bank == 3'(b))) | (arrive_reads & (arrive_bank == 3'(b)));
            write_access[b] = write_due & (stage_bank[5] == 3'(b));
        end
    end

    assign access_ce  = read_access | write_access;
    assign access_we  = write_access;
    assign read_word  = head_valid ? head_word : arrive_word;
    assign write_word = stage_word[5];

    // CREDIT AND FRAME COUNTER
    logic write_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            credit  <= 1'b0;
            frame   <= 8'd0;
            write_q <= 1'b0;
        end else begin
            credit  <= leave;
            write_q <= write_due;
            if (issue_frame)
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

    assign data_identity     = stage_read[2];
    assign merge_clear       = stage_clear[3];
    assign merge_forward     = stage_forward[3][5:2];
    assign chain             = stage_forward[5][0];
    assign previous          = stage_forward[5][1];
    assign accumulate_update = stage_update[5];
    assign response_valid    = stage_read[6];
    assign response_tag      = stage_tag[6];

    // A random start state is not a reset one, so the checks wait for the first reset.
    logic checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_q)
            checks_armed <= 1'b1;
    end

    // CHECKS
    slot_check: assert property (@(posedge clk) disable iff (!rst_q || !checks_armed)
        (read_access & write_access) == 8'd0);

    // An update that finds the queue empty and is not held for its bank is written
    // 8 cycles after it enters the input register.
    latency_check: assert property (@(posedge clk) disable iff (!rst_q || !checks_armed)
        !$past(bypass & arrive_point & ~arrive_zero, 7)
        || (write_q && {stage_bank[6], stage_word[6]} == $past({arrive_bank, arrive_word}, 7)));

endmodule
