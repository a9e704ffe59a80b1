#!/usr/bin/env python3
# Run with openroad -python: make mbist-map.

import argparse
import hashlib
import math
import os
import re
import sys

import odb

MACROS = ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64", "fakeram7_256x32")
KEYWORDS = {"module", "if", "case", "for", "function", "task", "assign", "return", "begin", "end", "else"}


class MapError(Exception):
    pass


# RTL READING
def read_text(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.dimensions = {}
        self.instances = {}
        for dims, signal in re.findall(r"\blogic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[,;)=]", text):
            self.dimensions.setdefault(signal, re.findall(r"\[([^\]]+)\]", dims))
        for header in re.finditer(r"^[ \t]*(\w+)[ \t]+(\w+)[ \t]*\([ \t]*$", text, flags=re.M):
            if header.group(1) in KEYWORDS:
                continue
            ports = {}
            for item in split_top(enclosed(text, header.end() - 1)):
                connection = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item.strip(), flags=re.S)
                if connection:
                    ports[connection.group(1)] = connection.group(2).strip()
            if ports:
                self.instances[header.group(2)] = (header.group(1), ports)

    def width(self, signal):
        if signal not in self.dimensions:
            raise MapError(f"{self.name}: no declaration of {signal}")
        return [dimension_size(text) for text in self.dimensions[signal]]

    def find(self, pattern, what):
        found = re.search(pattern, self.text, flags=re.S)
        if not found:
            raise MapError(f"{self.name} ({self.path}): no {what}")
        return found


def enclosed(text, start):
    """Text inside the parenthesis that opens at start."""
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    raise MapError("unbalanced parentheses")


def split_top(text):
    """Items of a list, split at the commas outside any bracket."""
    items, depth, start = [], 0, 0
    for position, character in enumerate(text):
        depth += {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append(text[start:position])
            start = position + 1
    return items + [text[start:]]


PARAMETERS = {}


def dimension_size(text):
    high, low = (evaluate(part) for part in text.split(":"))
    return abs(high - low) + 1


def evaluate(expression):
    def value(match):
        if match.group(0) not in PARAMETERS:
            raise MapError(f"unknown parameter {match.group(0)} in {expression!r}")
        return str(evaluate(PARAMETERS[match.group(0)]))

    digits = re.sub(r"\b[A-Za-z_]\w*\b", value, expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", digits):
        raise MapError(f"cannot evaluate {expression!r}")
    return int(eval(digits))  # noqa: S307, digits and operators only


def read_rtl(folder):
    modules = {}
    for root, _, files in os.walk(folder):
        for file in sorted(files):
            if file.endswith(".sv"):
                path = os.path.join(root, file)
                text = read_text(path)
                if re.search(r"^\s*package\b", text, flags=re.M):
                    PARAMETERS.update(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text))
                    continue
                for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
                    modules[name] = path
    return {name: Module(name, path, read_text(path)) for name, path in modules.items()}


def bits(module, expression):
    """(signal, flat bit) of an expression, most significant first; None for a constant bit."""
    expression = expression.strip()
    items = [expression]
    if expression.startswith("{") and expression.endswith("}"):
        items = [item.strip() for item in split_top(expression[1:-1])]
    found = []
    for item in items:
        constant = re.fullmatch(r"(\d+)'[dbh]\w+", item)
        whole = re.fullmatch(r"(\w+)", item)
        element = re.fullmatch(r"(\w+)\[(\d+)\]", item)
        part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if constant:
            found += [None] * int(constant.group(1))
        elif whole:
            size = math.prod(module.width(item))
            found += [(item, bit) for bit in range(size - 1, -1, -1)]
        elif element:
            signal, index = element.group(1), int(element.group(2))
            inner = math.prod(module.width(signal)[1:])
            found += [(signal, index * inner + bit) for bit in range(inner - 1, -1, -1)]
        elif part:
            signal, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            found += [(signal, bit) for bit in range(high, low - 1, -1)]
        else:
            raise MapError(f"{module.name}: cannot read {item!r}")
    return found


def bit_of(module, expression, position):
    """Signal and flat bit at a bit position (0 is the least significant) of an expression."""
    found = bits(module, expression)
    if position >= len(found):
        raise MapError(f"{module.name}: {expression} has no bit {position}")
    return found[len(found) - 1 - position]


def driver_of(modules, module, port, bit):
    """Follow one fail bit down the hierarchy to its macro: the instance path and the macro type."""
    for name, (kind, ports) in module.instances.items():
        if kind in MACROS or kind not in modules or "bist_fail" not in ports:
            continue
        found = bits(module, ports["bist_fail"])
        if (port, bit) in found:
            child_bit = len(found) - 1 - found.index((port, bit))
            path, macro = driver_of(modules, modules[kind], "bist_fail", child_bit)
            return [name] + path, macro
    macros = [(name, kind) for name, (kind, _) in module.instances.items() if kind in MACROS]
    if module.name == "elevation_accumulator" or len(macros) != 1:
        raise MapError(f"{module.name}: {port}[{bit}] reaches no collar with exactly one macro")
    return [macros[0][0]], macros[0][1]


def fail_map(modules):
    """{fail bit: (register, register bit, offset, instance path, macro type)} from the RTL."""
    registers = modules["ahb_registers"]
    top = modules["elevation_accumulator"]
    controller = modules["mbist_controller"]

    # register readback of the frozen fail bits
    registers.find(r"\bfail_bits\s*<=\s*mbist_fail\s*;", "fail_bits <= mbist_fail")
    readback = {}
    for name, address in re.findall(r"ADDR_(MBIST_FAIL\d)\s*=\s*10'h([0-9A-Fa-f]+)", registers.text):
        expression = registers.find(rf"ADDR_{name}\s*:\s*ahb_hrdata\s*=\s*mbist_done\s*\?\s*(.+?)\s*:\s*32'd0\s*;",
                                    f"readback of {name}").group(1)
        for register_bit, item in enumerate(reversed(bits(registers, expression))):
            if item is not None:
                readback[item[1]] = (name, register_bit, 4 * int(address, 16))
    if not readback:
        raise MapError("ahb_registers: no MBIST_FAIL register")

    # controller's fail vector
    ahb = [ports for kind, ports in top.instances.values() if kind == "ahb_registers"]
    bist = [ports for kind, ports in top.instances.values() if kind == "mbist_controller"]
    if len(ahb) != 1 or len(bist) != 1:
        raise MapError("elevation_accumulator: not exactly one ahb_registers and one mbist_controller")
    if ahb[0].get("mbist_fail") != bist[0].get("fail"):
        raise MapError("elevation_accumulator: the registers' mbist_fail is not the controller's fail")
    controller.find(r"\bfail\s*<=\s*fail_capture\s*;", "fail <= fail_capture")
    capture = controller.find(r"\bfail_capture\s*<=\s*(\{[^}]*\})\s*;", "fail_capture concatenation").group(1)
    sources = bits(controller, capture)
    count = evaluate("MACRO_COUNT")
    if len(sources) != count:
        raise MapError(f"mbist_controller: fail_capture has {len(sources)} bits, MACRO_COUNT is {count}")

    table = {}
    for fail_bit in range(count):
        port, port_bit = sources[count - 1 - fail_bit]
        if port not in bist[0]:
            raise MapError(f"elevation_accumulator: mbist_controller's {port} is not connected")
        net, net_bit = bit_of(top, bist[0][port], port_bit)
        path, macro = driver_of(modules, top, net, net_bit)
        if fail_bit not in readback:
            raise MapError(f"fail bit {fail_bit} is in no MBIST_FAIL register")
        table[fail_bit] = readback[fail_bit] + (path, macro)
    return table


# DATABASES
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)),
    "MX": ((1, 0), (0, -1)),
    "MXR90": ((0, 1), (1, 0)),
    "MYR90": ((0, -1), (-1, 0)),
}
NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}


def product(outer, inner):
    return tuple(tuple(sum(outer[i][k] * inner[k][j] for k in range(2)) for j in range(2)) for i in range(2))


def read_block(path):
    if not os.path.isfile(path):
        raise MapError(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise MapError(f"{path} holds no block")
    return database.getChip().getBlock()


def placed_macros(block, path):
    found = {}
    for instance in block.getInsts():
        if instance.getMaster().getType() != "BLOCK":
            continue
        if instance.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            raise MapError(f"{path}: {instance.getName()} is not placed")
        found[instance.getName()] = instance
    return found


def die_position(outer, inner, units):
    """Lower left (um) and orientation in the die of an instance inside a placed partition instance."""
    matrix = ORIENTATIONS[outer.getOrient()]
    origin = outer.getOrigin()
    box = inner.getBBox()
    corners = [(x, y) for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    moved = [(matrix[0][0] * x + matrix[0][1] * y + origin[0], matrix[1][0] * x + matrix[1][1] * y + origin[1])
             for x, y in corners]
    lower_left = (min(x for x, _ in moved) / units, min(y for _, y in moved) / units)
    return lower_left, NAMES[product(matrix, ORIENTATIONS[inner.getOrient()])]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


# TABLE
def write_table(arguments, rows, sources, repository):
    def relative(path):
        return os.path.relpath(path, repository)

    lines = [
        "Per-macro MBIST map",
        "===================",
        "",
        ".. This file is generated by scripts/mbist_map.py (make mbist-map). Do not edit it.",
        "",
        "Generated by ``scripts/mbist_map.py`` (``make mbist-map``), do not edit. Each row",
        "is one macro, named as in the final netlists: the partition instance, then the",
        "macro's flattened name inside the partition. The fail bit is the bit of the",
        "MBIST controller's fail vector, read in ``MBIST_FAIL0`` and ``MBIST_FAIL1`` once",
        "``MBIST_DONE`` is set (Interface and behaviour, AHB-Lite registers). The script",
        "traces it in the RTL of this checkout, from the registers' readback through the",
        "controller's fail capture to the collar that holds the macro, and matches every",
        "macro that it finds there to one in the databases below.",
        "",
        "Positions are in die coordinates. A macro inside a partition takes the partition",
        "instance's placement and orientation applied to its own place in the partition.",
        "The lower left is that of the macro's placed outline.",
        "",
        ".. list-table:: Databases read",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Run",
        "     - Database",
        "     - SHA-256 (first 12 digits)",
    ]
    for level, run, path in sources:
        lines += [f"   * - ``{level}``", f"     - {run}", f"     - ``{relative(path)}``", f"     - ``{digest(path)}``"]
    lines += [
        "",
        ".. list-table:: Macros by fail bit",
        "   :header-rows: 1",
        "",
        "   * - Fail bit",
        "     - Register bit",
        "     - Instance",
        "     - Macro",
        "     - Partition",
        "     - Lower left (um)",
        "     - Orientation",
    ]
    for row in rows:
        fail_bit, register, register_bit, offset, instance, macro, partition, lower_left, orientation = row
        lines += [
            f"   * - {fail_bit}",
            f"     - ``{register}[{register_bit}]`` (0x{offset:03X})",
            f"     - ``{instance}``",
            f"     - ``{macro}``",
            f"     - {partition}",
            f"     - ({lower_left[0]:.3f}, {lower_left[1]:.3f})",
            f"     - {orientation}",
        ]
    text = "\n".join(lines) + "\n"
    with open(arguments.out + ".new", "w") as output:
        output.write(text)
    os.replace(arguments.out + ".new", arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Per-macro MBIST map of the final databases.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True, help="top level's final database")
    parser.add_argument("--partition", action="append", default=[], help="a partition's final database")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--front-end-run", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    runs = {"elevation_accumulator": arguments.top_run, "front_end": arguments.front_end_run,
            "grid_tile": arguments.tile_run}

    # fail bits from the RTL
    modules = read_rtl(arguments.rtl)
    for needed in ("elevation_accumulator", "mbist_controller", "ahb_registers"):
        if needed not in modules:
            raise MapError(f"no module {needed} in {arguments.rtl}")
    bits_table = fail_map(modules)

    # macros of the databases
    top = read_block(arguments.top)
    units = top.getDbUnitsPerMicron()
    sources = [(top.getName(), runs.get(top.getName(), "?"), arguments.top)]
    partitions = {}
    for path in arguments.partition:
        block = read_block(path)
        partitions[block.getName()] = (block, placed_macros(block, path))
        sources.append((block.getName(), runs.get(block.getName(), "?"), path))
        if block.getDbUnitsPerMicron() != units:
            raise MapError(f"{path}: database units differ from the top's")

    placed = {}
    for name, instance in placed_macros(top, arguments.top).items():
        master = instance.getMaster()
        if master.getName() in partitions:
            block, macros = partitions[master.getName()]
            die = block.getDieArea()
            if (die.xMin(), die.yMin(), die.dx(), die.dy()) != (0, 0, master.getWidth(), master.getHeight()):
                raise MapError(f"{name}: the top's {master.getName()} view does not match the partition's die")
            for inner_name, inner in macros.items():
                lower_left, orientation = die_position(instance, inner, units)
                placed[(name, inner_name)] = (inner.getMaster().getName(),
                                              f"``{master.getName()}`` copy ``{name}``", lower_left, orientation)
        elif master.getName() in MACROS:
            box = instance.getBBox()
            placed[(name,)] = (master.getName(), "top", (box.xMin() / units, box.yMin() / units),
                               instance.getOrient())
        else:
            raise MapError(f"{name} ({master.getName()}) is neither a partition with a database given nor a macro")

    # join by instance path
    rows = []
    used = set()
    for fail_bit in sorted(bits_table):
        register, register_bit, offset, path, macro = bits_table[fail_bit]
        inside = (path[0], ".".join(path[1:]))
        key = inside if inside in placed else (".".join(path),)
        if key not in placed:
            raise MapError(f"fail bit {fail_bit}: {'/'.join(path)} ({macro}) is in no database")
        master, partition, lower_left, orientation = placed[key]
        if master != macro:
            raise MapError(f"fail bit {fail_bit}: {'/'.join(key)} is a {master} in the database, a {macro} in the RTL")
        used.add(key)
        rows.append((fail_bit, register, register_bit, offset, "/".join(key), macro, partition, lower_left, orientation))
    unmapped = sorted("/".join(key) for key in set(placed) - used)
    if unmapped:
        raise MapError(f"macros without a fail bit: {', '.join(unmapped)}")

    if len(rows) != evaluate("MACRO_COUNT"):
        raise MapError(f"{len(rows)} macros mapped, MACRO_COUNT is {evaluate('MACRO_COUNT')}")

    repository = os.path.dirname(os.path.abspath(arguments.rtl))
    write_table(arguments, rows, sources, repository)
    print(f"PASS mbist_map: {len(rows)} macros, {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (MapError, OSError) as error:
        print(f"FAIL mbist_map: {error}")
        status = 1
    except Exception as error:  # noqa: BLE001
        print(f"FAIL mbist_map: crashed with {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
