#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a database.

Every kit cell counts by its flavour suffix (_SL, _L, _R, _SRAM), with tap,
filler and decap cells left out. Macros are listed but not counted. A
hardened partition counts once for each instance, when its own netlist or
database is given as well. A database is written out as Verilog by OpenROAD.
"""

import argparse
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells.")
    parser.add_argument("inputs", nargs="+", help="gate-level Verilog or .odb; partitions' files after the top's")
    parser.add_argument("--top", help="top module or block (default: the one nobody instantiates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--work", default="build/checks", help="scratch folder")
    args = parser.parse_args()

    try:
        paths = netlist.verilog_paths(args.inputs, args.work)
        modules = {name: [cell for cell, _, _, _ in module.instances]
                   for name, module in netlist.read_verilog(paths).items()}
        used = {cell for cells in modules.values() for cell in cells}
        tops = [args.top] if args.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            raise netlist.NetlistError(f"cannot tell the top among {sorted(modules)}")

        counts = collections.Counter()
        macros = collections.Counter()
        unknown = set()

        def add(module, copies, depth):
            if depth > 16:
                raise netlist.NetlistError(f"{module} instantiates itself")
            for cell in modules[module]:
                if cell in modules:
                    add(cell, copies, depth + 1)
                    continue
                match = netlist.KIT_SUFFIX.match(cell)
                if netlist.PHYSICAL_ONLY.match(cell):
                    continue
                if match:
                    counts[FLAVOURS[match.group("flavour")]] += copies
                elif cell in netlist.MACROS:
                    macros[cell] += copies
                else:
                    unknown.add(cell)

        add(tops[0], 1, 0)
        if unknown:
            raise netlist.NetlistError(f"cells of no kit flavour and no netlist given: {', '.join(sorted(unknown))}")
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL slvt_share: no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / total
    parts = ", ".join(f"{name} {counts[name]}" for name in ("SLVT", "LVT", "RVT", "SRAM") if counts[name])
    if macros:
        parts += "; not counted: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
    figure = f"{share:.1f}% SLVT of {total} cells in {tops[0]} ({parts}), limit {args.limit:g}%"
    if share > args.limit:
        print(f"FAIL slvt_share: {figure}")
        return 1
    print(f"PASS slvt_share: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("slvt_share", main))
