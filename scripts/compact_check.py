#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Def, Lef, box_of

# LIMITS
UTILIZATION_TOLERANCE = 1.0             # points, for the row and site snapping of the core
PITCH_TOLERANCE = 0.005                 # um
NEAR_PITCH = 5.0                        # um, spacings up to this are a bus pitch or the clock-pin spacing
VERTICAL_TRACK = 0.48                   # um, Metal2 and Metal4 each
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


class CheckError(Exception):
    pass


def core_area(design):
    x0, y0, x1, y1 = design.core()
    return (x1 - x0) * (y1 - y0)


def check_utilization(arguments):
    text = Path(arguments.area_report).read_text()
    match = re.search(r"Design area (\S+) um\^2", text)
    if not match:
        raise CheckError(f"{arguments.area_report}: no design area")
    area = float(match.group(1))
    design = Def(arguments.def_file)
    utilization = 100.0 * area / core_area(design)
    print(f"UTILIZATION: {area:.0f} um2 of cells and macros before scan over a core of {core_area(design):.0f} um2, "
          f"{utilization:.2f}%")
    if arguments.target is None:
        return True
    if abs(utilization - arguments.target) > UTILIZATION_TOLERANCE:
        print(f"FAIL: utilization {utilization:.2f}% against {arguments.target:.1f}% "
              f"+-{UTILIZATION_TOLERANCE:.1f} points")
        return False
    print(f"PASS: utilization within {UTILIZATION_TOLERANCE:.1f} points of {arguments.target:.1f}%")
    return True


def check_density(arguments):
    design = Def(arguments.def_file)
    lef = Lef(arguments.lef)
    rows = sum(row[2] * row_height(design) for row in design.rows)
    if rows <= 0:
        raise CheckError(f"{arguments.def_file}: no rows")
    placed = 0.0
    for name, (master, status, _, _, _) in design.components.items():
        if master in lef.block or master.startswith(FILL_PREFIXES):
            continue
        if master not in lef.size:
            raise CheckError(f"{name}: no size for {master}")
        if status == "UNPLACED":
            raise CheckError(f"{name}: not placed")
        width, height = lef.size[master]
        placed += width * height
    density = 100.0 * placed / rows
    print(f"DENSITY: {placed:.0f} um2 of placed cells in {rows:.0f} um2 of rows beside the macros, {density:.1f}%")
    if density > arguments.limit:
        print(f"FAIL: placed density {density:.1f}% over the placer's target of {arguments.limit:.1f}%")
        return False
    print(f"PASS: placed density within the placer's target of {arguments.limit:.1f}%")
    return True


def row_height(design):
    heights = sorted({round(row[1], 3) for row in design.rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b - a > 0]
    if not steps:
        raise CheckError("fewer than two row heights")
    return min(steps)


def edge_of(design, x, y):
    gaps = {"west": x - design.die[0], "east": design.die[2] - x,
            "south": y - design.die[1], "north": design.die[3] - y}
    return min(gaps, key=gaps.get)


def along(edge, x, y):
    return x if edge in ("north", "south") else y


def edges(design):
    sides = {}
    for name, (layer, x, y) in design.pins.items():
        edge = edge_of(design, x, y)
        sides.setdefault(edge, []).append((along(edge, x, y), name, layer))
    for pins in sides.values():
        pins.sort()
    return sides


def check_pins(arguments):
    reference = Def(arguments.reference)
    design = Def(arguments.def_file)
    failures = []
    if set(reference.pins) != set(design.pins):
        missing = sorted(set(reference.pins) - set(design.pins))
        added = sorted(set(design.pins) - set(reference.pins))
        failures.append(f"pins differ: missing {missing[:5]}, added {added[:5]}")
    reference_edges = edges(reference)
    design_edges = edges(design)
    for edge in sorted(set(reference_edges) | set(design_edges)):
        before = [name for _, name, _ in reference_edges.get(edge, [])]
        after = [name for _, name, _ in design_edges.get(edge, [])]
        if before != after:
            moved = [name for name in after if name not in before]
            first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            failures.append(f"{edge} edge: order differs at position {first} "
                            f"({before[first:first + 2]} against {after[first:first + 2]}), {len(moved)} pins from "
                            "other edges")
        print(f"PINS: {edge} edge, {len(after)} pins, {len(before)} in the reference")
    layers = {name: layer for name, (layer, _, _) in reference.pins.items()}
    for name, (layer, _, _) in design.pins.items():
        if name in layers and layers[name] != layer:
            failures.append(f"{name}: on {layer}, {layers[name]} in the reference")
    if arguments.pitch:
        position = {name: value for pins in design_edges.values() for value, name, _ in pins}
        pairs = 0
        for pins in reference_edges.values():
            for (a, first, _), (b, second, _) in zip(pins, pins[1:]):
                if b - a > NEAR_PITCH or first not in position or second not in position:
                    continue
                pairs += 1
                spacing = abs(position[second] - position[first])
                if abs(spacing - (b - a)) > PITCH_TOLERANCE:
                    failures.append(f"{first} to {second}: {spacing:.3f} um apart, {b - a:.3f} um in the reference")
        print(f"PINS: {pairs} neighbouring pairs within {NEAR_PITCH} um compared for pitch")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} pin differences")
        return False
    print("PASS: every pin keeps its edge, its order along the edge and its layer"
          + (", and every bus pitch and clock-pin spacing" if arguments.pitch else ""))
    return True


def check_macros(arguments):
    design = Def(arguments.def_file)
    lef = Lef(arguments.lef)
    core = design.core()
    failures = []
    macros = {name: item for name, item in design.components.items() if item[0] in lef.block}
    if arguments.level == "segment_correlator":
        banks = sorted((box_of(design, lef, name), name, item[4]) for name, item in macros.items())
        if len(banks) != 4:
            raise CheckError(f"{len(banks)} banks, 4 expected")
        for (box, name, orient), expected in zip(banks, ["MX", "R0", "MX", "R0"]):
            if orient != expected:
                failures.append(f"{name}: {orient}, {expected} expected")
            west, east = box[0] - core[0], core[2] - box[2]
            if abs(west - east) > 0.96:
                failures.append(f"{name}: {west:.2f} um west and {east:.2f} um east of it, not centred")
            print(f"MACROS: {name} {orient} at ({box[0]:.2f}, {box[1]:.2f}), {west:.2f} and {east:.2f} um to the "
                  "core's edges")
        if len({round(box[0], 3) for box, _, _ in banks}) != 1:
            failures.append("the banks are not stacked in one column")
    else:
        blocks = sorted((box_of(design, lef, name), name) for name, item in macros.items()
                        if item[0] == "segment_correlator")
        names = [name for _, name in blocks]
        if names != [f"u_segment_{index}" for index in range(4)]:
            failures.append(f"partitions west to east: {names}")
        for (left, _), (right, name) in zip(blocks, blocks[1:]):
            channel = right[0] - left[2]
            print(f"MACROS: channel west of {name} {channel:.2f} um")
            if channel > 40.0:
                failures.append(f"channel west of {name}: {channel:.2f} um, over 40")
        if len({round(box[1], 3) for box, _ in blocks}) != 1:
            failures.append("the partitions are not in one row")
        buffers = [(box_of(design, lef, name), name, item[4]) for name, item in macros.items()
                   if item[0] != "segment_correlator"]
        if len(buffers) != 1:
            raise CheckError(f"{len(buffers)} detector buffers, 1 expected")
        box, name, orient = buffers[0]
        if orient != "R0" or core[3] - box[3] > 0.42:
            failures.append(f"{name}: {orient}, {core[3] - box[3]:.2f} um below the core's north edge")
        # Pins above the buffer's halo lead their wires down between the west edge and the buffer.
        above = [pin for pin, (_, x, y) in design.pins.items()
                 if edge_of(design, x, y) == "west" and y > box[1] - arguments.halo]
        tracks = 2 * int((box[0] - design.die[0] - arguments.halo) / VERTICAL_TRACK)
        print(f"MACROS: {name} {orient} at ({box[0]:.2f}, {box[1]:.2f}); {len(above)} west pins above its halo, "
              f"{tracks} upright tracks beside it")
        if tracks < 2 * len(above):
            failures.append(f"{len(above)} west pins above the buffer and only {tracks} upright tracks beside it")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return False
    print("PASS: macros placed as the compact floorplan plans them")
    return True


def main():
    parser = argparse.ArgumentParser(description="Floorplan checks of a compact layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("utilization")
    command.add_argument("--area-report", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--target", type=float)
    command = commands.add_parser("density")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--limit", type=float, required=True)
    command = commands.add_parser("pins")
    command.add_argument("--reference", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pitch", action="store_true")
    command = commands.add_parser("macros")
    command.add_argument("--level", required=True, choices=["segment_correlator", "scan_correlator"])
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--halo", type=float, default=9.6)
    arguments = parser.parse_args()
    checks = {"utilization": check_utilization, "density": check_density, "pins": check_pins,
              "macros": check_macros}
    try:
        passed = checks[arguments.command](arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
