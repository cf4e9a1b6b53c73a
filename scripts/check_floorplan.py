#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
PARTITION_UTILIZATION = (50.0, 54.0)
PARTITION_ASPECT = 1.5                  # height over width
TOP_ASPECT = 2.2                        # width over height
ASPECT_TOLERANCE = 0.10
MAX_CHAIN_LENGTH = 1000
MAX_CHANNEL = 40.0
MAX_LAYER = {"segment_correlator": "Metal5", "scan_correlator": "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIDES = {
    "west": ("clk_", "rst_", "det_", "cfg_", "scan_", "test_mode"),
    "east": ("fill_", "wb_"),
    "north": ("conv_",),
}
BANK_ORDER = ["MX", "R0", "MX", "R0"]
BANK_PINS_FACE = ["north", "south", "north", "south"]
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in box]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, float(x) / self.units, float(y) / self.units,
                                         ORIENTS.get(orient, orient))
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "R0")
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
            if "USE POWER" in rest or "USE GROUND" in rest or not layer or not place:
                continue
            self.pins[name] = (layer.group(1), float(place.group(1)) / self.units, float(place.group(2)) / self.units)
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        xs = [row[0] for row in self.rows] + [row[0] + row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        height = min(b[1] - a[1] for a, b in zip(sorted(self.rows, key=lambda r: r[1]),
                                                 sorted(self.rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
        return [min(xs), min(ys), max(xs), max(ys) + height]


class Lef:
    """Sizes and classes of the masters, and the sides on which each block has its signal pins."""

    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.pin_boxes = {}
        for path in paths:
            text = Path(path).read_text(errors="replace")
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = match.groups()
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                if re.search(r"CLASS BLOCK", body):
                    self.block.add(name)
                    boxes = []
                    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                            continue
                        for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
                            boxes.append([float(v) for v in rect.groups()])
                    self.pin_boxes[name] = boxes

    def pin_side(self, master, orient):
        """Edge of the placed block that holds most of its signal pins."""
        width, height = self.size[master]
        counts = {"south": 0, "north": 0, "west": 0, "east": 0}
        for x0, y0, x1, y1 in self.pin_boxes.get(master, []):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if orient in ("MX", "R180"):
                y = height - y
            if orient in ("MY", "R180"):
                x = width - x
            gaps = {"south": y, "north": height - y, "west": x, "east": width - x}
            counts[min(gaps, key=gaps.get)] += 1
        return max(counts, key=counts.get)


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\S+)", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2)
    return settings


def box_of(design, lef, name):
    master, _, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(design, x, y):
    gaps = {"west": x - design.die[0], "east": design.die[2] - x,
            "south": y - design.die[1], "north": design.die[3] - y}
    return min(gaps, key=gaps.get)


def trace_chain(design, port, buffer_pattern):
    """Scan flops from scan_in[port] to scan_out[port], following buffers, by the nets of the DEF."""
    where = {}
    for net, connections in design.nets.items():
        for connection in connections:
            where[connection] = net
    net = where.get(("PIN", f"scan_in[{port}]"))
    chain = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        frontier = [net]
        found = None
        while frontier and not found:
            current = frontier.pop()
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN" and pin == f"scan_out[{port}]":
                    return chain, True
                if pin == "SCD":
                    found = instance
                    break
                if instance != "PIN" and pin == "A" and buffer_pattern.search(design.components[instance][0]):
                    output = where.get((instance, "X")) or where.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        if not found:
            break
        chain.append(found)
        net = where.get((found, "Q"))
    return chain, False


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--build", required=True, help="build folder of the level")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--def", dest="placed", help="placed DEF, by default the place stage's")
    args = parser.parse_args()

    build = Path(args.build)
    level = args.level
    settings = read_settings(args.settings)
    views = json.loads((build / "place" / "views.json").read_text())
    lef = Lef(views["lefs"])
    floorplan = Def(build / "floorplan" / f"{level}.def")
    placed = Def(args.placed or build / "place" / f"{level}.def")
    scan = json.loads((build / "place" / "scan.json").read_text())
    misses = []
    figures = []

    # UTILIZATION AND ASPECT
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    if level == "segment_correlator":
        core = floorplan.core()
        area = sum(lef.size[master][0] * lef.size[master][1] for master, *_ in floorplan.components.values())
        utilization = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
        figures.append(f"utilization {utilization:.1f}%")
        if not PARTITION_UTILIZATION[0] <= utilization <= PARTITION_UTILIZATION[1]:
            misses.append(f"utilization at the floorplan is {utilization:.1f}%, not 52 +-2%")
        aspect, target = height / width, PARTITION_ASPECT
    else:
        aspect, target = width / height, TOP_ASPECT
    figures.append(f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")
    if abs(aspect / target - 1) > ASPECT_TOLERANCE:
        misses.append(f"die {width:.1f} x {height:.1f} um has an aspect of {aspect:.2f}, not {target} +-10%")

    # MACROS
    macros = sorted((name for name, item in placed.components.items() if item[0] in lef.block),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for name in macros:
        if placed.components[name][1] not in ("FIXED", "FIRM"):
            misses.append(f"macro {name} is not fixed")
    if level == "segment_correlator":
        banks = [name for name in macros if placed.components[name][0] == settings.get("bank_master")]
        if len(banks) != 4:
            misses.append(f"{len(banks)} banks found, 4 expected")
        else:
            heights = [placed.components[name][3] for name in banks]
            if heights != sorted(heights):
                misses.append("banks 0 to 3 are not stacked from the south edge up")
            for index, name in enumerate(banks):
                master, _, _, _, orient = placed.components[name]
                if orient != BANK_ORDER[index]:
                    misses.append(f"bank {index} ({name}) is {orient}, not {BANK_ORDER[index]}")
                side = lef.pin_side(master, orient)
                if side != BANK_PINS_FACE[index]:
                    misses.append(f"bank {index} ({name}) has its pins {side}, not {BANK_PINS_FACE[index]}")
            if placed.components[banks[0]][3] - floorplan.core()[1] > 1.0:
                misses.append("bank 0 does not stand on the south edge of the core")
        halos = {settings.get("bank_master"): (float(settings.get("bank_halo_x", 0)), float(settings.get("bank_halo_y", 0)))}
    else:
        segments = [name for name in macros if placed.components[name][0] == settings.get("block_master")]
        buffers = [name for name in macros if placed.components[name][0] == settings.get("buffer_master")]
        if len(segments) != 4:
            misses.append(f"{len(segments)} partitions found, 4 expected")
        boxes = [box_of(placed, lef, name) for name in segments]
        if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
            misses.append("partitions are not in the order 0 to 3 from west to east")
        if len({round(box[1], 3) for box in boxes}) > 1 or (boxes and boxes[0][1] - placed.core()[1] > 1.0):
            misses.append("partitions do not stand in one row on the south edge")
        for left, right in zip(boxes, boxes[1:]):
            figures.append(f"channel {right[0] - left[2]:.1f} um")
            if right[0] - left[2] > MAX_CHANNEL:
                misses.append(f"channel of {right[0] - left[2]:.1f} um between partitions, over {MAX_CHANNEL}")
        for name in segments:
            if lef.pin_side(placed.components[name][0], placed.components[name][4]) != "north":
                misses.append(f"partition {name} does not face the spine with its pins")
        for name in buffers:
            box = box_of(placed, lef, name)
            side = lef.pin_side(placed.components[name][0], placed.components[name][4])
            if side != "south":
                misses.append(f"detector buffer {name} has its pins {side}, not south")
            core = placed.core()
            if core[3] - box[3] > 4.0 or box[0] - core[0] > 4.0:
                misses.append(f"detector buffer {name} is not against the north edge at the west end")
        halos = {settings.get("block_master"): (float(settings.get("block_halo", 0)),) * 2,
                 settings.get("buffer_master"): (float(settings.get("buffer_halo", 0)),) * 2}

    # HALOS
    cells = [(name, box_of(placed, lef, name)) for name, item in placed.components.items()
             if item[0] not in lef.block and item[0] in lef.size]
    for name in macros:
        halo_x, halo_y = halos.get(placed.components[name][0], (0.0, 0.0))
        if halo_x <= 0 or halo_y <= 0:
            misses.append(f"macro {name} has no halo in the settings")
        box = box_of(placed, lef, name)
        keep_out = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01]
        inside = [cell for cell, cell_box in cells if overlaps(cell_box, keep_out)]
        if inside:
            misses.append(f"{len(inside)} cells in the halo of {name}, such as {inside[0]}")

    # PINS
    for name, (layer, x, y) in sorted(placed.pins.items()):
        side = pin_side(placed, x, y)
        if level == "segment_correlator":
            wanted = ["north"]
        else:
            wanted = [edge for edge, prefixes in TOP_SIDES.items() if name.startswith(prefixes)]
        if wanted and side not in wanted:
            misses.append(f"pin {name} is on the {side} edge, not {wanted[0]}")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(MAX_LAYER[level]):
            misses.append(f"pin {name} is on {layer}, above {MAX_LAYER[level]}")
    if level == "scan_correlator":
        for name, (layer, x, y) in placed.pins.items():
            if name.startswith("clk_") and y - placed.die[1] > height / 4:
                misses.append(f"clock pin {name} is not at the south end of the west edge")
            if name.startswith("conv_") and abs(x - (placed.die[0] + placed.die[2]) / 2) > width / 6:
                misses.append(f"pin {name} is not in the centre of the north edge")

    # ROUTING LAYERS
    if settings.get("max_routing_layer") != MAX_LAYER[level]:
        misses.append(f"signals may rise to {settings.get('max_routing_layer')}, the limit is {MAX_LAYER[level]}")

    # SCAN CHAINS
    buffer_pattern = re.compile(r"buf|inv")
    first_stages = set(scan["first_stages"])
    lengths = []
    for record in scan["chains"]:
        port = record["port"]
        chain, closed = trace_chain(placed, port, buffer_pattern)
        if not closed:
            misses.append(f"chain {port} does not reach scan_out[{port}]")
            continue
        lengths.append(len(chain))
        if len(chain) > MAX_CHAIN_LENGTH:
            misses.append(f"chain {port} holds {len(chain)} flops, over {MAX_CHAIN_LENGTH}")
        if chain and chain[-1] in first_stages:
            misses.append(f"chain {port} ends on the first synchronizer stage {chain[-1]}")
        if chain != record["flops"]:
            misses.append(f"chain {port} in the DEF differs from the stitched order")
        falling = set(record["flops"][:record["falling"]])
        if falling and not set(chain[:len(falling)]) == falling:
            misses.append(f"chain {port} does not begin with its falling-edge flops")

    figures.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    print(f"check_floorplan: {level}: {', '.join(figures)}")
    for miss in misses:
        print(f"check_floorplan: {level}: {miss}")
    if misses:
        print(f"check_floorplan: {level}: {len(misses)} misses")
        return 1
    print(f"check_floorplan: {level}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
