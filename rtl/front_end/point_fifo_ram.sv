// Point FIFO register file with its MBIST collar.
module point_fifo_ram (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        func_write_enable,
    input  logic [6:0]  func_write_address,
    input  logic [63:0] func_write_data,
    input  logic        func_read_enable,
    input  logic [6:0]  func_read_address,
    output logic [63:0] read_data,

    input  logic        bist_en,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic        bist_data,
    input  logic [7:0]  bist_addr,
    input  logic        bist_clear,
    output logic        bist_fail
);

    // COLLAR REGISTERS
    // March addresses 128 to 255 fall outside the macro and are dropped.
    logic       in_range;
    logic       collar_write_enable;
    logic       collar_read_enable;
    logic [6:0] collar_address;
    logic       collar_data;

    assign in_range = ~bist_addr[7];

    // The two memories' collars share their data input, and synthesis would
    // merge those registers. keep holds each collar next to its own macro.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collar_write_enable <= 1'b0;
            collar_read_enable  <= 1'b0;
            collar_address      <= 7'd0;
            collar_data         <= 1'b0;
        end else begin
            collar_write_enable <= bist_valid & bist_write & in_range;
            collar_read_enable  <= bist_valid & ~bist_write & in_range;
            collar_address      <= bist_addr[6:0];
            collar_data         <= bist_data;
        end
    end

    // TEST MUX
    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        macro_read_enable;
    logic [6:0]  macro_read_address;
    logic [63:0] macro_read_data;

    assign macro_write_enable  = bist_en ? collar_write_enable : func_write_enable;
    assign macro_write_address = bist_en ? collar_address : func_write_address;
    assign macro_write_data    = bist_en ? {64{collar_data}} : func_write_data;
    assign macro_read_address  = bist_en ? collar_address : func_read_address;

    // Synthesis merged this mux into the FIFO's request logic (one OAI21 for
    // both, with the request's terms copied in), so it stays a module of its
    // own.
    bist_mux u_read_enable_mux (
        .select (bist_en),
        .test   (collar_read_enable),
        .func   (func_read_enable),
        .out    (macro_read_enable)
    );

    // Both paths write whole words, so the mask is tied high and needs no mux.
    fakeregfile_128x64 u_point_fifo (
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (macro_read_data)
    );

    // READ DATA REGISTER
    // No reset here, so that rdata_out reaches the flop with no gate in between.
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

    // COMPARE
    logic [1:0] compare_valid;
    logic [1:0] compare_expected;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid    <= 2'b00;
            compare_expected <= 2'b00;
            bist_fail        <= 1'b0;
        end else begin
            compare_valid    <= {compare_valid[0], collar_read_enable};
            compare_expected <= {compare_expected[0], collar_data};
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (compare_valid[1] && (read_data != {64{compare_expected[1]}})) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
