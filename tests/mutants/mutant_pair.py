#!/usr/bin/env python3
# usage: mutant_pair.py MUTATED_V TOP MUTANT OUT_V
import re
import sys

netlist, top, number, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
text = open(netlist).read()

# GOLD AND GATE COPIES
# The plusarg selector becomes a constant: no mutant in gold, mutant N in gate.
design = text[:text.index("module signoff_select")]
width = int(re.search(r"module signoff_select\(output \[(\d+):0\] on\)", text).group(1)) + 1

# MACROS
# Each macro instance is cut out, and its pins become ports of the copy.
macro_pins = {
    "fakeram_256x64": {"rd_out": ("in", 64), "addr_in": ("out", 8), "we_in": ("out", 1),
                       "wd_in": ("out", 64), "clk": None, "ce_in": ("out", 1)},
    "fakeram7_64x28": {"rd_out": ("in", 28), "addr_in": ("out", 6), "we_in": ("out", 1),
                       "wd_in": ("out", 28), "clk": None, "ce_in": ("out", 1)},
    "fakeram7_256x32": {"rd_out": ("in", 32), "addr_in": ("out", 8), "we_in": ("out", 1),
                        "wd_in": ("out", 32), "clk": None, "ce_in": ("out", 1)},
    "fakeregfile_128x64": {"rdata_out": ("in", 64), "raddr_in": ("out", 7), "ren_in": ("out", 1),
                           "waddr_in": ("out", 7), "wen_in": ("out", 1), "wdata_in": ("out", 64),
                           "wmask_in": ("out", 64), "wclk": None, "rclk": None},
}
instance_re = re.compile(r"\n  (fakeram_256x64|fakeram7_64x28|fakeram7_256x32|fakeregfile_128x64) (\\\S+)\s+\((.*?)\);", re.S)
macros = []
new_ports = []
new_decls = []
assigns = []
for match in instance_re.finditer(design):
    kind, name, body = match.group(1), match.group(2), match.group(3)
    prefix = "m_" + re.sub(r"[^A-Za-z0-9]", "_", name.lstrip("\\")).strip("_")
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S))
    macros.append((kind, prefix))
    for pin, spec in macro_pins[kind].items():
        if spec is None:
            continue
        direction, bits = spec
        port = f"{prefix}__{pin}"
        new_ports.append(port)
        rng = f"[{bits-1}:0] " if bits > 1 else ""
        if direction == "in":
            new_decls.append(f"  input {rng}{port};")
            assigns.append(f"  assign {pins[pin].strip()} = {port};")
        else:
            new_decls.append(f"  output {rng}{port};")
            assigns.append(f"  assign {port} = {pins[pin].strip()};")
design = instance_re.sub("", design)

head = re.search(r"module " + top + r"\((.*?)\);", design, re.S)


def variant(suffix, mutant):
    body = design.replace(head.group(0), f"module {top}_{suffix}({head.group(1)}, {', '.join(new_ports)});", 1)
    body = body.replace("signoff_select signoff_select", f"signoff_select_{suffix} signoff_select", 1)
    body = body.rstrip()
    assert body.endswith("endmodule")
    body = body[: -len("endmodule")] + "\n".join(new_decls + assigns) + "\nendmodule\n"
    on = f"{width}'d0" if mutant is None else f"{{{{{width-1}{{1'b0}}}},1'b1}} << {mutant}"
    body += f"module signoff_select_{suffix}(output [{width-1}:0] on);\n  assign on = {on};\nendmodule\n"
    return body


with open(out, "w") as handle:
    handle.write(variant("gold", None))
    handle.write(variant("gate", number))

with open(out + ".macros", "w") as handle:
    for kind, prefix in macros:
        handle.write(f"{kind} {prefix}\n")
print(f"{len(macros)} macros cut, mutant {number}")
