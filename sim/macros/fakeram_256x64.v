// Simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // PLANTED FAULT
    // Off unless +macro_fault=TEXT names part of this instance's path. Data bit
    // +macro_fault_bit=N (default 0) then reads as 0, as a stuck-at-0 cell would.
    reg [63:0] fault_mask;

    initial begin
        string planted;
        string path;
        int    bit_index;
        fault_mask = 64'd0;
        bit_index = 0;
        path = $sformatf("%m");
        void'($value$plusargs("macro_fault_bit=%d", bit_index));
        if ($value$plusargs("macro_fault=%s", planted))
            for (int i = 0; i + planted.len() <= path.len(); i++)
                if (path.substr(i, i + planted.len() - 1) == planted)
                    fault_mask = 64'd1 << bit_index;
    end

    // Read before write; rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] & ~fault_mask;
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
