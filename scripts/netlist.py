import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-F_xXzZ?]+|\d+|\S")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# MODEL PORTS
def model_ports(text):
    """{module: {port: (direction, msb, lsb)}} from port declarations in module bodies."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", strip_comments(text), re.S):
        name, _, body = match.groups()
        ports = {}
        for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
            direction, msb, lsb, names = decl.groups()
            for port in re.findall(r"[A-Za-z_]\w*", names):
                ports[port] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
        modules[name] = ports
    return modules


def kit_cell_ports():
    ports = {}
    for path in CELL_MODELS:
        ports.update(model_ports(path.read_text()))
    return ports


def sram_model(master):
    path = SRAM_MODELS / f"{master}.v"
    if not path.exists():
        raise NetlistError(f"no model for {master} in {SRAM_MODELS}")
    return path


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# NETLIST
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}                  # pin bit -> net bit


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}                 # name -> (direction, msb, lsb)
        self.ranges = {}                # bus net -> (msb, lsb)
        self.instances = []
        self.assigns = []               # (lhs bits, rhs bits)

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return port_bits(name, msb, lsb)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else 4 * digit.lower() for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    """{module name: Module} of a flat structural netlist as the layout tools write it."""
    words = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    module = None

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise NetlistError(f"{path}: expected '{word}' near '{' '.join(words[position - 3:position + 3])}'")
        position += 1

    def name_at():
        nonlocal position
        word = words[position]
        position += 1
        return word[1:] if word.startswith("\\") else word

    def net_word():
        # Escaped names keep their backslash, so that \a[0] can never meet bit 0 of a bus a.
        nonlocal position
        word = words[position]
        position += 1
        return word

    def range_at():
        nonlocal position
        if words[position] != "[":
            return None, None
        msb = int(words[position + 1])
        if words[position + 2] == ":":
            lsb = int(words[position + 3])
            position += 5
        else:
            lsb = msb
            position += 3
        return msb, lsb

    def expression():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in word:
            position += 1
            return constant_bits(word)
        name = net_word()
        if words[position] == "[":
            msb, lsb = range_at()
            return port_bits(name, msb, lsb) if msb != lsb else [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(words):
        word = words[position]
        if word == "module":
            position += 1
            module = Module(name_at())
            modules[module.name] = module
            if words[position] == "(":
                position += 1
                while words[position] != ")":
                    if words[position] != ",":
                        module.port_order.append(name_at())
                    else:
                        position += 1
                position += 1
            expect(";")
        elif word == "endmodule":
            position += 1
            module = None
        elif module is None:
            position += 1
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            position += 1
            msb, lsb = range_at()
            while words[position] != ";":
                if words[position] == ",":
                    position += 1
                    continue
                name = net_word()
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
                if word in ("input", "output", "inout"):
                    module.ports[name] = (word, msb, lsb)
            position += 1
        elif word == "assign":
            position += 1
            lhs = expression()
            expect("=")
            rhs = expression()
            expect(";")
            module.assigns.append((lhs, rhs))
        else:
            master = name_at()
            if words[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    if depth == 0 and words[position] == ")":
                        position += 1
                        break
            instance = Instance(master, name_at())
            expect("(")
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = name_at()
                expect("(")
                bits = [] if words[position] == ")" else expression()
                expect(")")
                instance.pins[pin] = bits
            position += 1
            expect(";")
            module.instances.append(instance)
    return modules


# CONNECTIVITY
class Connections:
    """Drivers and pin nets of one module, with every assign merged into one net."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise NetlistError(f"{module.name}: an assign joins {len(rhs)} bits to {len(lhs)}")
            for left, right in zip(lhs, rhs):
                self.parent[self.root(left)] = self.root(right)
        self.driver = {}
        self.instance = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in port_bits(port, msb, lsb):
                    self.driver[self.root(bit)] = ("port", bit)
        for instance in module.instances:
            self.instance[instance.name] = instance
            ports = masters.get(instance.master)
            if ports is None:
                raise NetlistError(f"{module.name}: no model gives the pins of {instance.master} ({instance.name})")
            connected = {}
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                direction, msb, lsb = ports[pin]
                pin_bits = port_bits(pin, msb, lsb)
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a pin of {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.root(net)
                    connected[pin_bit] = net
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{net} has two drivers, {self.describe(self.driver[net])} and {instance.name}.{pin_bit}")
                        self.driver[net] = ("pin", instance, pin_bit)
            instance.pins = connected

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] == "port" else f"{driver[1].name}.{driver[2]}"
