#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ANONYMOUS = re.compile(r"^_\d+_$")
UNIT_PREFIX = re.compile(r"^([A-Za-z_]\w*)[./]")
RTL_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", re.M | re.S)

# Cells that placement, clock tree, repair and the project's own ECO steps add,
# by instance name. Each pattern is shown in the table.
ADDED = (
    ("clock tree", "``clkbuf_*``, ``clkload*``, ``delaybuf_*``", re.compile(r"^(clkbuf_|clkload\d|delaybuf_)")),
    ("hold buffers", "``hold<n>``", re.compile(r"^hold\d+$")),
    ("placement repair buffers", "``place<n>``", re.compile(r"^place\d+$")),
    ("fanout buffers", "``fanout<n>``", re.compile(r"^fanout\d+$")),
    ("slew buffers", "``load_slew<n>``", re.compile(r"^load_slew\d+$")),
    ("long-wire buffers", "``wire<n>``", re.compile(r"^wire\d+$")),
    ("timing rebuffers", "``rebuffer<n>``, ``split<n>``", re.compile(r"^(rebuffer|split)\d+$")),
    ("capacitance and length buffers", "``max_cap<n>``, ``max_length<n>``", re.compile(r"^(max_cap|max_length)\d+$")),
    ("port buffers", "``input<n>``, ``output<n>``", re.compile(r"^(input|output)\d+$")),
    ("south strip buffers", "``strip_far_<n>``", re.compile(r"^strip_far_\d+$")),
    ("tie cells", "``TIEHI``, ``TIELO`` named ``<load>_<n>``", None),
)
TIE = re.compile(r"^TIE(HI|LO)")


class CountError(Exception):
    pass


# NETLIST
class Leaf:
    __slots__ = ("name", "cell", "kind", "pins", "label", "sequential")

    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind        # kit, physical, macro or partition
        self.pins = []          # (pin, net, direction), direction None for a partition pin
        self.label = None
        self.sequential = False


class Flat:
    def __init__(self, path, library, partitions):
        if not os.path.exists(path):
            raise CountError(f"{path} does not exist")
        try:
            modules = netlist.read_verilog([path])
        except (netlist.NetlistError, ValueError, IndexError) as error:
            raise CountError(f"{path} cannot be read: {error}")
        used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CountError(f"{path}: cannot tell the top module among {sorted(tops)}")
        self.path = path
        self.top = tops[0]
        self.library = library
        self.partitions = partitions
        self.parent = {}
        self.leaves = []
        self.unknown = set()
        top = modules[self.top]
        self.expand(modules, top, "", {}, 0)
        if self.unknown:
            raise CountError(f"{path}: cells of no kit, macro or partition: {', '.join(sorted(self.unknown))}")
        self.input_nets = {self.find(bit) for bit, direction in top.directions.items() if direction == "input"}
        self.connect()
        self.total = self.kit_cells(modules, self.top, 0)

    def kit_cells(self, modules, name, depth):
        if depth > 16:
            raise CountError(f"{self.path}: {name} instantiates itself")
        total = 0
        for cell, _, _, _ in modules[name].instances:
            if cell in modules:
                total += self.kit_cells(modules, cell, depth + 1)
            elif netlist.KIT_SUFFIX.match(cell) and not netlist.PHYSICAL_ONLY.match(cell):
                total += 1
        return total

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second in (netlist.CONST0, netlist.CONST1):
            first, second = second, first
        self.parent[second] = first

    def expand(self, modules, module, prefix, outside, depth):
        if depth > 16:
            raise CountError(f"{self.path}: {module.name} instantiates itself")

        def net(bit):
            if bit in (netlist.CONST0, netlist.CONST1):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(net(left_bit), net(right_bit))

        for cell_name, name, connections, line in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                inside = {}
                for pin, bits in connections.items():
                    pin_bits = child.bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise CountError(f"{self.path}:{line}: {name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        inside[pin_bit] = self.find(net(bit))
                self.expand(modules, child, f"{prefix}{name}/", inside, depth + 1)
                continue

            if netlist.PHYSICAL_ONLY.match(cell_name):
                self.leaves.append(Leaf(prefix + name, cell_name, "physical"))
                continue

            if cell_name in self.partitions:
                leaf = Leaf(prefix + name, cell_name, "partition")
                for pin, bits in connections.items():
                    leaf.pins += [(pin, net(bit), None) for bit in bits]
                self.leaves.append(leaf)
                continue

            cell = self.library.find(cell_name)
            if cell is None:
                self.unknown.add(cell_name)
                continue
            leaf = Leaf(prefix + name, cell_name, "macro" if cell.macro else "kit")
            leaf.sequential = cell.sequential
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in cell.directions:
                    leaf.pins.append((pin, net(bits[0]), cell.directions[pin]))
                    continue
                for index, bit in enumerate(reversed(bits)):
                    direction = cell.directions.get(f"{pin}[{index}]")
                    if direction is None:
                        raise CountError(f"{self.path}:{line}: {cell_name} has no pin {pin}[{index}]")
                    leaf.pins.append((f"{pin}[{index}]", net(bit), direction))
            self.leaves.append(leaf)

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for leaf in self.leaves:
            leaf.pins = [(pin, self.find(net), direction) for pin, net, direction in leaf.pins]
            for pin, net, direction in leaf.pins:
                if direction is not None and direction != "input":
                    self.drivers[net] = leaf

        # partition pins drive the nets that nothing else drives
        for leaf in self.leaves:
            if leaf.kind != "partition":
                continue
            resolved = []
            for pin, net, direction in leaf.pins:
                driven = net in self.drivers or net in self.input_nets or net in (netlist.CONST0, netlist.CONST1)
                direction = "input" if driven else "output"
                if direction == "output":
                    self.drivers[net] = leaf
                resolved.append((pin, net, direction))
            leaf.pins = resolved

        for leaf in self.leaves:
            for pin, net, direction in leaf.pins:
                if direction == "input":
                    self.loads.setdefault(net, []).append(leaf)


# ATTRIBUTION
def unit_of_name(name):
    match = UNIT_PREFIX.match(name)
    return match.group(1) if match else None


def added_kind(leaf):
    # tie repair names a tie after the pin that it feeds, unit prefix included
    if TIE.match(leaf.cell) and not ANONYMOUS.match(leaf.name):
        return "tie cells"
    for kind, patterns, expression in ADDED:
        if expression is not None and expression.match(leaf.name):
            return kind
    return None


def cone(start, step, index):
    """Labels of the registers and macros reached from each combinational cell."""
    found = {}
    for origin in start:
        if id(origin) in found:
            continue
        stack = [(origin, False)]
        while stack:
            leaf, done = stack.pop()
            key = id(leaf)
            if done:
                mask = 0
                for neighbour in step(leaf):
                    if neighbour.kind == "kit" and not neighbour.sequential:
                        mask |= found.get(id(neighbour), 0)
                    elif neighbour.label is not None:
                        mask |= 1 << index[neighbour.label]
                found[key] = mask
                continue
            if key in found:
                continue
            # a combinational loop is cut where it closes
            found[key] = 0
            stack.append((leaf, True))
            for neighbour in step(leaf):
                if neighbour.kind == "kit" and not neighbour.sequential and id(neighbour) not in found:
                    stack.append((neighbour, False))
    return found


# Synthesis flattens each level and keeps names only on registers and macros. A
# cell without a name is counted with the unit whose registers and macro pins it
# feeds, and where it feeds several units, with the unit whose registers drive it.
def attribute(flat, own):
    """Row of every standard cell: unit, the level's own logic, or the kind of added cell."""
    rows = {}
    labels = [own]
    for leaf in flat.leaves:
        if leaf.kind in ("macro", "kit"):
            unit = None if added_kind(leaf) else unit_of_name(leaf.name)
            if unit is None and leaf.kind == "kit" and leaf.sequential and not ANONYMOUS.match(leaf.name) \
                    and added_kind(leaf) is None:
                unit = own
            leaf.label = unit
            if unit is not None and unit not in labels:
                labels.append(unit)
    index = {label: position for position, label in enumerate(labels)}

    def fanout(leaf):
        for pin, net, direction in leaf.pins:
            if direction != "input":
                yield from flat.loads.get(net, ())

    def fanin(leaf):
        for pin, net, direction in leaf.pins:
            if direction == "input" and net in flat.drivers:
                yield flat.drivers[net]

    cells = [leaf for leaf in flat.leaves if leaf.kind == "kit"]
    loose = [leaf for leaf in cells if leaf.label is None and added_kind(leaf) is None]
    forward = cone(loose, fanout, index)
    backward = cone(loose, fanin, index)

    def single(mask):
        if mask and mask & (mask - 1) == 0:
            return labels[mask.bit_length() - 1]
        return None

    for leaf in cells:
        if leaf.label is not None:
            rows[leaf.name] = leaf.label
            continue
        kind = added_kind(leaf)
        if kind is not None:
            rows[leaf.name] = ("added", kind)
            continue
        ahead = forward[id(leaf)]
        behind = backward[id(leaf)]
        unit = single(ahead) or single(ahead & behind) or single(behind)
        if unit is None:
            unit = ("shared", "several units") if ahead | behind else own
        rows[leaf.name] = unit
    return rows


def count(flat, own):
    rows = attribute(flat, own)
    tally = {}
    for row in rows.values():
        tally[row] = tally.get(row, 0) + 1
    total = flat.total
    if total == 0:
        raise CountError(f"{flat.path}: no standard cells")
    if sum(tally.values()) != total:
        raise CountError(f"{flat.path}: the rows hold {sum(tally.values())} cells, the netlist {total}")
    physical = {}
    macros = {}
    partitions = {}
    for leaf in flat.leaves:
        if leaf.kind == "physical":
            physical[leaf.cell] = physical.get(leaf.cell, 0) + 1
        elif leaf.kind == "macro":
            macros[leaf.name] = leaf.cell
        elif leaf.kind == "partition":
            partitions[leaf.name] = leaf.cell
    return tally, total, physical, macros, partitions


# TABLE
def rtl_units(path):
    if not path:
        return [], {}
    if not os.path.exists(path):
        raise CountError(f"{path} does not exist")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    found = RTL_INSTANCE.findall(text)
    if not found:
        raise CountError(f"{path}: no u_ instances")
    return [name for _, name in found], dict((name, module) for module, name in found)


def figure(value):
    return f"{value:,}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def report(args, synth, final):
    order, modules = rtl_units(args.rtl)
    own = f"{args.level} own logic"
    synth_runs, final_runs = (args.runs.split(",") + [""])[:2] if args.runs else ("", "")
    synth_tally, synth_total, _, synth_macros, synth_partitions = synth
    final_tally, final_total, physical, final_macros, final_partitions = final

    units = [name for name in order if name not in args.partition and modules.get(name) not in args.partition]
    found = {row for row in list(synth_tally) + list(final_tally) if isinstance(row, str) and row != own}
    units += sorted(found - set(units))
    added = {row for row in list(synth_tally) + list(final_tally) if isinstance(row, tuple)}

    heading = "After synthesis" + (f" ({synth_runs})" if synth_runs else "")
    closing = "Final netlist" + (f" ({final_runs})" if final_runs else "")
    rows = [("Unit", heading, closing, "Share of level")]

    def line(label, row):
        before = synth_tally.get(row, 0)
        after = final_tally.get(row, 0)
        rows.append((label, figure(before), figure(after), f"{100.0 * after / final_total:.1f}%"))

    quiet = []
    for unit in units:
        if synth_tally.get(unit, 0) == 0 and final_tally.get(unit, 0) == 0:
            quiet.append(unit)
            continue
        line(f"``{unit}``", unit)
    line(f"{args.level} (own registers and glue)", own)
    if ("shared", "several units") in added:
        line("shared by several units", ("shared", "several units"))
    for kind, patterns, _ in ADDED:
        if ("added", kind) in added:
            line(f"{kind} ({patterns})", ("added", kind))
    rows.append(("Total", figure(synth_total), figure(final_total), "100.0%"))

    title = f"{args.level}"
    out = [title, "-" * len(title), "", table(rows), ""]

    notes = []
    macros = sorted(set(synth_macros.values()) | set(final_macros.values()))
    if final_macros or synth_macros:
        listing = ", ".join(f"{sum(1 for cell in final_macros.values() if cell == name)} ``{name}``" for name in macros)
        notes.append(f"Macros, not counted as cells: {listing}.")
    if final_partitions or synth_partitions:
        listing = ", ".join(f"``{name}`` ({cell})" for name, cell in sorted(final_partitions.items()))
        notes.append(f"Partition instances, not counted as cells: {listing}.")
    if physical:
        listing = ", ".join(f"{number:,} {cell}" for cell, number in sorted(physical.items()))
        notes.append(f"Physical-only cells, not counted: {listing}.")
    else:
        notes.append("The final netlist lists no tap, filler or decap cell, so none is counted.")
    if quiet:
        listing = ", ".join(f"``{unit}``" for unit in quiet)
        notes.append(f"No register or named cell of {listing} is left after synthesis, so its cells are "
                     "counted with the registers around it.")
    notes.append("Registers and macros are counted by the unit in their instance names. Other cells "
                 "from synthesis go to the unit whose registers and macro pins they feed, or, where "
                 "they feed several, to the unit whose registers drive them. Cells added after "
                 "synthesis are counted by their instance names.")
    out += notes + [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Standard cells per unit after synthesis and in the final netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist (synth.v)")
    parser.add_argument("--final", required=True, help="final netlist (final.v)")
    parser.add_argument("--rtl", help="the level's RTL top, for the order of its units")
    parser.add_argument("--partition", nargs="*", default=[], help="modules that are hardened partitions")
    parser.add_argument("--runs", help="run names of the two netlists, as SYNTH,FINAL")
    args = parser.parse_args()

    try:
        library = netlist.Library(ROOT)
        partitions = set(args.partition)
        counts = []
        for path in (args.synth, args.final):
            flat = Flat(path, library, partitions)
            if flat.top != args.level:
                raise CountError(f"{path}: top module is {flat.top}, not {args.level}")
            counts.append(count(flat, f"{args.level} own logic"))
        text = report(args, counts[0], counts[1])
    except (CountError, netlist.NetlistError, OSError) as error:
        print(f"FAIL cell_counts: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("cell_counts", main))
