"""Spare clusters of a layout: the mix of each cluster, banned cells, ties and the reach from every register."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Kind, master and least count of each cluster, as the layout flow's spare stage places them.
MIX = (
    ("nand2", "sg13g2_nand2_1", 1), ("nor2", "sg13g2_nor2_1", 1), ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1), ("xor2", "sg13g2_xor2_1", 1), ("xnor2", "sg13g2_xnor2_1", 1),
    ("aoi21", "sg13g2_a21oi_1", 1), ("oai21", "sg13g2_o21ai_1", 1), ("mux2", "sg13g2_mux2_1", 1),
    ("inv", "sg13g2_inv_2", 2), ("buf", "sg13g2_buf_2", 2), ("flop", "sg13g2_sdfrbp_1", 1),
    ("diode", "sg13g2_antennanp", 1), ("tiehi", "sg13g2_tiehi", 1), ("tielo", "sg13g2_tielo", 1),
)
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
SUPPLIES = {"VDD", "VSS"}
REGISTER = re.compile(r"sg13g2_s?df\w*")
SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
        elif entry.strip():
            raise CheckError(f"{path}: component entry not read: {entry.strip()[:80]}")
    connections = defaultdict(dict)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        head = match.group(2).split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                connections[instance.replace("\\", "")][pin] = net
    return components, connections


def centre(components, sizes, name):
    master, x, y = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--used", action="store_true", help="spares may be in use (a metal change)")
    arguments = parser.parse_args()

    try:
        banned = set(Path(arguments.banned).read_text().split())
        if not banned:
            raise CheckError(f"{arguments.banned} lists no cell")
        sizes = read_sizes(arguments.lef)
        components, connections = read_def(arguments.def_file)
    except (OSError, CheckError) as error:
        print(f"FAIL spare cells: {error}")
        return 1

    failures = []
    clusters = defaultdict(list)
    for name, (master, _, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                failures.append(f"{name}: not a cluster's spare name")
                continue
            clusters[int(match.group(1))].append(name)
            if master in banned:
                failures.append(f"{name}: banned cell {master}")
            if master not in sizes:
                failures.append(f"{name}: {master} is in no LEF given")
    if not clusters:
        failures.append("no spare cell in the layout")

    # Mix, ties and use of each cluster
    kinds = [kind for kind, _, _ in MIX]
    masters = {kind: master for kind, master, _ in MIX}
    centres = {}
    used = []
    table = []
    for cluster in sorted(clusters):
        names = clusters[cluster]
        count = Counter(SPARE.match(name).group(2) for name in names)
        for kind, master, least in MIX:
            if count[kind] < least:
                failures.append(f"cluster {cluster}: {count[kind]} {kind}, fewer than {least}")
        for name in names:
            kind = SPARE.match(name).group(2)
            master = components[name][0]
            if kind in masters and master != masters[kind]:
                failures.append(f"{name}: {master}, not {masters[kind]}")
            pins = connections.get(name, {})
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS | SUPPLIES}
            tied = all(re.match(rf"spare_c{cluster:02d}_tie_\d+$", net) for net in inputs.values())
            driving = [pin for pin in pins if pin in OUTPUTS and not kind.startswith("tie")]
            if kind in ("tielo", "tiehi"):
                continue
            if tied and not driving:
                continue
            if not arguments.used:
                failures.append(f"{name}: in use on a spare base ({', '.join(f'{p}={n}' for p, n in pins.items())})")
            used.append((name, master, pins))
        points = [centre(components, sizes, name) for name in names]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(math.dist(centres[cluster], point) for point in points)
        table.append((cluster, *centres[cluster], len(names), spread, [count[kind] for kind in kinds]))

    # Reach from every register of the level
    farthest, farthest_name = 0.0, ""
    registers = 0
    for name, (master, _, _) in components.items():
        if name.startswith("spare_") or not REGISTER.fullmatch(master):
            continue
        registers += 1
        point = centre(components, sizes, name)
        nearest = min((math.dist(point, place) for place in centres.values()), default=math.inf)
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    if registers == 0:
        failures.append("no register found")
    if farthest > arguments.reach:
        failures.append(f"register {farthest_name} lies {farthest:.1f} um from its nearest cluster, over "
                        f"{arguments.reach:.0f} um")

    header = " ".join(f"{kind:>5}" for kind in kinds)
    print(f"{'cluster':>7} {'x um':>8} {'y um':>8} {'cells':>5} {'spread':>6} {header}")
    for cluster, x, y, cells, spread, counts in table:
        print(f"{cluster:>7} {x:>8.1f} {y:>8.1f} {cells:>5} {spread:>6.1f} " + " ".join(f"{c:>5}" for c in counts))
    totals = Counter()
    for row in table:
        totals.update(dict(zip(kinds, row[5])))
    print(f"{'total':>7} {'':>8} {'':>8} {sum(row[3] for row in table):>5} {'':>6} "
          + " ".join(f"{totals[kind]:>5}" for kind in kinds))
    for name, master, pins in used:
        print(f"used {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    print(f"{len(clusters)} clusters, {sum(len(names) for names in clusters.values())} spare cells, "
          f"{len(used)} in use, {registers} registers, farthest {farthest_name} at {farthest:.1f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} spare cells of {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
