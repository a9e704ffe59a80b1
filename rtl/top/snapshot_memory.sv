// Snapshot SRAM behind its functional registers and MBIST collar.
module snapshot_memory (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,

    input  logic        bist_en,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic        bist_data,
    input  logic [7:0]  bist_addr,
    input  logic        bist_clear,
    output logic        bist_fail
);

    // FUNCTIONAL PORT REGISTERS
    logic        func_enable;
    logic        func_write;
    logic [7:0]  func_address;
    logic [31:0] func_write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            func_enable     <= 1'b0;
            func_write      <= 1'b0;
            func_address    <= '0;
            func_write_data <= '0;
        end else begin
            func_enable     <= enable;
            func_write      <= write;
            func_address    <= address;
            func_write_data <= write_data;
        end
    end

    // COLLAR REGISTERS
    logic       test_enable;
    logic       test_write;
    logic       test_data;
    logic [7:0] test_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            test_enable  <= 1'b0;
            test_write   <= 1'b0;
            test_data    <= 1'b0;
            test_address <= '0;
        end else begin
            test_enable  <= bist_valid;
            test_write   <= bist_write;
            test_data    <= bist_data;
            test_address <= bist_addr;
        end
    end

    // BIST MUX AND MACRO
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [31:0] macro_write_data;
    logic [31:0] macro_read_data;

    assign macro_enable     = bist_en ? test_enable : func_enable;
    assign macro_write      = bist_en ? test_write : func_write;
    assign macro_address    = bist_en ? test_address : func_address;
    assign macro_write_data = bist_en ? {32{test_data}} : func_write_data;

    fakeram7_256x32 u_snapshot (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (macro_read_data)
    );

    // READ DATA REGISTER
    // No reset here: a reset term would put a gate between rd_out and its first register.
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

    // COMPARE
    logic check_macro;      // read at the macro this cycle
    logic expect_macro;
    logic check_register;   // read data register holds it this cycle
    logic expect_register;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_macro     <= 1'b0;
            expect_macro    <= 1'b0;
            check_register  <= 1'b0;
            expect_register <= 1'b0;
            bist_fail       <= 1'b0;
        end else begin
            check_macro     <= bist_en && test_enable && !test_write;
            expect_macro    <= test_data;
            check_register  <= check_macro;
            expect_register <= expect_macro;
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (check_register && (read_data != {32{expect_register}})) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
