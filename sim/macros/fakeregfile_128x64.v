// Behavioural model of the kit's 128x64 register file, one write and one read port.
module fakeregfile_128x64 (
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] mem [0:127];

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

    // WRITE PORT
    // A mask bit of 1 writes that bit
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    // READ PORT
    // Non-blocking assignments make a read on the write edge return the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in] & ~fault_mask;
        end
    end

endmodule
