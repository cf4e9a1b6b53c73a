#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001                       # groups against sign-off's figures
GROUP_FIGURES = {
    "sequential": "sequential_power_mw",
    "clock": "clock_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}

TOP_LEVEL = "(top level)"
SHARED = "(shared logic)"
CLOCK_TREE = "(clock tree)"
SPARES = "(spare cells)"
PHYSICAL = "(fill and antenna cells)"
SPECIAL_ROWS = (TOP_LEVEL, SHARED, CLOCK_TREE, SPARES, PHYSICAL)


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# SIGN-OFF OUTPUTS

def read_instances(path):
    lines = read_lines(path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{path}: the first line is not the header {' '.join(header)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise CheckError(f"{path}:{number}: a power that is not a number")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise CheckError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            raise CheckError(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], total * 1e3)
    return instances


def read_clock_groups(path):
    groups = {}
    periods = {}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            if groups.setdefault(fields[2], fields[1]) != fields[1]:
                raise CheckError(f"{path}:{number}: {fields[2]} is in two groups")
        elif fields[0] == "CLOCK" and len(fields) == 4:
            try:
                periods[fields[1]] = float(fields[2])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the period in '{line}'")
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            continue
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not finished:
        raise CheckError(f"{path}: the script did not finish")
    if not periods:
        raise CheckError(f"{path}: no CLOCK line")
    return groups, periods


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    trailer = 0
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("set "):
            match = setting.fullmatch(line)
            if not match or trailer:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            try:
                toggles = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the toggle rate in '{line}'")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = toggles
        elif line.strip():
            # Only the loop that applies the settings may follow them.
            trailer += 1
    if not activity:
        raise CheckError(f"{path}: no activity")
    if trailer > 10:
        raise CheckError(f"{path}: {trailer} lines after the settings, where the applying loop needs fewer")
    return activity


def library_paths(folder):
    text = "\n".join(read_lines(folder / "power" / "power.tcl"))
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]", text)
    if not match:
        raise CheckError(f"{folder / 'power' / 'power.tcl'}: no list of Liberty files")
    paths = []
    for given in re.findall(r"\"([^\"]+)\"", match.group(1)):
        given = Path(given)
        # Sign-off copies each macro's Liberty into its own power folder, which may since have moved.
        local = folder / "power" / given.name
        if given.parent.name == "power" and local.is_file():
            paths.append((local, True))
        elif given.is_file():
            paths.append((given, False))
        else:
            raise CheckError(f"{given}: Liberty file not found")
    return paths


def block_reports(folder, report, root):
    blocks = {}
    for name in report.get("inputs", {}):
        if not name.endswith("report.json"):
            continue
        path = root / name
        try:
            block = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}, an input of {folder / 'report.json'}: {error}")
        power = block.get("figures", {}).get("power_mw")
        if not isinstance(power, (int, float)):
            raise CheckError(f"{path}: no figure power_mw")
        blocks[block.get("top")] = (power, path)
    return blocks


# LIBERTY

def read_liberty(path, macro):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]+?)\s*;')
    cells = {}
    stack = []
    cell = pin = None
    for match in statement.finditer(text):
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = {"pins": {}, "gate": False, "macro": macro}
            elif kind in ("pin", "bus") and cell is not None and stack[-2] in ("cell", "bus"):
                base = name.split("[")[0]
                pin = cell["pins"].setdefault(base, {})
        elif match.group(3):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and (not stack or stack[-1] == "cell"):
                pin = None
        elif cell is not None:
            attribute = match.group(4)
            value = match.group(5).strip('"')
            if attribute == "clock_gating_integrated_cell" and stack[-1] == "cell":
                cell["gate"] = True
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if attribute in ("direction", "function"):
                    pin.setdefault(attribute, value)
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin[attribute] = True
    return cells


def describe_cells(cells):
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        cell["inputs"], cell["outputs"] = set(inputs), set(outputs)
        cell["clock_pins"] = [pin for pin in inputs if pins[pin].get("clock") or pins[pin].get("clock_gate_clock_pin")]
        cell["follower"] = None
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                cell["follower"] = inputs[0]


# NETLIST

def read_netlist(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def name_of(token):
        if token.startswith("\\"):
            return token[1:]
        if re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\d+\])?", token):
            return re.sub(r"\s+", "", token)
        return None

    take("module")
    take()
    while take() != ";":
        pass

    ports = {}
    instances = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            statement = []
            while (item := take()) != ";":
                statement.append(item)
            if len(statement) >= 5 and statement[0] == "[" and statement[2] == ":" and statement[4] == "]":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for item in statement:
                if item == ",":
                    continue
                name = name_of(item)
                if name is None:
                    raise CheckError(f"{path}: cannot read the declaration '{token} {' '.join(statement)}'")
                if token == "wire":
                    continue
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = token
                else:
                    ports[name] = token
            continue

        cell = token
        instance = name_of(take())
        if cell not in cells:
            raise CheckError(f"{path}: {instance} is a {cell}, which no Liberty file defines")
        if instance is None or instance in instances:
            raise CheckError(f"{path}: a bad or repeated instance name after {cell}")
        take("(")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise CheckError(f"{path}: cannot read the pins of {instance}")
            pin = take()
            take("(")
            nets = []
            concatenation = False
            while (token := take()) != ")":
                if token == "{":
                    concatenation = True
                elif token in (",", "}"):
                    continue
                else:
                    nets.append(name_of(token))
            if concatenation:
                # A bus is written from its most significant bit, and constants keep their place.
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif nets:
                if len(nets) != 1:
                    raise CheckError(f"{path}: cannot read the net on {instance}.{pin}")
                pins[pin] = nets[0]
        take(";")
        instances[instance] = (cell, pins)
    if position != len(tokens):
        raise CheckError(f"{path}: more than one module")

    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[port].append((None, port))
    for instance, (cell, pins) in instances.items():
        library = cells[cell]
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base in library["outputs"]:
                if net in drivers:
                    raise CheckError(f"{path}: net {net} has two drivers")
                drivers[net] = (instance, pin)
            elif base in library["inputs"]:
                loads[net].append((instance, pin))
            elif base not in library["pins"]:
                raise CheckError(f"{path}: {instance} ({cell}) has no pin {pin}")
    return instances, drivers, loads


# CLOCK PATHS

def trace_clock(register, pin, instances, cells, drivers, sources):
    net = instances[register][1].get(pin)
    gated = False
    for _ in range(1000):
        if net is None:
            raise CheckError(f"{register}.{pin} is not connected")
        if net in sources:
            return net, gated
        if net not in drivers:
            raise CheckError(f"the clock net {net} of {register} has no driver")
        instance, output = drivers[net]
        if instance is None:
            raise CheckError(f"{register} is clocked from port {output}, which has no clock")
        cell_name, pins = instances[instance]
        cell = cells[cell_name]
        if cell["gate"]:
            gated = True
            net = pins.get(cell["clock_pins"][0]) if cell["clock_pins"] else None
        elif cell["follower"]:
            net = pins.get(cell["follower"])
        else:
            raise CheckError(f"the clock of {register} passes {instance} ({cell_name}), "
                             "which is neither a buffer, an inverter nor a clock gate")
    raise CheckError(f"the clock path of {register} does not end")


# UNITS

def fixed_unit(name, cell, group, in_netlist):
    if name.startswith("spare_"):
        return SPARES
    if not in_netlist or not cell["outputs"]:
        return PHYSICAL
    if group == "clock" and not cell["gate"]:
        return CLOCK_TREE
    if "." in name:
        first = name.split(".", 1)[0]
        # Copies of a generate loop share one row.
        return re.sub(r"\[\d+\]$", "[*]", first)
    if cell["macro"]:
        return name
    if group or cell["gate"]:
        return TOP_LEVEL
    return None


def attribute_logic(units, instances, cells, loads, blocks):
    """Unnamed logic goes to the unit it alone feeds, up to registers, macros, named cells and ports."""
    memo = {}
    active = set()

    def fanout(instance):
        cell_name, pins = instances[instance]
        for pin, net in pins.items():
            if net is not None and pin.split("[")[0] in cells[cell_name]["outputs"]:
                yield from loads.get(net, ())

    for root in [name for name, unit in units.items() if unit is None]:
        stack = [(root, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                reached = set()
                for load, _ in fanout(instance):
                    if load is None:
                        reached.add(TOP_LEVEL)
                    elif units[load] is None:
                        reached |= memo[load]
                    elif load in blocks:
                        # Logic in front of a hardened block is the top's own.
                        reached.add(TOP_LEVEL)
                    elif units[load] != PHYSICAL:
                        reached.add(units[load])
                memo[instance] = frozenset(reached)
                active.discard(instance)
                continue
            if instance in memo:
                continue
            active.add(instance)
            stack.append((instance, True))
            for load, _ in fanout(instance):
                if load is not None and units[load] is None and load not in memo:
                    if load in active:
                        raise CheckError(f"a combinational loop through {instance} and {load}")
                    stack.append((load, False))

    for instance, reached in memo.items():
        units[instance] = next(iter(reached)) if len(reached) == 1 else (SHARED if reached else TOP_LEVEL)


# TABLES

def table(caption, header, rows, notes=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    text = [f".. table:: {caption}", "", "   " + rule, line(header), "   " + rule]
    for row in rows:
        if row[0] == "Total" or row[0] == "Own cells":
            text.append("   " + rule.replace("=", "-"))
        text.append(line(row))
    text.append("   " + rule)
    text.append("")
    for note in notes:
        text += [note, ""]
    return "\n".join(text)


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit, as reStructuredText tables.")
    parser.add_argument("folder", type=Path, help="the sign-off output folder, such as build/signoff/segment_correlator_spares")
    parser.add_argument("--netlist", type=Path, help="the netlist that sign-off used (default: FOLDER/layout/final.v)")
    parser.add_argument("--root", type=Path, help="the project's root, for the blocks' reports (default: FOLDER/../../..)")
    arguments = parser.parse_args()
    folder = arguments.folder
    netlist = arguments.netlist or folder / "layout" / "final.v"
    root = arguments.root or folder.absolute().parents[2]

    try:
        try:
            report = json.loads((folder / "report.json").read_text())
            figures = {name: report["figures"][name] for name in ["power_mw", "pad_power_mw", *GROUP_FIGURES.values()]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read the power figures of {folder / 'report.json'}: {error}")
        if figures["pad_power_mw"]:
            raise CheckError(f"{folder / 'report.json'}: pads draw {figures['pad_power_mw']} mW, which this breakdown does not place")
        design = report.get("name", folder.name)

        power = read_instances(folder / "power" / "instances.tsv")
        groups, periods = read_clock_groups(folder / "power" / "clocks.log")
        activity = read_activity(folder / "activity" / "activity.tcl")
        cells = {}
        for path, macro in library_paths(folder):
            cells.update(read_liberty(path, macro))
        describe_cells(cells)
        instances, drivers, loads = read_netlist(netlist, cells)
        blocks = block_reports(folder, report, root)

        # CROSS-CHECKS
        for name in instances:
            if name not in power:
                raise CheckError(f"{netlist} holds {name}, which {folder / 'power' / 'instances.tsv'} lacks")
        for name in groups:
            if name not in power:
                raise CheckError(f"{folder / 'power' / 'clocks.log'} groups {name}, which has no power")
        for name, (cell_name, _) in power.items():
            if cell_name not in cells and name in instances:
                raise CheckError(f"{name} is a {cell_name}, which no Liberty file defines")
            if name not in instances and cell_name in cells and cells[cell_name]["outputs"]:
                raise CheckError(f"{name} ({cell_name}) drives nets but is not in {netlist}")
        for source in periods:
            if source not in drivers:
                raise CheckError(f"clock source {source} is not a port of {netlist}")

        # GROUPS
        totals = defaultdict(float)
        counts = defaultdict(int)
        macro_rows = defaultdict(lambda: [0, 0.0, False])
        for name, (cell_name, milliwatts) in power.items():
            cell = cells.get(cell_name)
            if cell and cell["macro"]:
                if cell_name in blocks:
                    milliwatts += blocks[cell_name][0]
                row = macro_rows[cell_name]
                row[0] += 1
                row[1] += milliwatts
                row[2] = cell_name in blocks
                power[name] = (cell_name, milliwatts)
                group = "macro"
            elif groups.get(name) == "clock":
                group = "clock gates" if cell and cell["gate"] else "clock tree"
            else:
                group = groups.get(name, "combinational")
            totals[group] += milliwatts
            counts[group] += 1
        totals["clock"] = totals["clock tree"] + totals["clock gates"]
        totals["macro"] = sum(row[1] for row in macro_rows.values())
        total = sum(totals[group] for group in GROUP_FIGURES)

        checks = [("total", total, figures["power_mw"])]
        checks += [(group, totals[group], figures[figure]) for group, figure in GROUP_FIGURES.items()]
        for group, ours, theirs in checks:
            if abs(ours - theirs) > TOLERANCE * abs(theirs) + 1e-9:
                raise CheckError(f"the {group} power adds up to {ours:.4f} mW, and sign-off reports {theirs:.4f} mW")
        own = total - sum(row[1] for row in macro_rows.values() if row[2])

        rows = [
            ["Sequential", counts["sequential"], mw(totals["sequential"])],
            ["Clock tree", counts["clock tree"], mw(totals["clock tree"])],
            ["Clock gates", counts["clock gates"], mw(totals["clock gates"])],
            ["Combinational", counts["combinational"], mw(totals["combinational"])],
        ]
        rows += [[f"Macro {cell_name}", count, mw(milliwatts)]
                 for cell_name, (count, milliwatts, block) in sorted(macro_rows.items()) if not block]
        if any(row[2] for row in macro_rows.values()):
            rows.append(["Own cells", sum(counts.values()) - sum(row[0] for row in macro_rows.values() if row[2]), mw(own)])
            rows += [[f"Block {cell_name}", count, mw(milliwatts)]
                     for cell_name, (count, milliwatts, block) in sorted(macro_rows.items()) if block]
        rows.append(["Total", sum(counts.values()), mw(total)])
        header = ["Group", "Instances", "Power (mW)", "Share (%)"]
        for row in rows:
            row.append(percent(float(row[2]), total))
        if own != total:
            header.append("Of own cells (%)")
            for row in rows:
                row.append("n/a" if row[0].startswith("Block") or row[0] == "Total" else percent(float(row[2]), own))
        notes = [f"Sign-off gives {figures['power_mw']:.3f} mW in all "
                 f"(sequential {figures['sequential_power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
                 f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}), "
                 f"and every group agrees within {100 * TOLERANCE:g} %."]
        for cell_name, (block_mw, path) in sorted(blocks.items()):
            if cell_name in macro_rows:
                notes.append(f"Each {cell_name} counts with the {block_mw:.3f} mW of its own run ({path.parent.name}).")
        output = [table(f"Power of {design} by group", header, rows, notes)]

        # UNITS
        units = {}
        for name, (cell_name, _) in power.items():
            cell = cells.get(cell_name) or {"outputs": set(), "gate": False, "macro": False}
            units[name] = fixed_unit(name, cell, groups.get(name), name in instances)
        block_instances = {name for name, (cell_name, _) in power.items() if cell_name in blocks}
        attribute_logic(units, instances, cells, loads, block_instances)

        rates = {source: 2 / period for source, period in periods.items()}
        stats = defaultdict(lambda: {"power": 0.0, "register_mw": 0.0, "registers": 0, "gated": 0, "toggles": 0.0, "edges": 0.0})
        spare_registers = 0
        for name, (cell_name, milliwatts) in power.items():
            unit = units[name]
            stats[unit]["power"] += milliwatts
            cell = cells.get(cell_name)
            if groups.get(name) != "sequential" or cell["macro"]:
                continue
            if unit == SPARES:
                spare_registers += 1
                continue
            if len(cell["clock_pins"]) != 1:
                raise CheckError(f"register {name} ({cell_name}) has {len(cell['clock_pins'])} clock pins")
            pin = cell["clock_pins"][0]
            source, gated = trace_clock(name, pin, instances, cells, drivers, periods)
            if f"{name}.{pin}" not in activity:
                raise CheckError(f"register {name} has no activity on its clock pin {pin}")
            entry = stats[unit]
            entry["register_mw"] += milliwatts
            entry["registers"] += 1
            entry["gated"] += gated
            entry["toggles"] += activity[f"{name}.{pin}"]
            entry["edges"] += rates[source]

        def unit_row(label, entry):
            share = percent(entry["edges"] - entry["toggles"], entry["edges"]) if entry["registers"] else "n/a"
            return [label, mw(entry["power"]), mw(entry["register_mw"]), entry["registers"], entry["gated"], share]

        def add(entries):
            summed = defaultdict(float)
            for entry in entries:
                for key, value in entry.items():
                    summed[key] += value
            summed["registers"] = int(summed["registers"])
            summed["gated"] = int(summed["gated"])
            return summed

        block_units = {units[name] for name in block_instances}
        named = sorted((unit for unit in stats if unit not in SPECIAL_ROWS and unit not in block_units),
                       key=lambda unit: -stats[unit]["power"])
        own_units = named + [unit for unit in SPECIAL_ROWS if unit in stats]
        rows = [unit_row(unit, stats[unit]) for unit in own_units]
        if block_units:
            rows.append(unit_row("Own cells", add(stats[unit] for unit in own_units)))
            rows += [unit_row(unit, stats[unit]) for unit in sorted(block_units)]
        rows.append(unit_row("Total", add(stats.values())))
        header = ["Unit", "Power (mW)", "Registers (mW)", "Registers", "Gated", "Gated edges (%)"]
        clocks = ", ".join(f"{source} {1e9 * period:.3f} ns" for source, period in sorted(periods.items()))
        notes = [
            "Registers are the flip-flops of sign-off's sequential group, and a register is gated when a clock gate "
            "lies on its clock path. Gated edges are the share of its clock's edges (two a period, "
            f"{clocks}) that the registers' clock pins did not see on the workload.",
            "Logic without a hierarchical name counts with the unit whose registers, macros, named cells or ports "
            "it alone feeds, and as shared logic when it feeds several.",
        ]
        if spare_registers:
            notes.append(f"The {spare_registers} spare flip-flops count with the spare cells and not as registers.")
        output.append(table(f"Power of {design} by unit", header, rows, notes))
    except CheckError as error:
        print(f"power_breakdown.py: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(output), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
