#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

from hold_share import HOLD_NAME, CheckError, is_standard_cell, read_lef_masters

DEF_TOKEN = re.compile(r"\(|\)|[^\s()]+")
SHOWN = 5                               # instances named for each kind of change


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not die:
            raise CheckError(f"{path} has no DIEAREA")
        self.die = self.points(DEF_TOKEN.findall(die.group(1)))
        self.components = self.read_components(text)
        self.pins = self.read_pins(text)

    def microns(self, value):
        try:
            return Fraction(int(value), self.units)
        except ValueError:
            raise CheckError(f"{self.path}: '{value}' is no coordinate")

    def points(self, tokens):
        """Every ( x y ) of tokens in microns. A '*' repeats the coordinate of the point before."""
        points = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise CheckError(f"{self.path}: cannot read a point in '{' '.join(tokens[:12])}'")
            coordinates = []
            for axis, value in enumerate(tokens[index + 1:index + 3]):
                coordinates.append(points[-1][axis] if value == "*" and points else self.microns(value))
            points.append(tuple(coordinates))
            index += 4
        return points

    def section(self, text, name):
        found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not found:
            raise CheckError(f"{self.path} has no {name} section")
        statements = [DEF_TOKEN.findall(body) for body in re.findall(r"^\s*-\s+(.*?);", found.group(2), re.S | re.M)]
        if len(statements) != int(found.group(1)):
            raise CheckError(f"{self.path}: {name} announces {found.group(1)} and holds {len(statements)}")
        return statements

    def placement(self, tokens, index):
        """(location, orientation) after the keyword PLACED, FIXED or COVER at index."""
        location = self.points(tokens[index + 1:index + 5])
        if len(location) != 1 or index + 5 >= len(tokens):
            raise CheckError(f"{self.path}: cannot read the place in '{' '.join(tokens[:8])}'")
        return location[0], tokens[index + 5]

    def read_components(self, text):
        """{instance: (master, location, orientation)}, with None for an unplaced instance."""
        components = {}
        for tokens in self.section(text, "COMPONENTS"):
            if len(tokens) < 2:
                raise CheckError(f"{self.path}: cannot read component '{' '.join(tokens)}'")
            location = orientation = None
            for index in range(2, len(tokens) - 1):
                if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                    location, orientation = self.placement(tokens, index + 1)
            components[tokens[0].replace("\\", "")] = (tokens[1], location, orientation)
        return components

    def read_pins(self, text):
        """{pin: sorted ports}, a port being its sorted shapes (kind, layer, points) and its place."""
        pins = {}
        for tokens in self.section(text, "PINS"):
            ports = []
            port = None
            index = 1
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                if keyword == "PORT" or port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                                                                     "COVER"):
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if keyword in ("LAYER", "POLYGON", "VIA"):
                    start = index + 3
                    while start < len(tokens) and tokens[start] != "(":
                        start += 1
                    end = start
                    while end < len(tokens) and tokens[end] != "+":
                        end += 1
                    port["shapes"].append((keyword, tokens[index + 2], tuple(self.points(tokens[start:end]))))
                    index = end
                    continue
                if keyword in ("PLACED", "FIXED", "COVER"):
                    port["place"] = self.placement(tokens, index + 1)
                index += 2
            pins[tokens[0].replace("\\", "")] = sorted((tuple(sorted(item["shapes"])), item["place"] or ())
                                                      for item in ports)
        return pins


def show(value):
    return " ".join(f"{float(number):g}" for number in value) if value else "unplaced"


def read_swaps(path):
    swaps = {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: '{line}' is not 'banned replacement'")
        swaps[fields[0]] = fields[1]
    if not swaps:
        raise CheckError(f"{path} lists no swap")
    return swaps


def cell_classes(arguments, layouts):
    masters = read_lef_masters(arguments.lef)
    unknown = sorted({master for layout in layouts for master, _, _ in layout.components.values()
                      if master not in masters})
    if unknown:
        raise CheckError(f"no LEF gives {', '.join(unknown[:5])}")
    return {name: kind for name, (kind, _) in masters.items()}


# CHECKS
def check_banned(arguments):
    banned = []
    for number, line in enumerate(Path(arguments.banned).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if len(fields) > 1:
            raise CheckError(f"{arguments.banned}:{number}: '{line}' is not one cell")
        banned += fields
    if not banned:
        raise CheckError(f"{arguments.banned} lists no cell")
    layout = Layout(arguments.layout)
    found = {master: sorted(name for name, (other, _, _) in layout.components.items() if other == master)
             for master in banned}

    print(f"{arguments.layout}: {len(layout.components)} instances")
    print(f"{'banned master':<24} {'instances':>9}")
    for master in banned:
        print(f"{master:<24} {len(found[master]):>9}")
    total = sum(len(names) for names in found.values())
    if total:
        for master, names in found.items():
            if names:
                more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
                print(f"FAIL: {master} remains at {', '.join(names[:SHOWN])}{more}")
        print(f"FAIL: {total} {'instance' if total == 1 else 'instances'} of banned masters in {arguments.layout}")
        return 1
    print(f"PASS: no instance of the {len(banned)} banned masters in {arguments.layout}")
    return 0


def check_changes(arguments):
    swaps = read_swaps(arguments.swaps) if arguments.swaps else {}
    start, final = Layout(arguments.start), Layout(arguments.final)
    classes = cell_classes(arguments, (start, final))
    before = {name: cell for name, cell in start.components.items() if is_standard_cell(classes[cell[0]])}
    after = {name: cell for name, cell in final.components.items() if is_standard_cell(classes[cell[0]])}

    kinds = ("swapped",) * bool(swaps) + ("added", "removed", "moved", "resized")
    changes = {kind: [] for kind in kinds}
    changes["added"] = sorted(set(after) - set(before))
    changes["removed"] = sorted(set(before) - set(after))
    for name in sorted(set(before) & set(after)):
        master, location, orientation = before[name]
        new_master, new_location, new_orientation = after[name]
        if master != new_master:
            # A banned cell that took its listed replacement is a swap, moved or not.
            kind = "swapped" if swaps.get(master) == new_master else "resized"
            changes[kind].append(name)
        elif (location, orientation) != (new_location, new_orientation):
            changes["moved"].append(name)
    changed = sum(len(changes[kind]) for kind in ("added", "removed", "moved", "resized"))
    hold = re.compile(HOLD_NAME)

    print(f"{arguments.start} -> {arguments.final}")
    print(f"{'':<26} {'start':>9} {'final':>9}")
    print(f"{'standard cells':<26} {len(before):>9} {len(after):>9}")
    print(f"left out: {len(start.components) - len(before)} and {len(final.components) - len(after)} fill, tap and "
          "macro instances")
    print(f"{'change':<26} {'cells':>9} {'hold-fix':>9}")
    for kind, names in changes.items():
        print(f"{kind:<26} {len(names):>9} {sum(bool(hold.fullmatch(name)) for name in names):>9}")
    for kind in ("added", "removed", "moved", "resized"):
        if changes[kind]:
            more = f" and {len(changes[kind]) - SHOWN} more" if len(changes[kind]) > SHOWN else ""
            print(f"  {kind}: {', '.join(changes[kind][:SHOWN])}{more}")
    if not before:
        print(f"FAIL: {arguments.start} holds no standard cell")
        return 1
    share = 100 * changed / len(before)
    counted = f"{changed} cells changed beyond {len(changes['swapped'])} swaps" if swaps else f"{changed} cells changed"
    if arguments.limit_pct is None:
        print(f"note: {counted}, {share:.2f}% of the start's {len(before)} standard cells, not judged")
        return 0
    verdict = "PASS" if changed <= arguments.limit_pct * len(before) / 100 else "FAIL"
    print(f"{verdict}: {counted}, {share:.2f}% of the start's {len(before)} standard cells "
          f"(at most {arguments.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


def check_macros(arguments):
    start, final = Layout(arguments.start), Layout(arguments.final)
    classes = cell_classes(arguments, (start, final))
    blocks = [{name: cell for name, cell in layout.components.items() if classes[cell[0]].split()[0] == "BLOCK"}
              for layout in (start, final)]
    failed = False

    # Macros
    faults = []
    for name in sorted(set(blocks[0]) | set(blocks[1])):
        if name not in blocks[1]:
            faults.append(f"macro {name} was removed")
        elif name not in blocks[0]:
            faults.append(f"macro {name} ({blocks[1][name][0]}) was added")
        elif blocks[0][name] != blocks[1][name]:
            master, location, orientation = blocks[0][name]
            new_master, new_location, new_orientation = blocks[1][name]
            if master != new_master:
                faults.append(f"macro {name} changed from {master} to {new_master}")
            if (location, orientation) != (new_location, new_orientation):
                faults.append(f"macro {name} ({master}) moved from ({show(location)}) {orientation} to "
                              f"({show(new_location)}) {new_orientation}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print(f"PASS: {len(blocks[0])} macros keep their places and orientations")
    failed |= bool(faults)

    # Die area
    die = [" ".join(f"({show(point)})" for point in layout.die) for layout in (start, final)]
    if start.die != final.die:
        print(f"FAIL: die area {die[0]} is now {die[1]}")
        failed = True
    else:
        print(f"PASS: die area {die[0]} um")

    # Pins
    faults = []
    for name in sorted(set(start.pins) | set(final.pins)):
        if name not in final.pins:
            faults.append(f"pin {name} was removed")
        elif name not in start.pins:
            faults.append(f"pin {name} was added")
        elif start.pins[name] != final.pins[name]:
            places = [" ".join(f"({show(place[0])}) {place[1]}" if place else "unplaced" for _, place in ports)
                      for ports in (start.pins[name], final.pins[name])]
            same_shapes = [shapes for shapes, _ in start.pins[name]] == [shapes for shapes, _ in final.pins[name]]
            faults.append(f"pin {name} at {places[0]} is now at {places[1]}"
                          + ("" if same_shapes else " with other layers or shapes"))
    for fault in faults[:4 * SHOWN]:
        print(f"FAIL: {fault}")
    if len(faults) > 4 * SHOWN:
        print(f"FAIL: and {len(faults) - 4 * SHOWN} more pins")
    if not faults:
        print(f"PASS: {len(start.pins)} pins keep their names, layers, shapes and places")
    failed |= bool(faults)

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}: macros, die area and pins of {arguments.final} against {arguments.start}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)
    banned = checks.add_parser("banned", help="no instance of a banned master")
    banned.add_argument("--def", dest="layout", required=True)
    banned.add_argument("--banned", required=True, help="banned.txt of the updated kit")
    changes = checks.add_parser("changes", help="standard cells changed, beyond the swaps of banned cells if given")
    changes.add_argument("--start", required=True)
    changes.add_argument("--final", required=True)
    changes.add_argument("--swaps", help="swaps.txt of the updated kit; without it every change counts")
    changes.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    changes.add_argument("--limit-pct", type=float, help="without it the count is printed and not judged")
    macros = checks.add_parser("macros", help="macros, die area and pins as in the start")
    macros.add_argument("--start", required=True)
    macros.add_argument("--final", required=True)
    macros.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    arguments = parser.parse_args()

    try:
        for path in [getattr(arguments, name) for name in ("layout", "banned", "start", "final", "swaps")
                     if getattr(arguments, name, None)] + getattr(arguments, "lef", []):
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        return {"banned": check_banned, "changes": check_changes, "macros": check_macros}[arguments.check](arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
