// Behavioural model of the fakeram7_256x32 single-port SRAM macro.
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input       [7:0]  addr_in,
    input              we_in,
    input       [31:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [31:0] memory [0:255];

    // PLANTED FAULT
    // Off unless +macro_fault=TEXT names part of this instance's path. Data bit
    // +macro_fault_bit=N (default 0) then reads as 0, as a stuck-at-0 cell would.
    reg [31:0] fault_mask;

    initial begin
        string planted;
        string path;
        int    bit_index;
        fault_mask = 32'd0;
        bit_index = 0;
        path = $sformatf("%m");
        void'($value$plusargs("macro_fault_bit=%d", bit_index));
        if ($value$plusargs("macro_fault=%s", planted))
            for (int i = 0; i + planted.len() <= path.len(); i++)
                if (path.substr(i, i + planted.len() - 1) == planted)
                    fault_mask = 32'd1 << bit_index;
    end

    // Read before write, and rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in] & ~fault_mask;
        end
    end

endmodule
