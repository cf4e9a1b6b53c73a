#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

CAPACITANCE_FACTOR = Decimal("1.10")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
LEF_LAYERS = ("TopMetal1", "TopMetal2")         # the platform's setRC.tcl leaves these to the technology LEF
BANNED_DRIVE = 1

# The shortest delay cell of the kit is 2.3 to 2.6 times as slow as sg13g2_buf_1 at the smallest load, depending
# on the corner, while buffers of one drive stay within 1.3 times of each other.
DELAY_RATIO = 2.0

TOOL_TIME_LIMIT = 300

# Sign-off takes the kit's one rule set for its corners with every capacitance times 1.12 at maximum RC and 0.88
# at minimum (the *C_UNIT of its corner extractions), but takes a project's own rules as given. The update
# therefore writes a set for each corner, each 10% above what sign-off reads for the kit.
RC_CORNERS = {"rcx_patterns.rules": Decimal("1"), "rcx_max.rules": Decimal("1.12"), "rcx_min.rules": Decimal("0.88")}


class KitError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise KitError(f"cannot read {path}: {error}")


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def scaled(text, factor=CAPACITANCE_FACTOR):
    """The number in text times factor, exact in decimal and in the notation of text."""
    value = (Decimal(text) * factor).normalize()
    notation = "e" if "e" in text else "E" if "E" in text else "f"
    return "0" if value == 0 else f"{value:{notation}}"


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.brace = None
        self.attributes = {}            # name: [(value, start, end)]
        self.complex = {}               # name: [arguments]
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0][0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    tokens = [(match.group(), match.start(), match.end()) for match in LIBERTY_TOKEN.finditer(text)
              if not match.group().startswith(("/*", "\\"))]
    root = Group("root", [])
    stack = [root]
    unquote = lambda token: token[1:-1] if token.startswith('"') else token
    index = 0
    try:
        while index < len(tokens):
            token, start, _ = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1][0]
            if following == ":":
                end = index + 2
                while tokens[end][0] != ";":
                    if tokens[end][0] in "{}":
                        raise KitError(f"{path}: attribute {token} at offset {start} has no ';'")
                    end += 1
                value = " ".join(unquote(item[0]) for item in tokens[index + 2:end])
                stack[-1].attributes.setdefault(token, []).append((value, start, tokens[end][2]))
                index = end + 1
            elif following == "(":
                end = index + 2
                while tokens[end][0] != ")":
                    end += 1
                arguments = [unquote(item[0]) for item in tokens[index + 2:end] if item[0] != ","]
                end += 1
                if end < len(tokens) and tokens[end][0] == "{":
                    group = Group(token, arguments)
                    group.brace = tokens[end][1]
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 1
                else:
                    stack[-1].complex.setdefault(token, []).append(arguments)
                    index = end
            else:
                raise KitError(f"{path}: cannot read '{token} {following}' at offset {start}")
    except IndexError:
        raise KitError(f"{path} ends inside a statement")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise KitError(f"{path} holds no single library group")
    return text, root.groups[0]


def normal_function(text):
    text = re.sub(r"\s+", "", text)
    while text.startswith("(") and text.endswith(")") and balanced(text[1:-1]):
        text = text[1:-1]
    return text


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def logic_kind(cell):
    """(kind, input, output) for a single-input, single-output, non-three-state buffer or inverter."""
    if cell.children("bus") or cell.children("bundle"):
        return None
    pins = [pin for pin in cell.children("pin") if pin.attribute("direction") != "internal"]
    inputs = [pin for pin in pins if pin.attribute("direction") == "input"]
    outputs = [pin for pin in pins if pin.attribute("direction") == "output"]
    if len(pins) != 2 or len(inputs) != 1 or len(outputs) != 1:
        return None
    output = outputs[0]
    if "three_state" in output.attributes or output.attribute("function") is None:
        return None
    source = inputs[0].arguments[0]
    function = normal_function(output.attribute("function"))
    if function == source:
        return "buffer", source, output.arguments[0]
    if function.endswith("'"):
        inverted = normal_function(function[:-1])
    elif function.startswith("!"):
        inverted = normal_function(function[1:])
    else:
        return None
    return ("inverter", source, output.arguments[0]) if inverted == source else None


def smallest_load_delay(library, cell, source, output):
    """Mean of the rise and fall delays from source to output at the smallest load and input transition."""
    templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
    pin = next(pin for pin in cell.children("pin") if pin.arguments[0] == output)
    delays = []
    for timing in pin.children("timing"):
        if timing.attribute("related_pin") != source:
            continue
        for table in timing.groups:
            if table.kind not in ("cell_rise", "cell_fall"):
                continue
            template = templates.get(table.arguments[0]) if table.arguments else None
            try:
                rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
                first = []
                for name in ("index_1", "index_2"):
                    index = table.complex.get(name) or (template.complex.get(name) if template else None)
                    points = [float(value) for value in index[0][0].split(",")] if index else [0.0]
                    first.append(points.index(min(points)))
                # The smallest transition and the smallest load are the smallest points of their indexes, in
                # whichever order the template takes them.
                delays.append(rows[0][first[0]] if len(rows) == 1 else rows[first[0]][first[1]])
            except (KeyError, IndexError, ValueError):
                raise KitError(f"{cell.arguments[0]}: cannot read {table.kind} from {source}")
    if not delays:
        raise KitError(f"{cell.arguments[0]} has no delay from {source} to {output}")
    return sum(delays) / len(delays)


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def corner_of(path):
    return re.sub(r"^sg13g2_stdcell_|\.lib$", "", Path(path).name)


def query_cells(libraries):
    """Buffers and inverters of every corner: {cell: {kind, pins, drive, dont_use, delay {corner: ns}}}."""
    cells = {}
    for path, (_, library) in libraries.items():
        for cell in library.children("cell"):
            name = cell.arguments[0]
            logic = logic_kind(cell)
            if logic is None:
                continue
            kind, source, output = logic
            entry = cells.setdefault(name, {"kind": kind, "pins": (source, output), "drive": drive(name),
                                            "dont_use": False, "delay": {}})
            if (entry["kind"], entry["pins"]) != (kind, (source, output)):
                raise KitError(f"{name} is a {kind} with pins {source} and {output} in {path} only")
            entry["dont_use"] |= cell.attribute("dont_use", "false") == "true"
            entry["delay"][corner_of(path)] = smallest_load_delay(library, cell, source, output)
    return cells


def banned_set(cells):
    """{cell: reason}"""
    banned = {}
    for name, entry in sorted(cells.items()):
        if entry["kind"] != "buffer" or entry["drive"] is None:
            continue
        plain = [other for other, item in cells.items()
                 if item["kind"] == "buffer" and item["drive"] == entry["drive"] and other != name]
        ratios = []
        for corner, delay in entry["delay"].items():
            references = [cells[other]["delay"][corner] for other in plain if corner in cells[other]["delay"]]
            if references:
                ratios.append((delay / min(references), corner))
        if ratios and max(ratios)[0] >= DELAY_RATIO:
            reference = min(plain, key=lambda other: sum(cells[other]["delay"].values()))
            banned[name] = (f"delay cell: a buffer {min(ratios)[0]:.2f} to {max(ratios)[0]:.2f} times as slow as "
                            f"{reference} at the smallest load")
    for name, entry in sorted(cells.items()):
        if entry["drive"] == BANNED_DRIVE and name not in banned:
            banned[name] = f"{entry['kind']} of drive {BANNED_DRIVE}"
    if not banned:
        raise KitError("the Liberty query found no banned cell")
    return banned


def replacements(cells, banned, lef_pins):
    """{banned cell: the allowed cell of its function with the nearest drive at or above its own}."""
    swaps = {}
    for name in sorted(banned):
        entry = cells[name]
        candidates = [other for other, item in cells.items()
                      if item["kind"] == entry["kind"] and other not in banned and not item["dont_use"]
                      and item["drive"] is not None and item["drive"] >= (entry["drive"] or 0)
                      and item["pins"] == entry["pins"] and lef_pins.get(other) == lef_pins.get(name)]
        if not candidates:
            raise KitError(f"no allowed {entry['kind']} with pins {', '.join(entry['pins'])} replaces {name}")
        swaps[name] = min(candidates, key=lambda other: (cells[other]["drive"], other))
    return swaps


def mark_dont_use(text, library, banned):
    """The Liberty text with dont_use : true ; in the group of every banned cell."""
    edits = []
    groups = {cell.arguments[0]: cell for cell in library.children("cell")}
    for name in banned:
        cell = groups.get(name)
        if cell is None:
            raise KitError(f"{library.arguments[0]} has no cell {name}")
        present = cell.attributes.get("dont_use")
        if present:
            value, start, end = present[0]
            if value != "true":
                edits.append((start, end, "dont_use : true ;"))
            continue
        line_end = text.index("\n", cell.brace) + 1
        indent = re.match(r"[ \t]*", text[line_end:]).group()
        edits.append((line_end, line_end, f"{indent}dont_use : true ;\n"))
    for start, end, insert in sorted(edits, reverse=True):
        text = text[:start] + insert + text[end:]
    return text


def check_dont_use(path, original, banned):
    """Reads the copy back: dont_use is set on the banned cells and on no cell that had none."""
    _, library = parse_liberty(path)
    for cell in library.children("cell"):
        name = cell.arguments[0]
        before = original.get(name)
        now = cell.attribute("dont_use", "false") == "true"
        if before is None:
            raise KitError(f"{path} has a cell {name} that the kit lacks")
        if now != (name in banned or before):
            raise KitError(f"{path}: {name} has dont_use {now}")
    if len(library.children("cell")) != len(original):
        raise KitError(f"{path} lost cells")


# CELL LEF
def read_lef_pins(path):
    """{macro: sorted signal pin names}"""
    text = read_text(path)
    pins = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        signals = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"^\s*USE\s+(\S+)\s*;", pin.group(2), re.M)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                signals.append(pin.group(1))
        pins[name] = tuple(sorted(signals))
    if not pins:
        raise KitError(f"{path} holds no MACRO")
    return pins


# TECHNOLOGY LEF
def read_routing_layers(path):
    """[(name, {WIDTH, RPERSQ, CPERSQDIST, EDGECAPACITANCE})] in the order of the routing stack."""
    text = read_text(path)
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = {}
        for key, pattern in (("WIDTH", r"WIDTH"), ("RPERSQ", r"RESISTANCE\s+RPERSQ"),
                             ("CPERSQDIST", r"CAPACITANCE\s+CPERSQDIST"), ("EDGECAPACITANCE", r"EDGECAPACITANCE")):
            found = re.search(rf"^\s*{pattern}\s+(\S+)\s*;", body, re.M)
            if found:
                values[key] = Decimal(found.group(1))
        layers.append((name, values))
    names = [name for name, _ in layers]
    if names[:len(ROUTING_LAYERS)] != list(ROUTING_LAYERS):
        raise KitError(f"{path}: the routing layers are {' '.join(names) or 'none'}, not {' '.join(ROUTING_LAYERS)}")
    return layers


# EXTRACTION RULES
RULE_TITLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER)\b")
RULE_DIST = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+\S+\s*$")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def scale_rules(path, layer_names, factor=CAPACITANCE_FACTOR):
    """The rules text with both capacitance columns scaled, and per layer the rows scaled and kept."""
    lines = read_text(path).splitlines(keepends=True)
    layer_count = next((int(line.split()[1]) for line in lines if re.match(r"^LayerCount\s+\d+", line)), None)
    if layer_count is None or layer_count < len(layer_names):
        raise KitError(f"{path}: LayerCount {layer_count} does not cover {' '.join(layer_names)}")
    rows = {number: {"capacitance": 0, "resistance": 0} for number in range(1, layer_count + 1)}
    output = []
    title = None
    remaining = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if remaining is not None:
            if fields == ["END", "DIST"]:
                if remaining:
                    raise KitError(f"{path}:{number}: the table ends {remaining} rows short")
                remaining = None
                output.append(line)
                continue
            if len(fields) != 4 or remaining == 0:
                raise KitError(f"{path}:{number}: '{line.strip()}' is no row of the table")
            if not all(NUMBER.fullmatch(field) for field in fields):
                raise KitError(f"{path}:{number}: '{line.strip()}' is not numeric")
            layer, kind = title
            remaining -= 1
            # Columns are distance, coupling, fringe and resistance. RESOVER tables feed resistance only.
            if kind == "RESOVER":
                rows[layer]["resistance"] += 1
                output.append(line)
            else:
                rows[layer]["capacitance"] += 1
                output.append(" ".join([fields[0], scaled(fields[1], factor), scaled(fields[2], factor), fields[3]]) + "\n")
            continue
        match = RULE_TITLE.match(line)
        if match:
            title = (int(match.group(1)), match.group(2))
            if title[0] not in rows:
                raise KitError(f"{path}:{number}: layer {title[0]} is beyond LayerCount {layer_count}")
        dist = RULE_DIST.match(line)
        if dist:
            if title is None:
                raise KitError(f"{path}:{number}: a table without a title")
            remaining = int(dist.group(1))
        output.append(line)
    if remaining is not None:
        raise KitError(f"{path} ends inside a table")
    for index, name in enumerate(layer_names, 1):
        if not rows[index]["capacitance"] or not rows[index]["resistance"]:
            raise KitError(f"{path}: no capacitance or resistance table for {name} (Metal {index})")
    return "".join(output), rows


# LAYER VALUES OF THE ESTIMATES
def option_values(words, path, number):
    values = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("-signal", "-clock"):
            values[word] = True
            index += 1
        elif word.startswith("-") and index + 1 < len(words):
            values[word] = words[index + 1]
            index += 2
        else:
            raise KitError(f"{path}:{number}: cannot read '{word}'")
    return values


def scale_set_rc(path, layers, units):
    """The platform's layer values with every wire capacitance scaled, and the layers filled in from the LEF."""
    output = []
    changes = []
    found = set()
    for number, line in enumerate(read_text(path).splitlines(keepends=True), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            output.append(line)
            continue
        words = text.split()
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{path}:{number}: cannot read '{text}'")
        values = option_values(words, path, number)
        if words[0] == "set_layer_rc" and "-via" in values:
            output.append(line)
            continue
        if "-capacitance" not in values:
            raise KitError(f"{path}:{number}: '{text}' gives no capacitance")
        try:
            new = scaled(values["-capacitance"])
        except ArithmeticError:
            raise KitError(f"{path}:{number}: capacitance {values['-capacitance']} is not a number")
        target = values.get("-layer") or ("clock wires" if "-clock" in values else "signal wires")
        if "-layer" in values:
            found.add(values["-layer"])
        output.append(re.sub(r"(-capacitance\s+)\S+", lambda match: match.group(1) + new, line, count=1))
        changes.append((target, values["-capacitance"], new, "setRC.tcl"))

    # The estimates take the top layers from the technology LEF. They are written out here, scaled, so that every
    # layer takes the same change.
    filled = []
    for name, values in layers:
        if name not in LEF_LAYERS or name in found:
            continue
        if not all(key in values for key in ("WIDTH", "RPERSQ", "CPERSQDIST", "EDGECAPACITANCE")):
            raise KitError(f"{path} does not set {name}, and the technology LEF gives it no RC")
        resistance = values["RPERSQ"] / values["WIDTH"] / units["resistance"]
        capacitance = (values["CPERSQDIST"] * values["WIDTH"] + 2 * values["EDGECAPACITANCE"]) / units["capacitance"]
        new = scaled(f"{capacitance.normalize():E}")
        filled.append(f"set_layer_rc -layer {name} -resistance {float(resistance):.10g} -capacitance {new}\n")
        changes.append((name, f"{capacitance.normalize():E}", new, "technology LEF"))
        found.add(name)
    if filled:
        names = " and ".join(line.split()[2] for line in filled)
        output += ["\n", f"# {names} as the technology LEF gives them\n", *filled]
    missing = [name for name in ROUTING_LAYERS if name not in found]
    if missing:
        raise KitError(f"{path} does not set {' '.join(missing)}")
    return "".join(output), changes


def liberty_units(library, path):
    """Resistance in ohm and capacitance in pF of one unit of the Liberty."""
    capacitance = library.complex.get("capacitive_load_unit")
    resistance = library.attribute("pulling_resistance_unit")
    scale = {"ff": Decimal("0.001"), "pf": Decimal(1)}
    ohms = {"1ohm": Decimal(1), "1kohm": Decimal(1000)}
    try:
        return {"capacitance": Decimal(capacitance[0][0]) * scale[capacitance[0][1].lower()],
                "resistance": ohms[resistance.lower()]}
    except (TypeError, KeyError, IndexError, ArithmeticError):
        raise KitError(f"{path}: cannot read the capacitance and resistance units")


# TOOL CHECKS
def run_tool(command, script, folder, name):
    log = folder / f"{name}.log"
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command + [str(script.resolve())], cwd=folder, stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=TOOL_TIME_LIMIT)
    except FileNotFoundError:
        raise KitError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise KitError(f"{command[0]} ran over {TOOL_TIME_LIMIT} s on {script.name}")
    text = log.read_text()
    errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
    if result.returncode != 0 or errors:
        # The log goes with the work folder, so its last lines are kept in the message.
        last = (errors or text.strip().splitlines() or ["no output"])[-3:]
        raise KitError(f"{command[0]} failed on {script.name} (exit {result.returncode}): " + " / ".join(last))
    return text


def check_liberty_in_sta(sta, folder, banned, swaps):
    """sta reads every copy, and reports dont_use on the banned cells and not on their replacements."""
    lines = []
    for corner in CORNERS:
        library = f"sg13g2_stdcell_{corner}"
        lines.append(f"read_liberty lib/{library}.lib")
        for cell in sorted(banned) + sorted(set(swaps.values())):
            lines.append(f'puts "DONT_USE {corner} {cell} [get_property [get_lib_cells {library}/{cell}] dont_use]"')
    script = folder / "logs" / "check_liberty.tcl"
    script.write_text("\n".join(lines) + "\n")
    text = run_tool(shlex.split(sta) + ["-no_init", "-exit"], script, folder, "logs/check_liberty")
    reported = {(corner, cell): value
                for corner, cell, value in re.findall(r"^DONT_USE (\S+) (\S+) (\S+)$", text, re.M)}
    for corner in CORNERS:
        for cell in banned:
            if reported.get((corner, cell)) != "1":
                raise KitError(f"sta does not see {cell} of {corner} as dont_use")
        for cell in swaps.values():
            if reported.get((corner, cell)) != "0":
                raise KitError(f"sta sees the replacement {cell} of {corner} as dont_use")


def check_set_rc(openroad, folder, tech_lef, cell_lef, original, replacement):
    """openroad reads both layer files, and every layer and wire reads 1.10 times the capacitance at the same
    resistance. Returns [(wire, resistance, capacitance, updated capacitance, ratio)]."""
    netlist = folder / "logs" / "probe.v"
    netlist.write_text("module probe (input a, output y);\n  sg13g2_buf_2 u_buffer (.A(a), .X(y));\nendmodule\n")
    script = folder / "logs" / "check_layers.tcl"
    script.write_text(f"""proc report_rc {{tag}} {{
  puts "BEGIN $tag"
  report_layer_rc
  set scene [sta::cmd_scene]
  puts "WIRE signal [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]"
  puts "WIRE clock [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]"
  puts "END $tag"
}}
read_lef {tech_lef}
read_lef {cell_lef}
read_liberty {folder}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog {netlist}
link_design probe
source {original}
report_rc before
source {replacement}
report_rc after
""")
    text = run_tool(shlex.split(openroad) + ["-no_init", "-exit", "-threads", "1"], script, folder, "logs/check_layers")
    values = {}
    for tag in ("before", "after"):
        block = re.search(rf"^BEGIN {tag}$(.*?)^END {tag}$", text, re.S | re.M)
        if not block:
            raise KitError(f"openroad reported no layer values {tag} the update")
        # The layer table prints three digits and the wire values single precision.
        table = re.findall(r"^\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$", block.group(1), re.M)
        for name, resistance, capacitance in table:
            if name in ROUTING_LAYERS:
                values[tag, name] = (float(resistance), float(capacitance), 0.012)
        for name, resistance, capacitance in re.findall(r"^WIRE (\S+) (\S+) (\S+)$", block.group(1), re.M):
            values[tag, name] = (float(resistance), float(capacitance), 1e-5)
    results = []
    for name in (*ROUTING_LAYERS, "signal", "clock"):
        if ("before", name) not in values or ("after", name) not in values:
            raise KitError(f"openroad gave no values for {name}")
        resistance, capacitance, tolerance = values["before", name]
        new_resistance, new_capacitance, _ = values["after", name]
        ratio = new_capacitance / capacitance if capacitance else 0.0
        if abs(ratio - float(CAPACITANCE_FACTOR)) > tolerance or abs(new_resistance - resistance) > 1e-6 * resistance:
            raise KitError(f"openroad reads {name} as R {resistance:g} to {new_resistance:g}, C {capacitance:g} to "
                           f"{new_capacitance:g}")
        results.append((name, resistance, capacitance, new_capacitance, ratio))
    return results


# OUTPUT
def write_views(arguments, folder):
    kit = Path(arguments.pdk_root) / "ihp-sg13g2"
    platform = Path(arguments.flow_home) / "platforms" / "ihp-sg13g2"
    liberty_dir = kit / "libs.ref" / "sg13g2_stdcell" / "lib"
    cell_lef = kit / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    rules = platform / "rcx_patterns.rules"
    set_rc = platform / "setRC.tcl"

    # Banned cells and swaps
    liberty_files = sorted(liberty_dir.glob("sg13g2_stdcell_*.lib"))
    missing = [corner for corner in CORNERS if liberty_dir / f"sg13g2_stdcell_{corner}.lib" not in liberty_files]
    if missing:
        raise KitError(f"{liberty_dir} has no Liberty for {', '.join(missing)}")
    libraries = {path: parse_liberty(path) for path in liberty_files}
    cells = query_cells(libraries)
    banned = dict(sorted(banned_set(cells).items()))
    lef_pins = read_lef_pins(cell_lef)
    for name in banned:
        if name not in lef_pins:
            raise KitError(f"{cell_lef} has no {name}")
    swaps = replacements(cells, banned, lef_pins)

    print("banned cells:")
    for name, reason in banned.items():
        print(f"  {name:<22} {reason}, replaced by {swaps[name]}")
    (folder / "banned.txt").write_text("".join(f"{name}\n" for name in banned))
    (folder / "swaps.txt").write_text("".join(f"{name} {swaps[name]}\n" for name in banned))
    (folder / "banned.tcl").write_text(f"set kit_banned_cells {{{' '.join(banned)}}}\n"
                                       f"set kit_swaps {{{' '.join(f'{name} {swaps[name]}' for name in banned)}}}\n")

    # Liberty with dont_use
    (folder / "lib").mkdir()
    (folder / "logs").mkdir()
    for corner in CORNERS:
        path = liberty_dir / f"sg13g2_stdcell_{corner}.lib"
        text, library = libraries[path]
        copy = folder / "lib" / path.name
        copy.write_text(mark_dont_use(text, library, banned))
        check_dont_use(copy, {cell.arguments[0]: cell.attribute("dont_use", "false") == "true"
                              for cell in library.children("cell")}, banned)
    check_liberty_in_sta(arguments.sta, folder, banned, swaps)

    # Extraction rules
    layers = read_routing_layers(tech_lef)
    for name, spread in RC_CORNERS.items():
        rules_text, rule_rows = scale_rules(rules, ROUTING_LAYERS, CAPACITANCE_FACTOR * spread)
        (folder / name).write_text(rules_text)

    # Layer values of the estimates
    slow = liberty_dir / f"sg13g2_stdcell_{CORNERS[0]}.lib"
    units = liberty_units(libraries[slow][1], slow)
    set_rc_text, set_rc_changes = scale_set_rc(set_rc, layers, units)
    (folder / "setRC.tcl").write_text(set_rc_text)
    estimates = check_set_rc(arguments.openroad, folder, tech_lef, cell_lef, set_rc, folder / "setRC.tcl")

    # Summary
    summary = ["BANNED CELLS", *(f"{name} {reason}" for name, reason in banned.items()), "",
               "SWAPS", *(f"{name} {swaps[name]}" for name in banned), "",
               f"EXTRACTION RULES (rcx_patterns.rules): coupling and fringe capacitance x{CAPACITANCE_FACTOR}, "
               "resistance x1",
               *(f"  {name}: x{CAPACITANCE_FACTOR * spread} for sign-off's corner of x{spread}"
                 for name, spread in RC_CORNERS.items()),
               f"{'layer':<10} {'number':>6} {'capacitance rows':>17} {'resistance rows':>16}"]
    for index, name in enumerate(ROUTING_LAYERS, 1):
        rows = rule_rows[index]
        summary.append(f"{name:<10} {index:>6} {rows['capacitance']:>17} {rows['resistance']:>16}")
    summary += ["", f"LAYER VALUES (setRC.tcl): capacitance x{CAPACITANCE_FACTOR}, resistance and vias x1",
                f"{'wire':<14} {'from':<15} {'capacitance':>14} {'updated':>14}"]
    summary += [f"{target:<14} {source:<15} {old:>14} {new:>14}" for target, old, new, source in set_rc_changes]
    summary += ["", "AS OPENROAD READS THEM (layers in kohm/um and pF/um to three digits, wires in ohm/m and F/m)",
                f"{'wire':<10} {'resistance':>12} {'capacitance':>12} {'updated':>12} {'ratio':>8}"]
    summary += [f"{name:<10} {resistance:>12.6g} {capacitance:>12.6g} {new:>12.6g} {ratio:>8.5f}"
                for name, resistance, capacitance, new, ratio in estimates]
    summary += ["", "INPUTS (sha256)"]
    for path in [*liberty_files, cell_lef, tech_lef, rules, set_rc]:
        summary.append(f"{sha256(path)}  {path}" + (f" -> {path.resolve()}" if path.is_symlink() else ""))
    summary.append(f"{sha256(__file__)}  {Path(__file__).resolve()}")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"liberty: dont_use on {len(banned)} cells in {', '.join(CORNERS)}, read back by sta")
    print(f"rules: {sum(row['capacitance'] for row in rule_rows.values())} rows of capacitance scaled by "
          f"{CAPACITANCE_FACTOR}")
    print(f"setRC.tcl: {len(set_rc_changes)} capacitances scaled by {CAPACITANCE_FACTOR}, as openroad reads them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the updated kit views, replaced whole")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    if not arguments.pdk_root or not arguments.flow_home:
        print("ERROR: set PDK_ROOT and FLOW_HOME, or give --pdk-root and --flow-home", file=sys.stderr)
        return 1

    # Views are written into a folder beside the output and renamed into place, so that a failed run leaves the
    # last good output as it was.
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix=f".{out.name}.", dir=out.parent)).resolve()
    mask = os.umask(0)
    os.umask(mask)
    work.chmod(0o777 & ~mask)
    try:
        write_views(arguments, work)
        if out.exists():
            old = Path(tempfile.mkdtemp(prefix=f".{out.name}.old.", dir=out.parent))
            out.rename(old / out.name)
            work.rename(out)
            shutil.rmtree(old)
        else:
            work.rename(out)
    except KitError as error:
        shutil.rmtree(work, ignore_errors=True)
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    except BaseException:
        shutil.rmtree(work, ignore_errors=True)
        raise
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
