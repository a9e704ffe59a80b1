"""Gate-level netlists of the ASAP7 kit, flattened, with Liberty cell functions."""

import glob
import gzip
import os
import re
import subprocess
import traceback

KIT_SUFFIX = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
MACROS = ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64", "fakeram7_256x32")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


def run(check, main):
    """Exit status of main, with a crash reported as the check's failure."""
    try:
        return main()
    except Exception as error:  # noqa: BLE001
        traceback.print_exc()
        print(f"FAIL {check}: crashed with {type(error).__name__}: {error}")
        return 1


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = sum_of()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise NetlistError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def sum_of():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = sum_of()
    if position != len(tokens):
        raise NetlistError(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            function_pins(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}    # pin bit -> input, output or inout
        self.functions = {}     # output pin -> function tree
        self.sequential = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction != "input"]

    def single_input(self, output):
        """'buf' or 'inv' when the output copies or inverts exactly one input."""
        tree = self.functions.get(output)
        if self.sequential or tree is None:
            return None
        pins = function_pins(tree)
        if len(pins) != 1:
            return None
        pin = next(iter(pins))
        values = (evaluate(tree, {pin: 0}), evaluate(tree, {pin: 1}))
        return {(0, 1): "buf", (1, 0): "inv"}.get(values)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.functions[pin] = parse_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell.name] = cell
                cell = None


def read_macro_model(path, cells):
    """Pin directions and widths from the header of a project macro model."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module header")
    cell = Cell(match.group(1))
    cell.macro = True
    cell.sequential = True
    for direction, msb, lsb, name in re.findall(
            r"(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                cell.directions[f"{name}[{index}]"] = direction
        else:
            cell.directions[name] = direction
    cells[cell.name] = cell


class Library:
    """The kit's cells by base name (functions are alike in every flavour) and the macros."""

    def __init__(self, root):
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*")
        paths = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
        if not paths:
            raise NetlistError(f"no Liberty files match {pattern}")
        self.kit = {}
        for path in paths:
            read_liberty(path, self.kit)
        self.macros = {}
        for path in sorted(glob.glob(os.path.join(root, "sim/macros/*.v"))):
            read_macro_model(path, self.macros)

    def find(self, name):
        if name in self.macros:
            return self.macros[name]
        match = KIT_SUFFIX.match(name)
        if match:
            return self.kit.get(f"{match.group('base')}_ASAP7_75t_R")
        return None


# VERILOG NETLISTS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.X)


def tokenize(text, path):
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value, line))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant {text} holds x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # port names in header order
        self.directions = {}    # port bit -> direction
        self.ranges = {}        # vector name -> (msb, lsb)
        self.instances = []     # (cell, name, {pin: [bits]}, line)
        self.assigns = []       # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value[1:] if kind == "escaped" else value

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "#":
            self.fail("parameterised modules are not netlists")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port headers are not read")
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            if self.peek() in ("wire", "reg"):
                self.take()
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.identifier()
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    for bit in module.bits(name):
                        module.directions[bit] = keyword
                if keyword in ("supply0", "supply1"):
                    module.assigns.append((module.bits(name), [CONST0 if keyword == "supply0" else CONST1]))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword in ("reg", "always", "initial", "function", "task", "generate", "parameter", "localparam"):
            self.fail(f"'{keyword}' is not a gate-level statement")
        else:
            line = self.tokens[self.position][2]
            cell = self.identifier()
            if self.peek() == "#":
                self.fail("parameters on an instance are not read")
            name = self.identifier()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"positional connection on {name}")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, connections, line))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "number":
            text = self.take()
            try:
                return constant_bits(text)
            except (NetlistError, ValueError) as error:
                self.fail(str(error))
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            found = Parser(tokenize(stream.read(), path), path).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def verilog_paths(paths, work):
    """The given netlists, with each database (.odb) written out as Verilog by OpenROAD."""
    found = []
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"{path} does not exist")
        if not path.endswith(".odb"):
            found.append(path)
            continue
        os.makedirs(work, exist_ok=True)
        name = os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path)[:-4]
        out = os.path.join(work, name + ".v")
        script = out + ".tcl"
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{os.path.abspath(out)}}}\n")
        if os.path.exists(out):
            os.remove(out)
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            raise NetlistError(f"openroad could not write {out} from {path}: {result.stderr.strip()[-400:]}")
        found.append(out)
    return found


# FLAT DESIGN
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}          # pin bit -> net


class Design:
    """One flat design: kit cells and macros on nets that assigns have merged."""

    def __init__(self, modules, library, top=None):
        self.library = library
        if top is None:
            used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"cannot tell the top module among {sorted(tops)}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = top
        self.parent = {}
        self.instances = []
        self.leaf_cells = {}
        self.unknown = set()
        top_module = modules[top]
        self.port_bits = set(top_module.directions)
        self.expand(modules, top_module, "", {})
        self.input_nets = {}    # net -> input port bit
        self.output_nets = {}   # net -> [output port bits]
        for bit, direction in top_module.directions.items():
            if direction == "input":
                self.input_nets[self.find(bit)] = bit
            else:
                self.output_nets.setdefault(self.find(bit), []).append(bit)
        self.index()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and ports keep their names
        if second in (CONST0, CONST1) or (second in self.port_bits and first not in (CONST0, CONST1)):
            first, second = second, first
        if first in (CONST0, CONST1) and second in (CONST0, CONST1):
            raise NetlistError("a net is tied to both 0 and 1")
        self.parent[second] = first

    def expand(self, modules, module, prefix, outside):
        def net(bit):
            if bit in (CONST0, CONST1):
                return bit
            if bit in outside:
                return outside[bit]
            return prefix + bit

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
                        raise NetlistError(f"{module.name}:{line}: {name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        inside[pin_bit] = self.find(net(bit))
                self.expand(modules, child, f"{prefix}{name}/", inside)
                continue
            if PHYSICAL_ONLY.match(cell_name):
                continue
            cell = self.library.find(cell_name)
            if cell is None:
                self.unknown.add(cell_name)
                continue
            instance = Instance(prefix + name, cell_name)
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in cell.directions:
                    instance.pins[pin] = net(bits[0])
                    continue
                width = len(bits)
                if width and not all(f"{pin}[{index}]" in cell.directions for index in range(width)):
                    raise NetlistError(f"{module.name}:{line}: {cell_name} has no pin {pin} of {width} bits")
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = net(bit)
            self.leaf_cells[instance.name] = cell
            self.instances.append(instance)

    def index(self):
        if self.unknown:
            raise NetlistError(f"cells with no Liberty or model: {', '.join(sorted(self.unknown))}")
        self.drivers = {}       # net -> (instance, pin), or None for an input port
        self.loads = {}         # net -> [(instance, pin)]
        for net in self.input_nets:
            self.drivers[net] = None
        for instance in self.instances:
            cell = self.leaf_cells[instance.name]
            for pin, net in list(instance.pins.items()):
                net = self.find(net)
                instance.pins[pin] = net
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    if net in self.drivers or net in (CONST0, CONST1):
                        raise NetlistError(f"net {net} has several drivers")
                    self.drivers[net] = (instance, pin)

    def cell(self, instance):
        return self.leaf_cells[instance.name]

    def constant(self, net):
        """0 or 1 for a tied net or a tie cell's output, else None."""
        if net in (CONST0, CONST1):
            return int(net == CONST1)
        driver = self.drivers.get(net)
        if driver:
            instance, pin = driver
            cell = self.cell(instance)
            tree = cell.functions.get(pin)
            if tree is not None and not cell.sequential and not function_pins(tree):
                return evaluate(tree, {})
        return None

    def display(self, net):
        if net in self.input_nets:
            return self.input_nets[net]
        if net in self.output_nets:
            return self.output_nets[net][0]
        return net


# SIMULATION MODELS
def write_cell_models(library, folder, clock_to_q_ps=10):
    """Kit cell models for Icarus in every flavour, from the kit's RVT Verilog.

    The kit's modules are renamed, and each flavour gets a wrapper. Flop and
    latch outputs get a small delay, because with zero delay a flop behind a
    clock buffer takes its neighbour's new value.
    """
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    if len(sources) < 6 or not all(os.path.exists(path) for path in sources):
        raise NetlistError("the kit's cell models are missing")
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "asap7_kit_models.v")
    wrappers = os.path.join(folder, "asap7_flavours.v")
    headers = {}
    seen = set()
    with open(models, "w") as out:
        for path in sources:
            text = open(path).read()
            # one copy of each UDP
            def keep_first(match):
                name = match.group(1)
                if name in seen:
                    return ""
                seen.add(name)
                return match.group(0)
            text = re.sub(r"primitive\s+(\w+).*?endprimitive", keep_first, text, flags=re.S)
            for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;(.*?)endmodule", text, re.S):
                ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
                outputs = set()
                for declaration in re.findall(r"output\s+([^;]*);", match.group(4)):
                    outputs.update(name.strip() for name in declaration.split(","))
                headers[match.group(1)] = (ports, outputs)
            out.write(re.sub(r"module\s+(\w+)_ASAP7_75t_R\b", r"module \1_ASAP7_75t_kit", text))
            out.write("\n")
    with open(wrappers, "w") as out:
        out.write("`timescale 1ps/1ps\n")
        for base, (ports, outputs) in sorted(headers.items()):
            cell = library.kit.get(f"{base}_ASAP7_75t_R")
            delayed = cell is not None and cell.sequential
            for flavour in ("R", "L", "SL", "SRAM"):
                out.write(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});\n")
                for port in ports:
                    out.write(f"  {'output' if port in outputs else 'input'} {port};\n")
                if ports:
                    wires = {port: (f"{port}_undelayed" if delayed and port in outputs else port) for port in ports}
                    for port in ports:
                        if wires[port] != port:
                            out.write(f"  wire {wires[port]};\n  assign #{clock_to_q_ps} {port} = {wires[port]};\n")
                    connections = ", ".join(f".{port}({wires[port]})" for port in ports)
                    out.write(f"  {base}_ASAP7_75t_kit model ({connections});\n")
                out.write("endmodule\n")
    return [models, wrappers]
