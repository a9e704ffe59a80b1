// Stand-in top with the accumulator's ports, an unreset profile valid and an open AHB response.
module elevation_accumulator (
    input  logic        core_clk,
    input  logic        fabric_clk,
    input  logic        core_rst_n,
    input  logic        fabric_rst_n,
    input  logic        disp_tvalid,
    output logic        disp_tready,
    input  logic [31:0] disp_tdata,
    input  logic        disp_tuser,
    input  logic        disp_tlast,
    output logic        prof_tvalid,
    input  logic        prof_tready,
    output logic [63:0] prof_tdata,
    output logic        prof_tlast,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output wire         ahb_hresp,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [87:0] scan_in,
    output logic [87:0] scan_out
);

    logic core_reset_n;
    logic fabric_reset_n;

    always_ff @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    always_ff @(posedge fabric_clk) begin
        fabric_reset_n <= fabric_rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            disp_tready <= 1'b0;
            prof_tlast  <= 1'b0;
        end else begin
            disp_tready <= 1'b1;
            prof_tlast  <= prof_tvalid & prof_tready;
        end
    end

    // FAULT: no reset term
    always_ff @(posedge core_clk) begin
        prof_tvalid <= prof_tvalid | (disp_tvalid & disp_tready);
    end

    always_ff @(posedge fabric_clk) begin
        ahb_hreadyout <= 1'b1;
        if (!fabric_reset_n) begin
            ahb_hrdata <= '0;
        end
    end

    assign prof_tdata = '0;
    assign scan_out   = '0;

endmodule
