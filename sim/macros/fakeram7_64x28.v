// Behavioural model of the kit's 64x28 single-port SRAM macro.
module fakeram7_64x28 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [5:0]  addr_in,
    input      [27:0] wd_in,
    output reg [27:0] rd_out
);

    reg [27:0] mem [0:63];

    // PLANTED FAULT
    // Off unless +macro_fault=TEXT names part of this instance's path. Data bit
    // +macro_fault_bit=N (default 0) then reads as 0, as a stuck-at-0 cell would.
    reg [27:0] fault_mask;

    initial begin
        string planted;
        string path;
        int    bit_index;
        fault_mask = 28'd0;
        bit_index = 0;
        path = $sformatf("%m");
        void'($value$plusargs("macro_fault_bit=%d", bit_index));
        if ($value$plusargs("macro_fault=%s", planted))
            for (int i = 0; i + planted.len() <= path.len(); i++)
                if (path.substr(i, i + planted.len() - 1) == planted)
                    fault_mask = 28'd1 << bit_index;
    end

    // Read returns the word held before a write on the same edge
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] & ~fault_mask;
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
