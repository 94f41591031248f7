import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = [ROOT / "sim" / "fakeram_256x128.sv", ROOT / "sim" / "fakeram_32x46.sv"]
THRESHOLDS = ("LVT", "RVT", "SLVT")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class CheckError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no {group} {threshold} TT Liberty file in {folder}")
            files.append(found[0])
    return files


# clock gates
# Yosys read_liberty skips integrated clock gates, so each gets a latch model here. The latch is
# open while CLK is low, so a register behind the gate samples with the enable of the cycle before.
ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def clock_gate_models(files):
    text = []
    for path in files:
        if "_SEQ_" not in path.name:
            continue
        library = path.read_text()
        for cell in re.split(r"\n\s*cell\s*\(", library)[1:]:
            name = cell.split(")", 1)[0].strip()
            if "clock_gating_integrated_cell" not in cell:
                continue
            pins = set(re.findall(r"\n\s*pin\s*\(\s*(\w+)\s*\)", cell))
            if not {"CLK", "ENA", "SE", "GCLK"} <= pins:
                raise CheckError(f"clock gate {name} has pins {sorted(pins)}")
            text.append(ICG_MODEL.format(name=name))
    if not text:
        raise CheckError("no integrated clock gate found in the SEQ Liberty files")
    return "\n".join(text)


def write_cell_models(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = liberty_files()
    cells = folder / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], folder / "cells.log")
    gates = folder / "clock_gates.v"
    gates.write_text(clock_gate_models(files))
    return [cells, gates]


# netlist reading
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"constant {bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Stream:
    def __init__(self, items):
        self.items = list(items)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise CheckError(f"netlist: expected {value or kind}, found {item[1]!r}")
        self.position += 1
        return item


def read_range(stream):
    if stream.peek() != ("symbol", "["):
        return None
    stream.take()
    high = stream.take("number")[1]
    stream.take("symbol", ":")
    low = stream.take("number")[1]
    stream.take("symbol", "]")
    return high, low


def read_expression(stream, module):
    kind, value = stream.peek()
    if (kind, value) == ("symbol", "{"):
        stream.take()
        bits = []
        while True:
            bits += read_expression(stream, module)
            if stream.peek() == ("symbol", ","):
                stream.take()
                continue
            stream.take("symbol", "}")
            return bits
    if kind == "constant":
        stream.take()
        return constant_bits(value)
    name = stream.take("name")[1]
    if stream.peek() == ("symbol", "["):
        stream.take()
        high = stream.take("number")[1]
        if stream.peek() == ("symbol", ":"):
            stream.take()
            low = stream.take("number")[1]
            stream.take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        stream.take("symbol", "]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_netlist(path):
    stream = Stream(tokens(Path(path).read_text()))
    modules = {}
    while stream.peek()[0] != "end":
        stream.take("name", "module")
        module = Module(stream.take("name")[1])
        while stream.take()[1] != ";":
            pass
        while True:
            kind, word = stream.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = read_range(stream)
                while True:
                    name = stream.take("name")[1]
                    if span:
                        module.widths[name] = span
                    if word != "wire":
                        module.ports[name] = word
                        module.order.append(name)
                    if stream.take("symbol")[1] == ";":
                        break
                continue
            if word == "assign":
                left = read_expression(stream, module)
                stream.take("symbol", "=")
                right = read_expression(stream, module)
                stream.take("symbol", ";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
                continue
            if kind != "name":
                raise CheckError(f"{path}: unexpected {word!r} in module {module.name}")
            cell = word
            name = stream.take("name")[1]
            stream.take("symbol", "(")
            connections = {}
            while stream.peek() != ("symbol", ")"):
                stream.take("symbol", ".")
                pin = stream.take("name")[1]
                stream.take("symbol", "(")
                bits = [] if stream.peek() == ("symbol", ")") else read_expression(stream, module)
                stream.take("symbol", ")")
                connections[pin] = bits
                if stream.peek() == ("symbol", ","):
                    stream.take()
            stream.take("symbol", ")")
            stream.take("symbol", ";")
            module.instances.append((cell, name, connections))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} modules are instantiated by none of the others")
    return tops[0]


def read_cell_ports(paths):
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S):
            name, rest = body
            table = {}
            for direction, span, names in re.findall(
                    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
                    r"([A-Za-z_][\w\s,]*?)\s*(?=[;,)\n])", rest):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "logic", "reg"):
                        table[pin] = (direction, span)
            ports[name] = table
    return ports


def pin_bits(pin, count, declared):
    if declared and declared[1]:
        high, low = [int(v) for v in re.findall(r"\d+", declared[1])]
        step = -1 if high >= low else 1
        names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
    elif count == 1:
        names = [pin]
    else:
        names = [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]
    if len(names) != count:
        raise CheckError(f"pin {pin}: {count} bits connected to {len(names)}")
    return names


class Netlist:
    def __init__(self, module, cell_ports):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, connections in module.instances:
            table = cell_ports.get(cell)
            if table is None:
                if any(connections.values()):
                    raise CheckError(f"no model gives the pins of {cell} ({name})")
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin not in table:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                direction = table[pin][0]
                for pin_bit, net in zip(pin_bits(pin, len(bits), table[pin]), bits):
                    net = self.find(net)
                    pins[pin_bit] = net
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.instances[name] = (cell, pins)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if right.startswith("constant"):
                left, right = right, left
            self.parent[right] = left

    def port_net(self, bit):
        return self.find(bit)

    def ports_of(self, net):
        return [bit for name in self.module.order for bit in self.module.bits(name)
                if self.find(bit) == net]


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith("SDF"):
        return "scan flop"
    return base


def physical_models(netlists, cell_ports):
    names = set()
    for modules in netlists:
        for module in modules.values():
            for cell, _, connections in module.instances:
                if cell not in cell_ports and not any(connections.values()):
                    names.add(cell)
    return "".join(f"module {name} ();\nendmodule\n" for name in sorted(names))


def icarus(sources, top, folder, name, timeout, plusargs=()):
    folder = Path(folder)
    image = folder / f"{name}.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(path) for path in sources],
        folder / f"{name}.compile.log", timeout=timeout)
    log = folder / f"{name}.log"
    run(["vvp", "-n", str(image)] + list(plusargs), log, timeout=timeout)
    return log.read_text(errors="replace")
