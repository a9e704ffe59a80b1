#!/usr/bin/env python3
"""One level of test logic at every SRAM macro pin.

Buffers and inverters (cells whose Liberty function copies or inverts one
input, delay cells included) count as wire. An input pin other than a clock
passes when it is driven by a register, tied off, or driven by one 2:1 test
mux. The mux is at most two levels of other cells computing s ? t : n, where
the select s is a BIST enable register and the test side t is a register, in
either polarity because the kit's flops give QN. A MUX2 cell, an AO22, or an
AOI21 with an AND2 all pass. A BIST enable is a register or port named by
--select, or a register loaded only from such a net and its reset. The
functional side n may be any net, but no test enable (--test, found the same
way) may reach it, or the pin has a second level of test logic. A mux that
synthesis has merged into functional logic fails, since its test logic can
no longer be told apart.

A read-data pin passes when everything it reaches through buffers and
inverters is a flop's D pin. An unloaded bit is noted and does not fail.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MUX_LEVELS = 2
MUX_CELLS = 4


class Checker:
    def __init__(self, design, select_pattern, test_pattern):
        self.design = design
        self.select_pattern = re.compile(select_pattern)
        self.test_pattern = re.compile(test_pattern)
        self.enable_memo = {}
        self.cone_memo = {}

    # NET CLASSES
    def driver_cell(self, net):
        driver = self.design.drivers.get(net)
        if not driver:
            return None, None, None
        instance, pin = driver
        return instance, pin, self.design.cell(instance)

    def is_register(self, net):
        _, _, cell = self.driver_cell(net)
        return cell is not None and cell.sequential and not cell.macro

    def past_buffers(self, net):
        while True:
            instance, pin, cell = self.driver_cell(net)
            if cell is None or not cell.single_input(pin):
                return net
            source = next(iter(netlist.function_pins(cell.functions[pin])))
            net = instance.pins.get(source)
            if net is None:
                return None

    def describe(self, net):
        if net is None:
            return "an open pin"
        if self.design.constant(net) is not None:
            return f"constant {self.design.constant(net)}"
        if net not in self.design.drivers:
            return f"undriven net {net}"
        instance, pin, cell = self.driver_cell(net)
        if instance is None:
            return f"input port {self.design.display(net)}"
        kind = "register" if cell.sequential and not cell.macro else ("macro" if cell.macro else "gate")
        return f"{kind} {instance.name} ({instance.cell}/{pin})"

    # MUX SEARCH
    def cut(self, net, budget, stop, variables, cells):
        """Cone of net, cut at stop, registers and ports, within budget levels."""
        if net == stop or self.design.constant(net) is not None:
            if net == stop:
                variables.add(net)
            return True
        instance, pin, cell = self.driver_cell(net)
        if cell is None or cell.sequential:
            variables.add(net)
            return net in self.design.drivers
        tree = cell.functions.get(pin)
        if tree is None:
            return False
        cost = 0 if cell.single_input(pin) else 1
        if cost > budget:
            return False
        if cost:
            cells.add(instance.name)
        for source in netlist.function_pins(tree):
            source_net = instance.pins.get(source)
            if source_net is None or not self.cut(source_net, budget - cost, stop, variables, cells):
                return False
        return True

    def value(self, net, assignment):
        if net in assignment:
            return assignment[net]
        constant = self.design.constant(net)
        if constant is not None:
            return constant
        instance, pin, cell = self.driver_cell(net)
        tree = cell.functions[pin]
        values = {source: self.value(instance.pins[source], assignment) for source in netlist.function_pins(tree)}
        return netlist.evaluate(tree, values)

    def region(self, root):
        """Nets within MUX_LEVELS gate levels behind root."""
        found = {root: 0}
        pending = [root]
        while pending:
            net = pending.pop()
            instance, pin, cell = self.driver_cell(net)
            if cell is None or cell.sequential or pin not in cell.functions:
                continue
            depth = found[net] + (0 if cell.single_input(pin) else 1)
            if depth > MUX_LEVELS:
                continue
            for source in netlist.function_pins(cell.functions[pin]):
                source_net = instance.pins.get(source)
                if source_net is not None and found.get(source_net, MUX_LEVELS + 1) > depth:
                    found[source_net] = depth
                    pending.append(source_net)
        return found

    def match_mux(self, root, functional):
        """(select, test, cells) when root is select ? test : functional, else None.

        With functional None the functional side is a constant (an unused bit),
        and a test side that is a constant is accepted as well.
        """
        variables = set()
        cells = set()
        if not self.cut(root, MUX_LEVELS, functional, variables, cells):
            return None
        if functional is not None and functional not in variables:
            return None
        if len(cells) > MUX_CELLS:
            return None
        others = sorted(variables - {functional})
        if not others or len(others) > 2 or not all(self.is_register(net) for net in others):
            return None
        if functional is None and len(others) != 2:
            return None
        for select in others:
            test = next((net for net in others if net != select), None)
            for active in (0, 1):
                for test_flip in (0, 1):
                    for functional_flip in (0, 1):
                        if self.is_mux(root, select, test, functional, active, test_flip, functional_flip):
                            return select, test, cells
        return None

    def is_mux(self, root, select, test, functional, active, test_flip, functional_flip):
        """A missing test or functional side stands for a constant, given by its flip."""
        names = [net for net in (select, test, functional) if net is not None]
        for bits in range(1 << len(names)):
            assignment = {net: bits >> index & 1 for index, net in enumerate(names)}
            if assignment[select] == active:
                expected = (assignment[test] if test else 0) ^ test_flip
            else:
                expected = (assignment[functional] if functional else 0) ^ functional_flip
            if self.value(root, assignment) != expected:
                return False
        return True

    def is_enable(self, net, pattern):
        """An input port named by pattern, or a register named by it or loaded
        only from such a net and at most one other (its reset)."""
        key = (pattern.pattern, net)
        if key in self.enable_memo:
            return self.enable_memo[key]
        result = False
        instance, _, cell = self.driver_cell(net)
        if instance is None:
            result = net in self.design.drivers and bool(pattern.search(self.design.display(net)))
        elif cell.sequential and not cell.macro:
            result = bool(pattern.search(instance.name))
            data = instance.pins.get("D")
            if not result and data is not None:
                sources = self.sources(data)
                result = len(sources) <= 2 and any(self.named(source, pattern) for source in sources)
        self.enable_memo[key] = result
        return result

    def named(self, net, pattern):
        instance, _, _ = self.driver_cell(net)
        name = instance.name if instance is not None else self.design.display(net)
        return bool(pattern.search(name))

    def sources(self, net):
        """Registers, ports and macro outputs feeding net through logic."""
        found = set()
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            instance, pin, cell = self.driver_cell(current)
            if cell is None or cell.sequential or pin not in cell.functions:
                if self.design.constant(current) is None:
                    found.add(current)
                continue
            for source in netlist.function_pins(cell.functions[pin]):
                source_net = instance.pins.get(source)
                if source_net is not None and source_net not in seen:
                    seen.add(source_net)
                    pending.append(source_net)
        return found

    def check_input(self, instance, pin):
        """(kind, detail, select) or raises ValueError with the reason."""
        net = instance.pins.get(pin)
        if net is None:
            raise ValueError("is not connected")
        root = self.past_buffers(net)
        if root is None:
            raise ValueError("is fed by an open buffer input")
        if self.design.constant(root) is not None:
            return "tied", f"constant {self.design.constant(root)}", None
        if root not in self.design.drivers:
            raise ValueError(f"is on undriven net {root}")
        if self.is_register(root):
            return "register", self.describe(root), None
        driver, _, cell = self.driver_cell(root)
        if driver is None or cell.macro:
            raise ValueError(f"is driven by {self.describe(root)}, not by a register or a test mux")
        # Nearest first, so that a second mux in series is seen as the functional side.
        candidates = sorted(self.region(root).items(), key=lambda item: (item[1], item[0]))
        wrong_select = None
        for functional in [None] + [net for net, _ in candidates if net != root]:
            found = self.match_mux(root, functional)
            if not found:
                continue
            select, test, cells = found
            if self.is_enable(select, self.select_pattern):
                return "mux", (select, test, functional, cells), select
            wrong_select = wrong_select or select
        if wrong_select:
            raise ValueError(f"has a mux whose select {self.describe(wrong_select)} "
                             f"is not loaded from {self.select_pattern.pattern}")
        sources = sorted(net for net in self.region(root) if self.is_register(net) or net in self.design.input_nets)
        names = ", ".join(self.describe(net) for net in sources[:4])
        raise ValueError(f"is driven by {self.describe(root)}, which is not one 2:1 mux of registers "
                         f"within {MUX_LEVELS} levels (registers and ports nearby: {names or 'none'})")

    def reaches_enable(self, net):
        """True when the fan-in of net, back to registers and ports, holds a test enable."""
        if net in self.cone_memo:
            return self.cone_memo[net]
        result = False
        stack = [net]
        seen = {net}
        while stack and not result:
            current = stack.pop()
            if self.cone_memo.get(current) or self.is_enable(current, self.test_pattern):
                result = True
                break
            instance, pin, cell = self.driver_cell(current)
            if cell is None or cell.sequential or pin not in cell.functions:
                continue
            for source in netlist.function_pins(cell.functions[pin]):
                source_net = instance.pins.get(source)
                if source_net is not None and source_net not in seen:
                    seen.add(source_net)
                    stack.append(source_net)
        self.cone_memo[net] = result
        return result

    def check_output(self, instance, pin):
        """Number of flops reached, 0 when unloaded; raises ValueError on logic."""
        net = instance.pins.get(pin)
        if net is None:
            return 0
        flops = 0
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            if current in self.design.output_nets:
                raise ValueError(f"reaches output port {self.design.output_nets[current][0]}")
            for load, load_pin in self.design.loads.get(current, []):
                cell = self.design.cell(load)
                outputs = cell.outputs()
                if cell.sequential and not cell.macro and load_pin == "D":
                    flops += 1
                elif len(outputs) == 1 and cell.single_input(outputs[0]):
                    next_net = load.pins.get(outputs[0])
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        pending.append(next_net)
                else:
                    raise ValueError(f"reaches {load.name} ({load.cell}/{load_pin}), which is not a flop's D pin")
        return flops


def main():
    parser = argparse.ArgumentParser(description="One test mux at each macro input, no logic behind read data.")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, or a .odb that OpenROAD writes out")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--macros", type=int, help="number of macro instances expected")
    parser.add_argument("--select", default="bist_en", help="regular expression naming the BIST enable")
    parser.add_argument("--test", default="bist_en|scan_mode|scan_en|test_mode",
                        help="regular expression naming every test enable")
    parser.add_argument("--root", default=".", help="project root, for sim/macros")
    parser.add_argument("--work", default="build/checks", help="scratch folder")
    args = parser.parse_args()

    try:
        paths = netlist.verilog_paths(args.netlists, args.work)
        library = netlist.Library(args.root)
        design = netlist.Design(netlist.read_verilog(paths), library, args.top)
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL mbist_structure: {error}")
        return 1

    checker = Checker(design, args.select, args.test)
    macros = [instance for instance in design.instances if design.cell(instance).macro]
    failures = []
    counts = {"mux": 0, "register": 0, "tied": 0}
    read_bits = 0
    unloaded = []
    muxes = []

    for instance in macros:
        cell = design.cell(instance)
        selects = set()
        for pin, direction in sorted(cell.directions.items()):
            if direction == "input" and not re.sub(r"\[\d+\]$", "", pin).endswith("clk"):
                try:
                    kind, detail, select = checker.check_input(instance, pin)
                except ValueError as reason:
                    failures.append(f"{instance.name}/{pin} {reason}")
                    continue
                counts[kind] += 1
                if kind == "mux":
                    selects.add(select)
                    muxes.append((instance, pin, detail))
            elif direction == "output":
                try:
                    flops = checker.check_output(instance, pin)
                except ValueError as reason:
                    failures.append(f"{instance.name}/{pin} {reason}")
                    continue
                if flops:
                    read_bits += 1
                else:
                    unloaded.append(f"{instance.name}/{pin}")
        names = ", ".join(checker.describe(select) for select in sorted(selects)) or "none"
        print(f"{instance.name} ({instance.cell}): select {names}")

    # more test logic behind the mux
    for instance, pin, (select, test, functional, cells) in muxes:
        if functional is not None and checker.reaches_enable(functional):
            failures.append(f"{instance.name}/{pin} has a second level of test logic: its functional side "
                            f"{checker.describe(functional)} depends on a test enable")

    if not macros:
        failures.append("no macro instance found")
    if args.macros is not None and len(macros) != args.macros:
        failures.append(f"{len(macros)} macros found, {args.macros} expected")
    if unloaded:
        print(f"note: {len(unloaded)} read-data bits drive nothing, first {unloaded[0]}")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")

    pins = sum(counts.values())
    figure = (f"{len(macros)} macros, {pins} input pins ({counts['mux']} behind one test mux, "
              f"{counts['register']} on a register, {counts['tied']} tied), {read_bits} read-data bits to flops")
    if failures:
        print(f"FAIL mbist_structure: {len(failures)} fault{'s' if len(failures) != 1 else ''}; {figure}")
        return 1
    print(f"PASS mbist_structure: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("mbist_structure", main))
