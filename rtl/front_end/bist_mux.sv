// MBIST input mux for one macro pin, kept as a module of its own in synthesis.
(* keep_hierarchy *)
module bist_mux (
    input  logic select,
    input  logic test,
    input  logic func,
    output logic out
);

    assign out = select ? test : func;

endmodule
