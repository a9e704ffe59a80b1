// Point FIFO pointers and the credit-based output to the dispatch.
module point_fifo
    import elevation_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       write_valid,         // stage 15 register, written at the next edge
    input  logic       bist_en,
    input  logic       pt_credit,

    output logic [6:0] write_address,
    output logic       read_request,        // to the macro's functional side, ungated
    output logic [6:0] read_address,
    output logic       pt_valid,

    output logic [7:0] words,
    output logic       empty
);

    localparam int CREDIT_BITS = $clog2(POINT_CREDITS + 1);
    localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(POINT_CREDITS);

    logic       credit_returned;
    logic [CREDIT_BITS-1:0] credits;
    logic [7:0] count;              // words held in the macro
    logic       read_pending;
    logic       read_enable;          // request taken, counters move

    // READ ISSUE
    // The read enable goes to the macro pin without a register, so the word reaches
    // pt_data one cycle after it is issued and the credit loop stays short.
    // The macro pin takes the ungated request, since the BIST mux already selects the collar
    // while bist_en is high, and a second gate there would be a second level of test logic.
    assign read_request = (count != 8'd0) && ((credits != '0) || credit_returned);
    assign read_enable  = read_request && !bist_en;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
            credits         <= CREDITS;
            count           <= 8'd0;
            write_address   <= 7'd0;
            read_address    <= 7'd0;
            read_pending    <= 1'b0;
            pt_valid        <= 1'b0;
        end else begin
            credit_returned <= pt_credit;
            credits         <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(read_enable);
            count           <= count + {7'd0, write_valid} - {7'd0, read_enable};
            read_pending    <= read_enable;
            pt_valid        <= read_pending;
            if (write_valid) begin
                write_address <= write_address + 7'd1;
            end
            if (read_enable) begin
                read_address <= read_address + 7'd1;
            end
        end
    end

    assign words = count + {7'd0, write_valid};
    assign empty = (count == 8'd0) && !write_valid && !read_pending && !pt_valid;

endmodule
