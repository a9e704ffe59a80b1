#!/usr/bin/env python3
"""Release record of the hand-off views (make handoff-record).

Lists every file that 'make handoff' wrote for each level with its size and
SHA-256, where each Liberty view comes from (standard-cell corner, parasitics,
clock pin slew, the views of the partitions inside it), the range of its
delays, and which views rest on the SRAMs' typical-only models. It reads the
hand-off folder, each level's vars.sh and final netlist, and fails on a
missing or unexpected file, a view without its corner's libraries, a fast
view whose delays are not below the typical view's or a typical view's not
below the slow view's, or a netlist without SRAMs where a level names SRAM
Liberty files.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys

LEVELS = ["grid_tile", "front_end", "elevation_accumulator"]
PARTITIONS = ["grid_tile", "front_end"]
MODES = ["func", "mbist", "shift"]
CORNERS = {
    # view corner: (ORFS variable of its cell libraries, ASAP7 corner tag)
    "slow": ("WC_NLDM_LIB_FILES", "SS"),
    "fast": ("BC_NLDM_LIB_FILES", "FF"),
    "typical": ("TC_NLDM_LIB_FILES", "TT"),
}
# Clock pin slew that flow/lib/views.tcl sets on a partition's clock port.
PARTITION_SLEW_PS = {"slow": 110, "typical": 105, "fast": 100}


class RecordError(Exception):
    pass


def expected_files(level):
    files = [("final.gds", "GDS"), ("final.v", "netlist"), ("final.spef", "SPEF"),
             (f"{level}.lef", "LEF")]
    files += [(f"{level}_{corner}.lib", f"Liberty, {corner}") for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", f"SDC, {mode} mode") for mode in MODES]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_vars(path):
    if not os.path.isfile(path):
        raise RecordError(f"missing {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^export (\w+)="?(.*?)"?$', line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    return values


def nominal(path):
    """nom_voltage and nom_temperature of a Liberty file, plain or gzipped."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", head)
    if not voltage or not temperature:
        raise RecordError(f"{path}: no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def cell_corner(values, corner, flow_home):
    variable, tag = CORNERS[corner]
    if variable not in values:
        raise RecordError(f"vars.sh has no {variable}")
    files = [f.replace("${FLOW_HOME}", flow_home) for f in values[variable].split()]
    cells = [f for f in files if os.path.basename(f).startswith("asap7sc7p5t_")]
    if not cells:
        raise RecordError(f"{variable} names no ASAP7 standard-cell library")
    wrong = [f for f in cells if f"_{tag}_" not in os.path.basename(f)]
    if wrong:
        raise RecordError(f"{variable} names {os.path.basename(wrong[0])}, not a {tag} library")
    voltages = sorted({nominal(f) for f in cells})
    if len(voltages) != 1:
        raise RecordError(f"{variable}: libraries at different conditions {voltages}")
    voltage, temperature = voltages[0]
    thresholds = sorted({re.search(r"_(R|L|SL)VT_", os.path.basename(f)).group(1) + "VT"
                         for f in cells if re.search(r"_(R|L|SL)VT_", os.path.basename(f))})
    return f"ASAP7 {tag} ({voltage:g} V, {temperature:g} C), {', '.join(thresholds)}"


DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path")


def view_delays(path):
    """{(pin, related pin, timing type, table): values} of every delay table of a Liberty view."""
    with open(path) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    delays = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        for part in text[match.end():end].split("timing()")[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", part)
            if not kind:
                raise RecordError(f"{path}: pin {match.group(1)} has a timing group without timing_type")
            if kind.group(1) not in DELAY_TYPES:
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', part)
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\(\w+\)\s*\{.*?values\("([^"]*)"\)', part, re.S)
                if not found:
                    raise RecordError(f"{path}: pin {match.group(1)} {kind.group(1)} has no {table} values")
                key = (match.group(1), related.group(1) if related else "", kind.group(1), table)
                delays[key] = [float(value) for value in found.group(1).split(",")]
    if not delays:
        raise RecordError(f"{path}: no delay arcs")
    return delays


def corner_order(folder, level):
    """Every delay of the fast view below the typical view's, and that below the slow view's.

    write_timing_model with several corners loaded gave a fast view the slow
    corner's delays, which would hide hold misses where the view is used.
    Returns the clock-to-output and clock tree path ranges per corner.
    """
    views = {corner: view_delays(os.path.join(folder, f"{level}_{corner}.lib")) for corner in CORNERS}
    for corner in ("fast", "typical"):
        if set(views[corner]) != set(views["slow"]):
            raise RecordError(f"{level}_{corner}.lib and {level}_slow.lib have different delay arcs")
    for key, slow in views["slow"].items():
        for lower, higher in (("fast", "typical"), ("typical", "slow")):
            below, above = views[lower][key], views[higher][key]
            if len(below) != len(above):
                raise RecordError(f"{level}_{lower}.lib: {key[0]} {key[2]} {key[3]} has another table size")
            for first, second in zip(below, above):
                if first >= second:
                    raise RecordError(f"{level}_{lower}.lib: {key[0]} {key[2]} {key[3]} {first:g} ps "
                                      f"is not below {level}_{higher}.lib's {second:g} ps")
    ranges = {}
    for corner, delays in views.items():
        outputs = [values[0] for key, values in delays.items() if key[2] == "rising_edge"]
        tree = [values[0] for key, values in delays.items() if key[2].endswith("clock_tree_path")]
        if not outputs or not tree:
            raise RecordError(f"{level}_{corner}.lib: no clock-to-output or clock tree path arc")
        ranges[corner] = (len(delays), min(outputs), max(outputs), min(tree), max(tree))
    return ranges


def sram_models(values, netlist, flow_home):
    """{macro: (count, nominal conditions)} for the SRAM Liberty files of a level."""
    files = [f.replace("${FLOW_HOME}", flow_home) for f in values.get("ADDITIONAL_LIBS", "").split()]
    with open(netlist) as handle:
        text = handle.read()
    models = {}
    for path in files:
        name = os.path.basename(path).split(".")[0]
        count = len(re.findall(rf"^\s*{re.escape(name)}\s", text, re.M))
        if count == 0:
            raise RecordError(f"{netlist}: no instance of {name}, whose Liberty file the level names")
        models[name] = (count, nominal(path))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--handoff", required=True, help="folder that make handoff wrote")
    parser.add_argument("--build", required=True, help="build folder with each level's vars.sh")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--title", required=True, help="first line of the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        # Every file first, then what the files say.
        for level in LEVELS:
            for name, _ in expected_files(level):
                path = os.path.join(args.handoff, level, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise RecordError(f"missing or empty {path}")
        orders = {level: corner_order(os.path.join(args.handoff, level), level) for level in LEVELS}
        sections = []
        for level in LEVELS:
            folder = os.path.join(args.handoff, level)
            if not os.path.isdir(folder):
                raise RecordError(f"missing {folder}")
            expected = expected_files(level)
            present = sorted(os.listdir(folder))
            names = [name for name, _ in expected]
            extra = [name for name in present if name not in names]
            if extra:
                raise RecordError(f"{folder}: unexpected {', '.join(extra)}")
            rows = []
            for name, kind in expected:
                path = os.path.join(folder, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise RecordError(f"missing or empty {path}")
                rows.append((f"{level}/{name}", kind, os.path.getsize(path), sha256(path)))
            values = read_vars(os.path.join(args.build, level, "vars.sh"))
            srams = sram_models(values, os.path.join(folder, "final.v"), args.flow_home)
            views = []
            for corner in CORNERS:
                source = cell_corner(values, corner, args.flow_home)
                slew = (f"{PARTITION_SLEW_PS[corner]} ps at clk" if level in PARTITIONS
                        else "ideal edge at core_clk and fabric_clk")
                inner = ("" if level in PARTITIONS else
                         ", with " + " and ".join(f"{p}_{corner}.lib" for p in PARTITIONS))
                views.append((f"{level}_{corner}.lib", source, slew, inner))
            sections.append((level, rows, views, srams))
    except (RecordError, OSError) as error:
        print(f"FAIL handoff record: {error}")
        return 1

    lines.append(args.title)
    lines.append("Generated by scripts/handoff_record.py (make handoff-record) from the hand-off folder; not edited by hand.")
    lines.append("")
    lines.append("FILES")
    width = max(len(row[0]) for _, rows, _, _ in sections for row in rows)
    lines.append(f"{'file':<{width}}  {'kind':<18} {'bytes':>11}  sha256")
    total = 0
    for _, rows, _, _ in sections:
        for name, kind, size, digest in rows:
            lines.append(f"{name:<{width}}  {kind:<18} {size:>11}  {digest}")
            total += size
    lines.append(f"{sum(len(rows) for _, rows, _, _ in sections)} files, {total} bytes")
    lines.append("")
    lines.append("LIBERTY VIEWS")
    lines.append("Each view is written by write_timing_model from the level's final database with its final SPEF")
    lines.append("(OpenROAD extraction with the platform's one set of RC rules), one corner a session (flow/lib/views.tcl).")
    for level, _, views, _ in sections:
        for name, source, slew, inner in views:
            lines.append(f"{level}/{name}: {source}; parasitics final.spef; clock {slew}{inner}")
    lines.append("")
    lines.append("DELAYS BY CORNER")
    lines.append("Every delay table entry of each fast view lies below the typical view's, and that below the slow")
    lines.append("view's. Clock to output and clock tree path at the tables' first index, in ps:")
    for level in LEVELS:
        for corner in CORNERS:
            count, low, high, tree_low, tree_high = orders[level][corner]
            lines.append(f"{level}_{corner}.lib: {count} delay tables, clock to output {low:.1f} to {high:.1f}, "
                         f"clock tree path {tree_low:.1f} to {tree_high:.1f}")
    lines.append("")
    lines.append("SRAM MODELS")
    lines.append("The SRAM Liberty files have one condition each, so every Liberty view above, at every corner, times its")
    lines.append("SRAMs (and the top's, its partitions' SRAMs) on these typical-only models; the constraints derate them")
    lines.append("by 10% each way.")
    for level, _, _, srams in sections:
        for name, (count, (voltage, temperature)) in srams.items():
            lines.append(f"{level}: {count} x {name}, typical only ({voltage:g} V, {temperature:g} C)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS handoff record: {sum(len(rows) for _, rows, _, _ in sections)} files of "
          f"{len(sections)} levels, {total} bytes, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
