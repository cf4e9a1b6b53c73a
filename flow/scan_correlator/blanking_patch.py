#!/usr/bin/env python3
# Writes the functional patch of the blanking change as Tcl data for the blanking stage. The new registers'
# fan-in cones are copied from the new netlist down to nets that the routed database already has (registers
# and macros by instance and pin, ports, reset nets by a register that shares them, and the output buffer's
# azimuth inputs). The detect mask, the read-back of the new register and the changed ID bits are added by
# hand, because copying the read select's cones would change several hundred cells.
import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CONVERTER_BUFFER = "u_output_merge.u_converter_output"
DETECT_BITS = (8, 17, 26, 35)
CONVERTER_BITS = 48
RESET_FANOUT = 8
AZIMUTH_BITS = range(37, 48)
READ_ADDRESS = 0x34
ID_ADDRESS = 0x00
FIELD_BITS = {**{bit: ("u_config_registers.blank_first_row", bit) for bit in range(11)},
              **{16 + bit: ("u_config_registers.blank_last_row", bit) for bit in range(11)},
              31: ("u_config_registers.blank_enable", None)}


class PatchError(Exception):
    pass


# LIBERTY
def pin_directions(path):
    directions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(open(path).read())
        self.connect(directions)

    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = [name[1:] if name.startswith("\\") else name for name in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            try:
                end = tokens.index(";", position)
            except ValueError:
                end = len(tokens)
            self.statement(tokens[position:end])
            position = end + 1

    def statement(self, words):
        if not words or words[0] in ("module", "endmodule", "assign"):
            if words and words[0] == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            if words and words[0] == "endmodule" and len(words) > 1:
                self.statement(words[1:])
            return
        if words[0] in ("input", "output", "inout", "wire"):
            names = words[1:]
            msb = lsb = None
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                self.ranges[name] = (msb, lsb)
                if words[0] != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = words[0]
            return
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            bits = self.expression(words[start:position])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 1
            if position < len(words) and words[position] == ",":
                position += 1
        self.cells[name] = (master, pins)

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            items = words[1:-1]
            current = []
            for word in items + [","]:
                if word == ",":
                    bits += self.expression(current)
                    current = []
                else:
                    current.append(word)
            return bits
        if re.match(r"\d+'", words[0]):
            value = words[0].split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[words[0].split("'")[1][0].lower()]
            width = int(words[0].split("'")[0])
            number = int(value, base)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 1:
            return self.bits(words[0])
        raise PatchError(f"{self.path}: cannot read {' '.join(words)}")

    def connect(self, directions):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        macro_pins = []
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    macro_pins.append((name, pin, net))
        for name, pin, net in macro_pins:
            if net in self.driver or net.startswith("1'b"):
                self.loads[net].append((name, pin))
            else:
                self.driver[net] = (name, pin)

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        return name in self.cells and "CLK" in self.cells[name][1] and "_DFF" in name

    def instance(self, prefix):
        found = [name for name in self.cells if name.startswith(prefix + "$")]
        if len(found) != 1:
            raise PatchError(f"{self.path}: {len(found)} registers named {prefix}")
        return found[0]

    def fan_in(self, net, depth):
        # Nets behind a net through logic cells, with their depth, stopping at registers and macros.
        seen = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                driver = self.driver.get(current)
                if not driver or driver[0] == "<port>" or self.is_register(driver[0]) or "CLK" in self.cells[driver[0]][1]:
                    continue
                master, pins = self.cells[driver[0]]
                for pin, source in pins.items():
                    if pin != driver[1] and source not in seen and not source.startswith("1'b"):
                        seen[source] = level
                        following.append(source)
            frontier = following
        return seen

    def root(self, net):
        # The net behind a chain of buffers and inverters, so that the copies of a buffered select count as one.
        while True:
            driver = self.driver.get(net)
            if not driver or driver[0] == "<port>" or self.is_register(driver[0]):
                return net
            master, pins = self.cells[driver[0]]
            if not re.match(r"sg13g2_(buf|inv)_", master):
                return net
            net = pins["A"]

    def buffer_input(self, bit):
        # The net that the output buffer takes as in_data[bit]: the nearest net that both its entries read and
        # that no other bit's entry reads, through any buffer or inverter. The entries' load selects reach every
        # bit through copies in a buffer tree, so a copy that only this bit reads is not its data.
        spare = self.cells[self.instance(f"{CONVERTER_BUFFER}.spare_data[{bit}]")][1]["D"]
        shown = self.cells[self.instance(f"{CONVERTER_BUFFER}.out_data[{bit}]")][1]["D"]
        spare_cone = self.fan_in(spare, 5)
        shown_cone = self.fan_in(shown, 5)
        other = set()
        for neighbour in range(CONVERTER_BITS):
            if neighbour == bit:
                continue
            for entry in ("spare_data", "out_data"):
                root = self.cells[self.instance(f"{CONVERTER_BUFFER}.{entry}[{neighbour}]")][1]["D"]
                other |= {self.root(net) for net in self.fan_in(root, 5)}
        candidates = [net for net in spare_cone if net in shown_cone and self.root(net) not in other and net != spare
                      and not (self.driver.get(net) and self.driver[net][0] != "<port>" and self.is_register(self.driver[net][0]))]
        if not candidates:
            raise PatchError(f"{self.path}: no input net found for output buffer bit {bit}")
        return min(candidates, key=lambda net: (spare_cone[net] + shown_cone[net], net))


# PATCH
class Patch:
    def __init__(self, old, new, directions):
        self.old = old
        self.new = new
        self.directions = directions
        self.cells = []
        self.registers = []
        self.connections = []
        self.copied = {}
        self.count = 0
        self.fixed = {}
        self.copies = 0
        self.write_selects = []

    def name(self, kind):
        self.count += 1
        return f"blanking_{kind}_{self.count}"

    def cell(self, master, inputs, output_pin):
        name = self.name("cell")
        net = self.name("net")
        self.cells.append((name, master))
        for pin, reference in inputs.items():
            self.connections.append((name, pin, reference))
        self.connections.append((name, output_pin, ("new", net)))
        return ("new", net)

    def anchor_resets(self):
        # A reset net of the new netlist is the net that an unchanged register's reset pin has in the database.
        for name, (master, pins) in self.new.cells.items():
            if self.new.is_register(name) and name in self.old.cells:
                for pin in ("RESET_B", "SET_B"):
                    if pin in pins and pins[pin] not in self.fixed:
                        old_pins = self.old.cells[name][1]
                        if pin in old_pins:
                            self.fixed[pins[pin]] = ("net", old_pins[pin])

    def reset_net(self, name, pin, net):
        # A new register takes its reset from the leaf net of an unchanged register that shares it, one with room
        # under the fanout limit and nearest in the hierarchy. A leaf at the limit would be split by repair, which
        # puts buffers into the reset tree in front of every other register on that branch.
        choices = []
        for other, (master, pins) in self.new.cells.items():
            if other == name or pins.get(pin) != net or not self.new.is_register(other) or other not in self.old.cells:
                continue
            leaf = self.old.cells[other][1].get(pin)
            if leaf is None:
                continue
            shared = 0
            for part, other_part in zip(name.split("."), other.split(".")):
                if part != other_part:
                    break
                shared += 1
            loads = len(self.old.loads[leaf])
            choices.append((loads >= RESET_FANOUT, -shared, loads, leaf))
        if not choices:
            return self.resolve(net)
        return ("net", min(choices)[3])

    def resolve(self, net):
        if net in self.copied:
            return self.copied[net]
        if net.startswith("1'b"):
            reference = ("tie", int(net[-1]))
        elif net in self.fixed:
            reference = self.fixed[net]
        else:
            driver = self.new.driver.get(net)
            if driver is None:
                raise PatchError(f"net {net} of the new netlist has no driver")
            name, pin = driver
            if name == "<port>":
                reference = ("port", pin)
            elif name in self.old.cells and (self.new.is_register(name) or self.new.master(name) not in self.directions):
                old_net = self.old.cells[name][1].get(pin)
                if old_net is None:
                    raise PatchError(f"{name} has no pin {pin} in the database")
                reference = ("net", old_net)
            elif self.new.is_register(name):
                reference = ("new", net)
            else:
                master, pins = self.new.cells[name]
                if master.startswith("sg13g2_tie"):
                    reference = ("tie", 1 if "hi" in master else 0)
                elif re.match(r"sg13g2_buf_\d+$", master):
                    reference = self.resolve(pins["A"])
                else:
                    self.copies += 1
                    copy = self.name("cell")
                    reference = ("new", self.name("net"))
                    self.copied[net] = reference
                    self.cells.append((copy, master))
                    for input_pin, source in pins.items():
                        if input_pin != pin:
                            self.connections.append((copy, input_pin, self.resolve(source)))
                    self.connections.append((copy, pin, reference))
        self.copied[net] = reference
        return reference

    def add_registers(self):
        added = [name for name in self.new.cells if self.new.is_register(name) and name not in self.old.cells]
        removed = [name for name in self.old.cells if self.old.is_register(name) and name not in self.new.cells]
        if removed:
            raise PatchError(f"registers of the database missing from the new netlist: {removed[:5]}")
        for name in sorted(added):
            master, pins = self.new.cells[name]
            scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
            self.registers.append((name, scan_master, pins["CLK"], pins["Q"]))
            self.copied[pins["Q"]] = ("new", pins["Q"])
            self.connections.append((name, "Q", ("new", pins["Q"])))
        for name in sorted(added):
            pins = self.new.cells[name][1]
            written = self.register_write(name)
            for pin, net in pins.items():
                if pin in ("CLK", "Q"):
                    continue
                if pin == "D" and written:
                    self.connections.append((name, pin, written))
                elif pin == "RESET_B" and written:
                    self.connections.append((name, pin, ("tie", 1)))
                elif pin in ("RESET_B", "SET_B"):
                    self.connections.append((name, pin, self.reset_net(name, pin, net)))
                else:
                    self.connections.append((name, pin, self.resolve(net)))
        return added

    def register_write(self, name):
        # The register's write select, built by hand: its next state is 0 in the configuration reset, the
        # strobed write data at a write of its address, and its own value otherwise. Copying the new netlist's
        # cones instead takes twice the cells, because synthesis shares them with the other registers' selects.
        field = re.match(r"u_config_registers\.(blank_first_row|blank_last_row|blank_enable)(?:\[(\d+)\])?\$", name)
        if not field:
            return None
        register, bit = field.group(1), int(field.group(2) or 0)
        data_bit = {"blank_first_row": bit, "blank_last_row": 16 + bit, "blank_enable": 31}[register]
        if not self.write_selects:
            address = [("port", f"cfg_awaddr[{index}]") for index in range(8)]
            ones = [address[index] for index in range(8) if READ_ADDRESS >> index & 1]
            zeros = [address[index] for index in range(8) if not READ_ADDRESS >> index & 1]
            ready = ("net", self.old.cells[self.old.instance("u_config_registers.cfg_awready")][1]["Q"])
            taken = self.cell("sg13g2_and3_1", {"A": ("port", "cfg_awvalid"), "B": ("port", "cfg_wvalid"), "C": ready}, "X")
            low = self.cell("sg13g2_nor3_1", dict(zip("ABC", zeros[:3])), "Y")
            high = self.cell("sg13g2_nor2_1", dict(zip("AB", zeros[3:])), "Y")
            set_bits = self.cell("sg13g2_and3_1", dict(zip("ABC", ones)), "X")
            select = self.cell("sg13g2_and4_1", {"A": low, "B": high, "C": set_bits, "D": taken}, "X")
            for strobe in range(4):
                self.write_selects.append(self.cell("sg13g2_and2_1", {"A": select, "B": ("port", f"cfg_wstrb[{strobe}]")}, "X"))
        reset = ("net", self.old.cells[self.old.instance("u_config_registers.cfg_awready")][1]["RESET_B"])
        value = self.new.cells[name][1]["Q"]
        chosen = self.cell("sg13g2_mux2_1", {"A0": ("new", value), "A1": ("port", f"cfg_wdata[{data_bit}]"),
                                             "S": self.write_selects[data_bit // 8]}, "X")
        return self.cell("sg13g2_and2_1", {"A": chosen, "B": reset}, "X")

    def register_output(self, prefix, bit):
        name = self.new.instance(prefix if bit is None else f"{prefix}[{bit}]")
        return ("new", self.new.cells[name][1]["Q"])

    def detect_mask(self):
        # Beat 0 takes the compare and later beats the held flag: both are the decision flop's next state.
        decision = self.new.instance("u_output_merge.blank_row")
        beat = self.resolve(self.new.cells[decision][1]["D"])
        moved = []
        for bit in DETECT_BITS:
            net = self.old.buffer_input(bit)
            roots = [self.old.cells[self.old.instance(f"{CONVERTER_BUFFER}.{entry}[{bit}]")][1]["D"]
                     for entry in ("spare_data", "out_data")]
            inside = set()
            for root in roots:
                inside |= set(self.old.fan_in(root, 5))
            loads = [(name, pin) for name, pin in self.old.loads[net]
                     if any(output in inside for output in self.outputs(self.old, name))
                     or any(self.old.cells[name][1].get("D") == root for root in roots)]
            if not loads:
                raise PatchError(f"no load of {net} lies in output buffer bit {bit}")
            masked = self.cell("sg13g2_nor2b_1", {"A": beat, "B_N": ("net", net)}, "Y")
            for name, pin in loads:
                self.connections.append((name, pin, masked))
                moved.append((bit, net, name, pin))
        return moved

    @staticmethod
    def outputs(netlist, name):
        return [net for pin, net in netlist.cells[name][1].items() if netlist.driver.get(net) == (name, pin)]

    def read_back(self):
        # Read data takes the register through one shared decode of the address, ORed into each flop's D input.
        # The released read select gives 0 at this address, and its flops hold their value without a read.
        taken = self.cell("sg13g2_and2_1", {"A": ("port", "cfg_arvalid"),
                                            "B": ("net", self.old.cells[self.old.instance("u_config_registers.cfg_arready")][1]["Q"])}, "X")
        address = [("port", f"cfg_araddr[{bit}]") for bit in range(8)]
        ones = [address[bit] for bit in range(8) if READ_ADDRESS >> bit & 1]
        zeros = [address[bit] for bit in range(8) if not READ_ADDRESS >> bit & 1]
        if len(ones) != 3 or len(zeros) != 5:
            raise PatchError("the decode is written for three ones and five zeros")
        low = self.cell("sg13g2_nor3_1", dict(zip("ABC", zeros[:3])), "Y")
        high = self.cell("sg13g2_nor2_1", dict(zip("AB", zeros[3:])), "Y")
        set_bits = self.cell("sg13g2_and3_1", dict(zip("ABC", ones)), "X")
        select = self.cell("sg13g2_and4_1", {"A": low, "B": high, "C": set_bits, "D": taken}, "X")
        first = self.cell("sg13g2_nor4_1", dict(zip("ABCD", address[:4])), "Y")
        second = self.cell("sg13g2_nor4_1", dict(zip("ABCD", address[4:])), "Y")
        identifier = self.cell("sg13g2_and3_1", {"A": first, "B": second, "C": taken}, "X")
        changed = []
        for bit in range(32):
            flop = self.old.instance(f"u_config_registers.cfg_rdata[{bit}]")
            data = ("net", self.old.cells[flop][1]["D"])
            if bit == 0:
                data = self.cell("sg13g2_nor2b_1", {"A": identifier, "B_N": data}, "Y")
            elif bit == 1:
                data = self.cell("sg13g2_or2_1", {"A": data, "B": identifier}, "X")
            if bit in FIELD_BITS:
                data = self.cell("sg13g2_a21o_1", {"A1": select, "A2": self.register_output(*FIELD_BITS[bit]), "B1": data}, "X")
            if data[0] == "new":
                self.connections.append((flop, "D", data))
                changed.append(flop)
        return changed

    def fix_azimuth(self):
        for bit in AZIMUTH_BITS:
            self.fixed[self.new.buffer_input(bit)] = ("net", self.old.buffer_input(bit))


# The database keeps brackets in names escaped, except in the bits of a port.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference):
    kind, value = reference
    if kind in ("new", "net"):
        value = escaped(value)
    return "{" + f"{kind} {{{value}}}" + "}"


def write_patch(arguments):
    directions = pin_directions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    patch = Patch(old, new, directions)
    patch.anchor_resets()
    patch.fix_azimuth()
    added = patch.add_registers()
    moved = patch.detect_mask()
    changed = patch.read_back()

    with open(arguments.output, "w") as channel:
        channel.write(f"# generated by flow/scan_correlator/blanking_patch.py from {arguments.new} and {arguments.old}\n")
        channel.write("set patch_registers {\n")
        for name, master, clock, q in patch.registers:
            channel.write(f"  {{{{{escaped(name)}}} {master} {clock}}}\n")
        channel.write("}\nset patch_cells {\n")
        for name, master in patch.cells:
            channel.write(f"  {{{name} {master}}}\n")
        channel.write("}\nset patch_connections {\n")
        for name, pin, reference in patch.connections:
            channel.write(f"  {{{{{escaped(name)}}} {pin} {tcl_reference(reference)}}}\n")
        channel.write("}\n")
    print(f"patch: {len(added)} registers, {len(patch.cells)} logic cells ({patch.copies} copied from the new "
          f"netlist), {len(moved)} buffer inputs masked, {len(changed)} read-data inputs changed")


# SCAN CHAINS
# The new registers stand in the chain ahead of the register that the stage names, in the order given.
def write_chains(arguments):
    chains = json.load(open(arguments.start))
    for line in open(arguments.insertions):
        if not line.strip():
            continue
        name, ahead = line.rstrip("\n").split("\t")
        for chain in chains["chains"]:
            if ahead in chain["flops"]:
                chain["flops"].insert(chain["flops"].index(ahead), name)
                chain["length"] = len(chain["flops"])
                break
        else:
            raise PatchError(f"{ahead} is in no chain of {arguments.start}")
    with open(arguments.output, "w") as channel:
        json.dump(chains, channel, indent=1)
        channel.write("\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--old", required=True, help="the routed database's netlist")
    patch.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    patch.add_argument("--liberty", required=True)
    patch.add_argument("--output", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--start", required=True, help="the chains before the change")
    chains.add_argument("--insertions", required=True)
    chains.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "patch":
        write_patch(arguments)
    else:
        write_chains(arguments)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"PATCH: {error}")
