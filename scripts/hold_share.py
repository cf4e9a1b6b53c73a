#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 10.0
HOLD_NAME = r"hold\d+"                  # instances that hold repair inserts, as the router names them
NOT_CELLS = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP", "BLOCK", "PAD", "COVER", "RING")


class CheckError(Exception):
    pass


def read_lef_masters(paths):
    """{master: (class, area in um2)}"""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not kind or not size:
                raise CheckError(f"{path}: {name} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    return masters


def read_def_components(path):
    """[(instance, master)] of the COMPONENTS section."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS announces {section.group(1)} and holds {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def is_standard_cell(kind):
    return not any(kind == other or kind.startswith(other + " ") for other in NOT_CELLS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--pattern", default=HOLD_NAME, help="regular expression for the names of hold-fix cells")
    arguments = parser.parse_args()
    try:
        for path in [arguments.layout, *arguments.lef]:
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        masters = read_lef_masters(arguments.lef)
        components = read_def_components(arguments.layout)
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise CheckError(f"no LEF gives {', '.join(unknown[:5])}")
        pattern = re.compile(arguments.pattern)
    except (CheckError, OSError, re.error) as error:
        print(f"FAIL: {error}")
        return 1

    cells = [(name, master) for name, master in components if is_standard_cell(masters[master][0])]
    holds = [(name, master) for name, master in cells if pattern.fullmatch(name)]
    cell_area = sum(masters[master][1] for _, master in cells)
    hold_area = sum(masters[master][1] for _, master in holds)
    if cell_area <= 0:
        print(f"FAIL: {arguments.layout} holds no standard cell")
        return 1
    share = 100 * hold_area / cell_area

    kinds = {}
    for _, master in holds:
        kinds[master] = kinds.get(master, 0) + 1
    print(f"{arguments.level}: {arguments.layout}")
    print(f"{'':<22} {'cells':>8} {'area um2':>12}")
    print(f"{'standard cells':<22} {len(cells):>8} {cell_area:>12.1f}")
    print(f"{'hold-fix cells':<22} {len(holds):>8} {hold_area:>12.1f}")
    for master, count in sorted(kinds.items()):
        print(f"  {master:<20} {count:>8} {count * masters[master][1]:>12.1f}")
    print(f"left out: {len(components) - len(cells)} fill, tap and macro instances")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}: hold-fix cells of {arguments.level} take {share:.2f}% of the standard-cell area (at most {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
