#!/usr/bin/env python3
"""Gate-level seed-table collar, clean or with the faults that the MBIST structure check must find."""

import argparse

FAULTS = {
    "double_mux": "addr_in[0] passes a second BIST mux behind the first",
    "gated_read": "rd_out[0] is ANDed with the reset before its flop",
    "port_driven": "we_in comes straight from an input port",
}

parser = argparse.ArgumentParser()
parser.add_argument("--fault", action="append", default=[], choices=sorted(FAULTS))
args = parser.parse_args()

lines = []
cells = 0


def cell(kind, **pins):
    global cells
    cells += 1
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f"  {kind}_ASAP7_75t_R u_{cells} ({connections});")


def flop(name, data):
    cell("DFFHQNx1", CLK="clk", D=data, QN=name)


# COLLAR REGISTERS
flop("select_qn", "bist_en")
cell("INVx1", A="select_qn", Y="select")
cell("INVx1", A="select", Y="select_n")
pins = [("ce_in", "ce"), ("we_in", "we")] + [(f"addr_in[{bit}]", f"addr[{bit}]") for bit in range(6)] \
    + [(f"wd_in[{bit}]", f"wd[{bit}]") for bit in range(28)]
for pin, net in pins:
    base = net.replace("[", "_").replace("]", "")
    flop(f"func_q_{base}", f"func_{net}")
    flop(f"test_q_{base}", f"test_{net}")

# BIST MUX
wires = []
for pin, net in pins:
    base = net.replace("[", "_").replace("]", "")
    functional = f"func_q_{base}"
    if pin == "addr_in[0]" and "double_mux" in args.fault:
        cell("AO22x1", A1="select", A2=f"test_q_{base}", B1="select_n", B2=functional, Y="inner_addr_0")
        functional = "inner_addr_0"
        wires.append(functional)
    if pin == "we_in" and "port_driven" in args.fault:
        cell("BUFx2", A="func_we", Y="pin_we")
    else:
        cell("AO22x1", A1="select", A2=f"test_q_{base}", B1="select_n", B2=functional, Y=f"pin_{base}")
    wires.append(f"pin_{base}")

# MACRO AND READ DATA REGISTER
for bit in range(28):
    if bit == 0 and "gated_read" in args.fault:
        cell("AND2x2", A="rst_n", B="rd[0]", Y="gated_rd_0")
        flop("read_0", "gated_rd_0")
        wires.append("gated_rd_0")
    else:
        flop(f"read_{bit}", f"rd[{bit}]")
addr = ", ".join(f"pin_addr_{bit}" for bit in reversed(range(6)))
data = ", ".join(f"pin_wd_{bit}" for bit in reversed(range(28)))
lines.append(f"  fakeram7_64x28 u_seed_table (.clk(clk), .ce_in(pin_ce), .we_in(pin_we), "
             f".addr_in({{{addr}}}), .wd_in({{{data}}}), .rd_out(rd));")

names = ["select_qn", "select", "select_n"] + wires + [f"read_{bit}" for bit in range(28)]
for pin, net in pins:
    base = net.replace("[", "_").replace("]", "")
    names += [f"func_q_{base}", f"test_q_{base}"]

print("module seed_collar (clk, rst_n, bist_en, func_ce, func_we, func_addr, func_wd, test_ce, test_we, test_addr, test_wd);")
print("  input clk, rst_n, bist_en, func_ce, func_we, test_ce, test_we;")
print("  input [5:0] func_addr, test_addr;")
print("  input [27:0] func_wd, test_wd;")
print("  wire [27:0] rd;")
for name in names:
    print(f"  wire {name};")
print("\n".join(lines))
print("endmodule")
