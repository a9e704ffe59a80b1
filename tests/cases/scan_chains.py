#!/usr/bin/env python3
"""Small stitched netlist, clean or with the faults that the scan shift check must find."""

import argparse

FAULTS = {
    "long": "chain 0 holds 301 flops",
    "stuck_enable": "one flop of chain 1 has SE tied low, so it captures D and loses the bit",
    "falling_edge": "one flop of chain 2 shifts on the falling edge, a cycle early",
}

parser = argparse.ArgumentParser()
parser.add_argument("--fault", action="append", default=[], choices=sorted(FAULTS))
args = parser.parse_args()

lengths = [301 if "long" in args.fault else 40, 37, 25]
cells = []
wires = ["clock", "enable"]

cells.append("BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock));")
cells.append("BUFx2_ASAP7_75t_R u_enable_buffer (.A(scan_en), .Y(enable));")
cells.append("TIELOx1_ASAP7_75t_R u_tie (.L(low));")
wires.append("low")

for chain, length in enumerate(lengths):
    previous = f"scan_in[{chain}]"
    for position in range(length):
        name = f"c{chain}_f{position}"
        kind = "SDFHx1"
        enable = "enable"
        clock = "clock"
        if chain == 1 and position == 20 and "stuck_enable" in args.fault:
            enable = "low"
        if chain == 2 and position == 10 and "falling_edge" in args.fault:
            kind = "SDFLx1"
        # an inverter between flops now and then, as repair leaves them
        if position % 7 == 3:
            cells.append(f"INVx1_ASAP7_75t_R u_{name}_inv (.A({previous}), .Y({name}_si));")
            wires.append(f"{name}_si")
            previous = f"{name}_si"
        cells.append(f"{kind}_ASAP7_75t_R u_{name} (.CLK({clock}), .D(d[{chain}]), .SE({enable}), "
                     f".SI({previous}), .QN({name}_qn));")
        wires.append(f"{name}_qn")
        previous = f"{name}_qn"
    cells.append(f"BUFx2_ASAP7_75t_R u_out{chain} (.A({previous}), .Y(scan_out[{chain}]));")

print("module scan_demo (clk, scan_en, d, scan_in, scan_out);")
print("  input clk, scan_en;")
print("  input [2:0] d;")
print("  input [2:0] scan_in;")
print("  output [2:0] scan_out;")
for wire in wires:
    print(f"  wire {wire};")
for cell in cells:
    print(f"  {cell}")
print("endmodule")
