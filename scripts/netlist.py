import os
import re
import subprocess
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
LOCAL_MODELS = Path(__file__).resolve().parent.parent / "tb" / "models"
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx[0-9]_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICGx")

# Flops and latches switch their outputs this long after the clock, and every
# other cell switches in zero time. The clock trees are zero-delay buffers, so
# without it a register could see its neighbour's new value at the same edge.
CLOCK_TO_OUTPUT_NS = "0.01"


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<literal>[0-9]*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not SIMPLE_NAME.match(value):
                value = "\\" + value
            kind = "name"
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


def literal_bits(text):
    size, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    radix, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(radix)
    if width is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * width
            else:
                bits += bin(int(digit, 16 if radix == "h" else 8 if radix == "o" else 2))[2:].zfill(width)
    size = int(size) if size else max(len(bits), 32)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(size, pad)[-size:]
    return [f"1'b{bit}" for bit in bits]


# NETLIST
class Netlist:
    """A flat gate-level netlist, one module, bits named name or name[index]."""

    def __init__(self, path):
        self.path = str(path)
        self.name = None
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.wires = set()
        self.instances = []
        self.assigns = []
        self.tokens = tokenize(Path(path).read_text(), self.path)
        self.position = 0
        self.parse()
        del self.tokens

    # token access
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number":
            raise NetlistError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    # statements
    def parse(self):
        self.take("module")
        self.name = self.take_name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.port_order.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, word, line = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.path}: no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read a statement starting '{word}'")
        if self.peek()[0] != "end":
            token = self.peek()
            raise NetlistError(f"{self.path}:{token[2]}: text after endmodule: '{token[1]}'")
        missing = [name for name in self.port_order if name not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {' '.join(missing[:5])}")

    def declaration(self):
        kind = self.take()[1]
        bits = self.take_range()
        while True:
            name = self.take_name()
            self.wires.add(name)
            if bits is not None:
                self.buses[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
        self.assigns.extend(zip(left, right))

    def instance(self):
        _, master, line = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on {master} are not expected in a netlist")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: {name} connects pins by order")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))

    def expression(self):
        kind, word, line = self.peek()
        if word == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "literal":
            self.take()
            return literal_bits(word)
        if kind == "number":
            raise NetlistError(f"{self.path}:{line}: unsized number {word} in a connection")
        name = self.take_name()
        selected = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take_number()
            self.take("]")
            selected = (high, low)
        if name not in self.buses:
            if selected is not None:
                raise NetlistError(f"{self.path}:{line}: bit select of '{name}', which is not a bus")
            if name not in self.wires:
                raise NetlistError(f"{self.path}:{line}: '{name}' is not declared")
            return [name]
        high, low = selected if selected is not None else self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # ports as bits
    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def masters(self):
        return {master for master, _, _ in self.instances}


# CELL MODELS
def kit_directory():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    directory = Path(home) / KIT_MODELS
    if not directory.is_dir():
        raise NetlistError(f"no kit cell models in {directory}")
    return directory


MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


class CellLibrary:
    """Pin directions and simulation models of the kit cells and local models."""

    def __init__(self):
        self.kit = {}
        self.primitives = {}
        self.local = {}
        self.directions = {}
        for path in sorted(kit_directory().glob("asap7sc7p5t_*.v")):
            text = path.read_text()
            for match in PRIMITIVE.finditer(text):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in MODULE.finditer(text):
                name, body = match.group(1), match.group(3)
                self.kit[name] = (match.group(2), body)
                self.directions[name] = {
                    pin.strip(): direction
                    for direction, pins in PORT_DECLARATION.findall(body)
                    for pin in pins.split(",")
                }
        if not self.kit:
            raise NetlistError(f"no cell models read from {kit_directory()}")
        self.local_files = sorted(LOCAL_MODELS.glob("*.sv"))
        if not self.local_files:
            raise NetlistError(f"no local models in {LOCAL_MODELS}")
        for path in self.local_files:
            for match in MODULE.finditer(path.read_text()):
                self.local[match.group(1)] = path
                self.directions[match.group(1)] = {
                    pin: direction for direction, pin in ANSI_PORT.findall(match.group(2))
                }

    def base(self, master):
        match = CELL.match(master)
        return f"{match.group('base')}_ASAP7_75t_R" if match else None

    def pin_directions(self, master):
        if master in self.directions:
            return self.directions[master]
        base = self.base(master)
        if base in self.directions:
            return self.directions[base]
        raise NetlistError(f"no model gives the pins of {master}")

    def write_models(self, masters, path):
        """Writes one file of the kit models the netlist needs, each flavour
        named after the RVT model, with timing checks and path delays left
        out and a small clock-to-output delay on registers."""
        modules = []
        needed = set()
        missing = []
        for master in sorted(masters):
            if master in self.local:
                continue
            base = self.base(master)
            if PHYSICAL.match(master):
                modules.append(f"module {master};\nendmodule\n")
                continue
            if base not in self.kit:
                missing.append(master)
                continue
            ports, body = self.kit[base]
            function = body.split("// Timing")[0]
            function = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", function, flags=re.M)
            function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
            if "delayed_" in function or "specify" in function:
                raise NetlistError(f"cannot strip the timing of {base}")
            sequential = re.search(r"\baltos_(dff|latch)", function)
            if sequential and not CLOCK_GATE.match(master):
                outputs = [pin for pin, direction in self.directions[base].items() if direction == "output"]
                for pin in outputs:
                    function, count = re.subn(
                        rf"^(\s*)(buf|not)\s*\(\s*{pin}\s*,",
                        rf"\1\2 #{CLOCK_TO_OUTPUT_NS} ({pin},", function, flags=re.M)
                    if count != 1:
                        raise NetlistError(f"cannot find the output drive of {pin} in {base}")
            needed.update(re.findall(r"\b(altos_\w+)\s*\(", function))
            modules.append(f"module {master} ({ports});{function}endmodule\n")
        if missing:
            raise NetlistError(f"no kit model for {' '.join(missing)}")
        unknown = needed - set(self.primitives)
        if unknown:
            raise NetlistError(f"no kit primitive {' '.join(sorted(unknown))}")

        with open(path, "w") as out:
            out.write(f"// Written by scripts/netlist.py from the kit models in {kit_directory()}.\n")
            out.write("`timescale 1ns/10ps\n")
            for name in sorted(needed):
                out.write(self.primitives[name] + "\n\n")
            for module in modules:
                out.write(module + "\n")
        return self.local_files


# CONNECTIVITY
class Connectivity:
    """Drivers and loads of every bit, with assigns followed as wires."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.assigned = {}
        for index, (master, name, pins) in enumerate(netlist.instances):
            if not pins:
                continue
            directions = library.pin_directions(master)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{netlist.path}: {name} ({master}) has no pin {pin}")
                table = self.drivers if directions[pin] == "output" else self.loads
                for bit in bits:
                    table.setdefault(bit, []).append((index, pin))
        for left, right in netlist.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.assigned[left] = right

    def pin_bit(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def driver(self, bit):
        drivers = self.drivers.get(bit, [])
        if len(drivers) == 1:
            return drivers[0]
        if bit in self.assigned:
            return ("assign", self.assigned[bit])
        return None

    def root(self, bit, through_gates=True):
        """Port or constant behind a bit through buffers and inverters, and
        through clock gates when asked. An odd count of inverters is named."""
        inverted = False
        for _ in range(64):
            if self.netlist.ports.get(bit.split("[")[0]) == "input" or bit.startswith("1'b"):
                return f"{bit} inverted" if inverted else bit
            driver = self.driver(bit)
            if driver is None:
                return None
            if driver[0] == "assign":
                bit = driver[1]
                continue
            master = self.netlist.instances[driver[0]][0]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                bit = self.pin_bit(driver[0], "A")
            elif through_gates and CLOCK_GATE.match(master):
                bit = self.pin_bit(driver[0], "CLK")
            else:
                return None
            if bit is None:
                return None
        return None


# TOOL RUNS
def run_tool(command, log, timeout):
    """Runs a simulator step into its log; a non-zero exit or a time-out raises."""
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise NetlistError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    lines = Path(log).read_text().splitlines()[1:]
    if result.returncode != 0:
        tail = "; ".join(lines[-3:])
        raise NetlistError(f"{Path(command[0]).name} exited with {result.returncode} (log {log}): {tail}")
    return lines
