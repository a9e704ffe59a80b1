// Samples a raw active-low reset pin into clk's domain, with a test bypass.
module reset_synchronizer (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Both edges of the pin pass through two flops, so the reset needs a running clock.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    // In scan mode the tester drives the reset nets directly.
    assign rst_n = scan_mode ? rst_n_pin : stage2;

endmodule
