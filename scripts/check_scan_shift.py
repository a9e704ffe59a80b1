#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist in Icarus.

Chains are traced from each scan_in bit along SI pins to a scan_out bit,
through buffers and inverters. The netlist is then simulated with the kit's
cell models, scan_en and scan_mode high and every clock that reaches a chain
flop pulsing, and each chain must return every bit it was given after exactly
its number of flops, in the polarity that its QN outputs and inverters give.
"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAX_LENGTH = 300
EXTRA_BITS = 64
HALF_PERIOD_PS = 5000


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inversions = 0


def single_input_load(design, net):
    """Follow net through buffers and inverters; returns the loads found and the inversions per load."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inversions = pending.pop()
        for name in design.output_nets.get(current, []):
            found.append(("port", name, inversions))
        for load, pin in design.loads.get(current, []):
            cell = design.cell(load)
            outputs = cell.outputs()
            kind = cell.single_input(outputs[0]) if len(outputs) == 1 else None
            if cell.sequential and pin == "SI":
                found.append(("flop", load, inversions))
            elif kind:
                next_net = load.pins.get(outputs[0])
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    pending.append((next_net, inversions + (kind == "inv")))
    return found


def trace(design, scan_in_bits):
    chains = []
    errors = []
    for bit in scan_in_bits:
        chain = Chain(bit)
        net = design.find(bit)
        visited = set()
        while True:
            loads = single_input_load(design, net)
            flops = [load for load in loads if load[0] == "flop"]
            ports = [load for load in loads if load[0] == "port" and load[1].startswith("scan_out")]
            if len(flops) + len(ports) != 1:
                names = [load[1].name if load[0] == "flop" else load[1] for load in flops + ports]
                where = chain.flops[-1].name if chain.flops else bit
                errors.append(f"chain from {bit} forks or ends after {where}: it reaches {names or 'nothing'}")
                chain = None
                break
            kind, target, inversions = (flops + ports)[0]
            chain.inversions += inversions
            if kind == "port":
                chain.scan_out = target
                break
            if target.name in visited:
                errors.append(f"chain from {bit} loops at {target.name}")
                chain = None
                break
            visited.add(target.name)
            chain.flops.append(target)
            cell = design.cell(target)
            output = "QN" if "QN" in cell.directions else "Q"
            chain.inversions += output == "QN"
            net = target.pins.get(output)
            if net is None:
                errors.append(f"chain from {bit} stops at {target.name}, whose {output} is open")
                chain = None
                break
        if chain is not None:
            chains.append(chain)
    return chains, errors


def clock_ports(design, chains):
    """Input ports that clock the chain flops, through buffers, inverters and clock gates."""
    ports = set()
    for chain in chains:
        for flop in chain.flops:
            net = flop.pins.get("CLK")
            while net is not None and net not in design.input_nets:
                driver = design.drivers.get(net)
                if not driver:
                    raise netlist.NetlistError(f"clock of {flop.name} is undriven")
                instance, pin = driver
                cell = design.cell(instance)
                if cell.single_input(pin):
                    source = next(iter(netlist.function_pins(cell.functions[pin])))
                elif "CLK" in cell.directions and pin == "GCLK":
                    source = "CLK"
                else:
                    raise netlist.NetlistError(f"clock of {flop.name} comes from {instance.name} ({instance.cell})")
                net = instance.pins.get(source)
            if net is None:
                raise netlist.NetlistError(f"clock of {flop.name} is open")
            ports.add(design.display(net))
    return ports


def chain_index(port_bit):
    match = re.search(r"\[(\d+)\]$", port_bit)
    return int(match.group(1)) if match else 0


def read_flow_report(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif line.strip() and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise netlist.NetlistError(f"{path}: cannot read {line.strip()!r}")
    return chains


def write_bench(path, module, clocks, pattern_file, cycles):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    for name in module.ports:
        width = ""
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            width = f"[{msb}:{lsb}] "
        direction = module.directions[module.bits(name)[0]]
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {width}{name};")
        connections.append(f".{name}({name})")
    scan_in = module.ranges.get("scan_in", (0, 0))
    lines += [f"  {module.name} dut ({', '.join(connections)});",
              f"  reg [{scan_in[0]}:{scan_in[1]}] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);"]
    for name in module.ports:
        if module.directions[module.bits(name)[0]] == "output" or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "scan_mode") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              f"      #{HALF_PERIOD_PS - 1000};",
              "      $display(\"OUT %0d %b\", cycle, scan_out);"]
    lines += [f"      {clock} = 1'b1;" for clock in sorted(clocks)]
    lines += [f"      #{HALF_PERIOD_PS};"]
    lines += [f"      {clock} = 1'b0;" for clock in sorted(clocks)]
    lines += ["      #1000;", "    end", "    $display(\"DONE\");", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("netlists", nargs="+", help="stitched gate-level Verilog, or a .odb")
    parser.add_argument("--top", help="top module (default: the one nobody instantiates)")
    parser.add_argument("--chains", help="the flow's chain report, compared with the traced chains")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        paths = netlist.verilog_paths(args.netlists, args.work)
        library = netlist.Library(args.root)
        modules = netlist.read_verilog(paths)
        design = netlist.Design(modules, library, args.top)
        module = modules[design.top]
        scan_in_bits = [bit for bit in module.bits("scan_in") if bit in module.directions]
        if not scan_in_bits or "scan_out" not in module.ports:
            raise netlist.NetlistError(f"{design.top} has no scan_in and scan_out ports")

        chains, errors = trace(design, scan_in_bits)
        chained = {flop.name for chain in chains for flop in chain.flops}
        scan_flops = [instance for instance in design.instances
                      if design.cell(instance).sequential and not design.cell(instance).macro]
        loose = [instance.name for instance in scan_flops if instance.name not in chained]
        if loose:
            errors.append(f"{len(loose)} flops are on no chain, first {loose[0]}")
        for chain in chains:
            if len(chain.flops) > args.max_length:
                errors.append(f"chain {chain.scan_in} holds {len(chain.flops)} flops, over {args.max_length}")
        if args.chains:
            expected = read_flow_report(args.chains)
            for chain in chains:
                index = chain_index(chain.scan_in)
                names = [flop.name for flop in chain.flops]
                if index in expected and expected[index] != names:
                    errors.append(f"chain {chain.scan_in} differs from the flow's report "
                                  f"({len(names)} flops traced, {len(expected[index])} listed)")
            traced = {chain_index(chain.scan_in) for chain in chains if chain.flops}
            for index in sorted(set(expected) - traced):
                errors.append(f"the flow's chain {index} was not traced")
        clocks = clock_ports(design, chains)

        # SIMULATION
        longest = max((len(chain.flops) for chain in chains), default=0)
        cycles = 2 * longest + EXTRA_BITS
        width = len(scan_in_bits)
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
        pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
        with open(pattern_file, "w") as stream:
            for row in pattern:
                stream.write("".join(str(value) for value in row) + "\n")
        bench = os.path.join(args.work, "scan_shift_tb.v")
        write_bench(bench, module, clocks, pattern_file, cycles)
        models = netlist.write_cell_models(library, os.path.join(args.work, "cells"))
        macros = [os.path.join(args.root, "sim/macros", f"{name}.v") for name in netlist.MACROS]
        macros = [path for path in macros if os.path.exists(path)]
        image = os.path.join(args.work, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + paths + models + macros
        result = subprocess.run(compile_command, capture_output=True, text=True)
        if result.returncode != 0:
            raise netlist.NetlistError(f"iverilog failed: {result.stderr.strip()[-600:]}")
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=3600)
        with open(os.path.join(args.work, "scan_shift.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        samples = {}
        for line in result.stdout.splitlines():
            match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line)
            if match:
                samples[int(match.group(1))] = match.group(2)
        if result.returncode != 0 or "DONE" not in result.stdout or len(samples) != cycles:
            raise netlist.NetlistError(f"simulation did not finish ({len(samples)} of {cycles} cycles), see {args.work}/scan_shift.log")
    except (netlist.NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # COMPARE
    out_bits = module.bits("scan_out")
    in_position = {bit: index for index, bit in enumerate(scan_in_bits)}
    for chain in chains:
        length = len(chain.flops)
        source = in_position[chain.scan_in]
        column = out_bits.index(chain.scan_out)
        polarity = chain.inversions % 2
        wrong = 0
        unknown = 0
        for cycle in range(length, cycles):
            value = samples[cycle][column]
            if value not in "01":
                unknown += 1
            elif int(value) != pattern[cycle - length][source] ^ polarity:
                wrong += 1
        shifted = cycles - length
        status = "ok" if wrong == 0 and unknown == 0 else f"{wrong} wrong, {unknown} unknown"
        print(f"{chain.scan_in} -> {chain.scan_out}: {length} flops, "
              f"{'inverting' if polarity else 'true'}, {shifted} bits compared, {status}")
        if wrong or unknown:
            latency = None
            for delay in range(0, cycles - EXTRA_BITS // 2):
                if all(samples[cycle][column] in "01" and
                       int(samples[cycle][column]) ^ pattern[cycle - delay][source] == polarity
                       for cycle in range(delay, cycles)):
                    latency = delay
                    break
            seen = f"bits come out after {latency} cycles" if latency is not None else "bits are lost"
            errors.append(f"chain {chain.scan_in}: {seen}, expected {length}")

    total = sum(len(chain.flops) for chain in chains)
    longest = max((len(chain.flops) for chain in chains), default=0)
    figure = (f"{len(chains)} chains, {total} flops, longest {longest} (limit {args.max_length}), "
              f"clocks {', '.join(sorted(clocks)) or 'none'}")
    for error in errors[:30]:
        print(f"  {error}")
    if errors:
        print(f"FAIL scan_shift: {len(errors)} fault{'s' if len(errors) != 1 else ''}; {figure}")
        return 1
    print(f"PASS scan_shift: {figure}, every bit out after exactly its chain length")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("scan_shift", main))
