#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
import tomllib
from pathlib import Path

LEVEL = "segment_correlator"
TOP = "scan_correlator"
STRIPE_LAYER = "TopMetal1"              # the partition's supply pins, vertical
STRAP_LAYER = "TopMetal2"               # the top's grid over the partitions, horizontal
STRIPE_OPTIONS = {"-grid", "-layer", "-width", "-pitch", "-offset"}
UNITS = 1000                            # database units per um, so that positions add up exactly
SCRIPT = "scripts/power_sources.py"


class SourcesError(Exception):
    pass


# SETTINGS
def read_settings(path):
    """{name: value} of the 'set NAME VALUE' lines, the last one winning as in Tcl."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SourcesError(f"cannot read {path}: {error.strerror}")
    return {name: value for name, value in re.findall(r"^set (\w+) (\S+)", text, re.M)}


def length(settings, name, where):
    """A setting in um as a whole number of database units."""
    if name not in settings:
        raise SourcesError(f"{where} sets no {name}")
    try:
        value = float(settings[name])
    except ValueError:
        raise SourcesError(f"{name} in {where} is '{settings[name]}', not a number")
    units = round(value * UNITS)
    if abs(units - value * UNITS) > 1e-6 * UNITS:
        raise SourcesError(f"{name} in {where} is {settings[name]} um, off the {1 / UNITS:g} um grid")
    return units


def apply_overrides(overrides, settings, where):
    for override in overrides:
        match = re.fullmatch(r"(\w+)\.(\w+)=(\S+)", override)
        if not match or match.group(1) not in settings:
            raise SourcesError(f"--set {override}: write LEVEL.NAME=VALUE, LEVEL one of {', '.join(settings)}")
        level, name, value = match.groups()
        settings[level][name] = value
        where[level] = f"{where[level]} as overridden"


# POWER GRID SCRIPTS
def grid_stripes(path, layer, settings, where):
    """(nets in stripe order, power net, width, pitch, offset) of the core grid's stripes on one layer."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SourcesError(f"cannot read {path}: {error.strerror}")
    domain = re.search(r"^set_voltage_domain\b.*-power (\S+).*-ground (\S+)", text, re.M)
    if not domain:
        raise SourcesError(f"{path} has no set_voltage_domain with -power and -ground")
    power, ground = domain.groups()

    grid = re.search(r"^define_pdn_grid -name core\b(.*)$", text, re.M)
    if not grid:
        raise SourcesError(f"{path} defines no grid named core")
    starts = re.search(r"-starts_with (\S+)", grid.group(1))
    nets = [power, ground] if starts and starts.group(1).upper() == "POWER" else [ground, power]

    lines = [line for line in re.findall(r"^add_pdn_stripe\b(.*)$", text, re.M)
             if re.search(r"-grid core\b", line) and re.search(rf"-layer {layer}\b", line)]
    if len(lines) != 1:
        raise SourcesError(f"{path} has {len(lines)} core stripes on {layer}, one expected")
    words = lines[0].split()
    options = dict(zip(words[::2], words[1::2]))
    unknown = sorted(set(options) - STRIPE_OPTIONS)
    if unknown or len(words) % 2:
        raise SourcesError(f"{path}: the {layer} stripes take {' '.join(unknown) or 'a bare word'}, "
                           f"which {SCRIPT} does not model")
    figures = []
    for option in ("-width", "-pitch", "-offset"):
        value = options.get(option)
        if value is None:
            raise SourcesError(f"{path}: the {layer} stripes have no {option}")
        if value.startswith("$"):
            figures.append(length(settings, value[1:], where))
        else:
            figures.append(length({option: value}, option, path))
    return (nets, power, *figures)


def positions(start, end, width, pitch, offset):
    """Centre lines of one grid's two nets, each stripe lying wholly between start and end.

    The second net runs half a pitch after the first, as the grid builder spaces two nets without -spacing.
    """
    if pitch <= 0 or pitch % 2:
        raise SourcesError(f"a stripe pitch of {pitch / UNITS} um cannot be halved on the grid")
    lines = ([], [])
    for net in (0, 1):
        centre = start + offset + net * pitch // 2
        while centre + width // 2 <= end:
            if centre - width // 2 >= start:
                lines[net].append(centre)
            centre += pitch
    return lines


# LAYOUT VIEWS
def block_size(path, master):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise SourcesError(f"cannot read {path}: {error.strerror}")
    macro = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.S | re.M)
    size = macro and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise SourcesError(f"{path} gives no SIZE of {master}")
    return tuple(length({"SIZE": value}, "SIZE", path) for value in size.groups())


def block_placement(path, master):
    """(die height, partition origin y) from the top's floorplan DEF, in database units."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SourcesError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die:
        raise SourcesError(f"{path} has no units or no die area")
    scale = UNITS / int(units.group(1))
    placed = re.findall(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M)
    if not placed:
        raise SourcesError(f"{path} places no {master}")

    # One table serves every instance only while they all stand unrotated at one height.
    heights = {round(int(y) * scale) for _, _, y, _ in placed}
    turned = [name for name, _, _, orient in placed if orient != "N"]
    if len(heights) != 1 or turned:
        raise SourcesError(f"{path}: the copies of {master} do not all stand unrotated at one height")
    return round(int(die.group(4)) * scale), heights.pop()


# TABLE
def feed_points(settings, where, paths):
    block = settings[LEVEL]
    top = settings[TOP]
    master = top.get("block_master", LEVEL)
    block_width, block_height = block_size(paths["abstract"], master)
    die_height, block_y = block_placement(paths["floorplan"], master)

    # PARTITION STRIPES
    stripe_nets, power, stripe_width, stripe_pitch, stripe_offset = grid_stripes(
        paths["block_pdn"], STRIPE_LAYER, block, where[LEVEL])
    margin_x = length(block, "core_margin_x", where[LEVEL])
    columns = positions(margin_x, block_width - margin_x, stripe_width, stripe_pitch, stripe_offset)

    # TOP STRAPS
    strap_nets, _, strap_width, strap_pitch, strap_offset = grid_stripes(
        paths["top_pdn"], STRAP_LAYER, top, where[TOP])
    top_margin_y = length(top, "core_margin_y", where[TOP])
    rows = positions(top_margin_y, die_height - top_margin_y, strap_width, strap_pitch, strap_offset)

    # CROSSINGS
    # The stripes run over the outer rails and end half a rail beyond the core. The northmost VDD strap's centre
    # lies only 0.02 um inside that end, so the bound is taken exactly and not from the core alone.
    rail = length(block, "rail_width", where[LEVEL])
    margin_y = length(block, "core_margin_y", where[LEVEL])
    low, high = margin_y - rail // 2, block_height - margin_y + rail // 2
    points = {}
    for net in sorted(stripe_nets, key=lambda net: net != power):
        xs = columns[stripe_nets.index(net)]
        ys = [y - block_y for y in rows[strap_nets.index(net)] if low <= y - block_y <= high]
        points[net] = [[STRIPE_LAYER, x / UNITS, y / UNITS] for x in xs for y in ys]
    figures = {
        "pitch": strap_pitch / UNITS,
        "offsets": {net: (top_margin_y + strap_offset + strap_nets.index(net) * strap_pitch // 2 - block_y) / UNITS
                    for net in strap_nets},
        "stripes": {net: len(columns[stripe_nets.index(net)]) for net in stripe_nets},
    }
    return points, figures


def toml_text(points, figures, paths, overrides):
    inputs = [paths[key] for key in ("block_setup", "block_pdn", "top_setup", "top_pdn", "abstract", "floorplan")]
    origin = f"Generated by {SCRIPT} (make power-sources) from {', '.join(inputs[:-1])} and {inputs[-1]}."
    lines = [f"# {line}" for line in textwrap.wrap(origin, 110)]
    lines.append("# Change those files and regenerate, rather than editing this one.")
    if overrides:
        lines.append(f"# Settings overridden: {', '.join(overrides)}.")
    offsets = sorted(figures["offsets"].items(), key=lambda item: item[1])
    lines += [
        "",
        "# SUPPLY FEED",
        f"# The top joins the {STRIPE_LAYER} stripes to its {STRAP_LAYER} straps with vias alone, at a "
        f"{figures['pitch']:g} um pitch from",
        "# " + " and ".join(f"{offset:g} um ({net})" for net, offset in offsets)
        + " above the partition's origin. The stripes are fed at those crossings only.",
        "[power]",
    ]
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        for x in sorted({point[1] for point in net_points}):
            column = [point for point in net_points if point[1] == x]
            lines.append("  " + ", ".join(f'["{layer}", {px!r}, {py!r}]' for layer, px, py in column) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def compare(path, points, text):
    """Differences between the committed file and the computed table, one line each."""
    try:
        committed = Path(path).read_text()
    except OSError as error:
        return [f"cannot read {path}: {error.strerror}"]
    if committed == text:
        return []
    try:
        sources = tomllib.loads(committed).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        return [f"{path} is no TOML: {error}"]
    faults = []
    for net in sorted(set(points) | set(sources)):
        have = {tuple(point) for point in sources.get(net, [])}
        want = {tuple(point) for point in points.get(net, [])}
        if have != want:
            faults.append(f"{net}: {len(have)} points committed and {len(want)} computed, {len(have & want)} of them alike")
    if not faults:
        faults.append(f"{path} holds the same points but differs in its text; run make power-sources")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Feed points of the partition's supply stripes under the top's straps.")
    parser.add_argument("--block-setup", default=f"flow/{LEVEL}/setup.tcl")
    parser.add_argument("--block-pdn", default=f"flow/{LEVEL}/pdn.tcl")
    parser.add_argument("--top-setup", default=f"flow/{TOP}/setup.tcl")
    parser.add_argument("--top-pdn", default=f"flow/{TOP}/pdn.tcl")
    parser.add_argument("--abstract", default=f"build/{LEVEL}/views/{LEVEL}.lef", help="the partition's LEF")
    parser.add_argument("--floorplan", default=f"build/{TOP}/floorplan/{TOP}.def", help="the top's floorplan DEF")
    parser.add_argument("--set", dest="overrides", action="append", default=[], metavar="LEVEL.NAME=VALUE",
                        help="replace one setting of a level's setup.tcl")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="write the table to this file")
    action.add_argument("--check", help="compare this file with the table")
    arguments = parser.parse_args()
    paths = vars(arguments)

    try:
        settings = {LEVEL: read_settings(arguments.block_setup), TOP: read_settings(arguments.top_setup)}
        where = {LEVEL: arguments.block_setup, TOP: arguments.top_setup}
        apply_overrides(arguments.overrides, settings, where)
        points, figures = feed_points(settings, where, paths)
    except SourcesError as error:
        if arguments.check:
            print(f"FAIL: {error}")
        else:
            print(f"power_sources: {error}", file=sys.stderr)
        return 1
    text = toml_text(points, figures, paths, arguments.overrides)

    print(f"{'net':<5} {'stripes':>8} {'straps':>7} {'points':>7}")
    for net, net_points in points.items():
        stripes = figures["stripes"][net]
        print(f"{net:<5} {stripes:>8} {len(net_points) // max(stripes, 1):>7} {len(net_points):>7}")

    if arguments.output:
        Path(arguments.output).write_text(text)
        print(f"power_sources: wrote {arguments.output}")
        return 0
    faults = compare(arguments.check, points, text)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: {arguments.check} against the grid settings and the partitions' placement")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
