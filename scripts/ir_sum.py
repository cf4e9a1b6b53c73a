#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_MV = 30.0                         # block, top and partition drops added on each rail
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def level_drops(path, level):
    """{rail: (mV, where)} from the static-drop check of one sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if report.get("top") != level:
        raise CheckError(f"{path} is the report of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} holds no static-drop check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match or item.get("status") not in ("pass", "fail"):
            continue
        value = re.search(r"([-+\d.eE]+) mV at (\S+)", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        drops[match.group(1)] = (float(value.group(1)), value.group(2))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        # The check's figure is the worst rail, so it stands for a rail without an item of its own.
        figure = check.get("figures", {}).get("ir_drop_mv", {}).get("value")
        if not isinstance(figure, (int, float)):
            states = ", ".join(f"{item.get('name')} {item.get('status')}" for item in check.get("items", [])) or "no items"
            raise CheckError(f"{path}: no drop for {', '.join(missing)} and no figure ir_drop_mv ({states})")
        for rail in missing:
            drops[rail] = (float(figure), "worst rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-level", default="scan_correlator")
    parser.add_argument("--partition-level", default="segment_correlator")
    arguments = parser.parse_args()
    try:
        top = level_drops(arguments.top, arguments.top_level)
        partition = level_drops(arguments.partition, arguments.partition_level)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'rail':<6} {'top mV':>8} {'partition mV':>13} {'sum mV':>8}  worst places")
    faults = []
    for rail in RAILS:
        total = top[rail][0] + partition[rail][0]
        print(f"{rail:<6} {top[rail][0]:>8.2f} {partition[rail][0]:>13.2f} {total:>8.2f}  {top[rail][1]}, {partition[rail][1]}")
        if total > LIMIT_MV:
            faults.append(f"{rail} drops {total:.2f} mV, top and partition together, over {LIMIT_MV:g} mV")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: static drop of the block, at most {LIMIT_MV:g} mV on each rail")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
