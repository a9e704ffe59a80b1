#!/usr/bin/env python3
"""No control output is X or Z after both resets at their minimum length.

Icarus runs tests/reset_x_tb.sv around the top RTL from an all-X start. Each
run holds both reset pins for their minimum lengths and samples every control
output mid-cycle from the release of its domain's reset until the core has
been ready for a while. Netlists given with --netlist take the place of the
RTL of the modules that they define, with the kit's cell models, so a
partition's netlist can run inside the RTL top and the final netlists alone.
"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# name, fabric clock phase, delay of the fabric reset (ps)
RUNS = [
    ("together", 0, 0),
    ("fabric_phase", 1300, 0),
    ("fabric_later", 600, 9000),
]


def used_rtl(files, top, replaced):
    """Packages, and the files of the modules below top that no netlist replaces.

    Each RTL file holds one module of its own name. Files that are never
    instantiated stay out, so that a netlist also spares Icarus the RTL below it.
    """
    texts = {}
    for path in files:
        with open(path) as stream:
            texts[path] = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    modules = {os.path.basename(path).split(".")[0]: path for path in files}
    packages = [path for path, text in texts.items() if re.search(r"^\s*package\s", text, re.M)]
    if top not in modules:
        raise netlist.NetlistError(f"no RTL file for the top {top}")
    used = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in replaced or modules[name] in used:
            continue
        used.append(modules[name])
        for child in re.findall(r"\b(\w+)\s+\w+\s*\(", texts[modules[name]]):
            if child in modules and child != name:
                pending.append(child)
    return packages + [path for path in used if path not in packages]


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in Icarus.")
    parser.add_argument("--netlist", nargs="+", help="gate-level Verilog or .odb of the top or of partitions")
    parser.add_argument("--sources", nargs="+", help="Verilog or SystemVerilog in place of the design's RTL")
    parser.add_argument("--top-ports-only", action="store_true", help="probe no partition ports (flat netlists)")
    parser.add_argument("--design", default="designs/elevation_accumulator.json")
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles after both releases")
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", default="build/checks/reset_x")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    bench = os.path.join(root, "tests/reset_x_tb.sv")
    try:
        os.makedirs(args.work, exist_ok=True)
        include = []
        netlists = netlist.verilog_paths(args.netlist or [], args.work)
        defined = set(netlist.read_verilog(netlists)) if netlists else set()
        if args.sources:
            sources = list(args.sources)
        else:
            with open(os.path.join(root, args.design)) as stream:
                design = json.load(stream)
            include = [os.path.join(root, path) for path in design.get("inc") or []]
            sources = used_rtl([os.path.join(root, path) for path in design["files"]], design["top"], defined)
        if netlists:
            library = netlist.Library(root)
            sources += netlists + netlist.write_cell_models(library, os.path.join(args.work, "cells"))
        sources += [os.path.join(root, "sim/macros", f"{name}.v") for name in netlist.MACROS]
        for path in sources + [bench]:
            if not os.path.exists(path):
                raise netlist.NetlistError(f"{path} does not exist")

        # Concurrent assertions are left out, since Icarus cannot run them.
        image = os.path.join(args.work, "reset_x.vvp")
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "reset_x_tb"]
        command += [f"-I{path}" for path in include]
        if args.top_ports_only:
            command.append("-DTOP_PORTS_ONLY")
        command += sources + [bench]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.work, "compile.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
            raise netlist.NetlistError(f"iverilog failed: {' | '.join(errors[:4]) or result.stderr.strip()[-300:]}")
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_x: {error}")
        return 1

    failures = 0
    totals = [0, 0]
    for name, phase, delay in RUNS:
        command = ["vvp", "-n", image, f"+fabric_phase_ps={phase}", f"+fabric_delay_ps={delay}", f"+cycles={args.cycles}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            print(f"{name}: simulation timed out")
            failures += 1
            continue
        log = os.path.join(args.work, f"{name}.log")
        with open(log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        unknown = [line for line in result.stdout.splitlines() if line.startswith("UNKNOWN")]
        match = re.search(r"^RESULT core_samples (\d+) fabric_samples (\d+) unknown (\d+) ready_cycle (-?\d+)$",
                          result.stdout, re.M)
        if result.returncode != 0 or not match:
            print(f"{name}: simulation ended without a result, see {log}")
            failures += 1
            continue
        core, fabric, count, ready_cycle = (int(value) for value in match.groups())
        totals[0] += core
        totals[1] += fabric
        readiness = f"disp_tready high {ready_cycle} cycles after release" if ready_cycle >= 0 else "disp_tready never high"
        print(f"{name}: {core} core and {fabric} fabric samples, {count} unknown; {readiness}")
        for line in unknown:
            print(f"  {line[len('UNKNOWN '):]}")
        if count or unknown:
            failures += 1

    figure = f"{len(RUNS)} runs, {totals[0]} core and {totals[1]} fabric samples of the control outputs"
    if failures:
        print(f"FAIL reset_x: {failures} of {len(RUNS)} runs with unknown outputs or no result; {figure}")
        return 1
    print(f"PASS reset_x: {figure}, none X or Z")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("reset_x", main))
