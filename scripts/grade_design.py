#!/usr/bin/env python3
"""Writes a speed grade's design description from a released one."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the released design description")
    parser.add_argument("--period", required=True, type=float, help="the grade's clk_core period in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)

    # clk_cfg stays clk_core divided by two, and clk_det keeps its own period.
    periods = {"clk_core": args.period, "clk_cfg": 2 * args.period}
    found = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
            found.add(clock["port"])
    if "clk_core" not in found:
        raise SystemExit(f"{args.source}: no clock clk_core")

    # Every bench run takes the grade's period, so the workload's activity is that of the grade's clock.
    bench = design["bench"]
    for line in bench["plusargs"]:
        if "+period_ns=" in line:
            raise SystemExit(f"{args.source}: a bench run already sets its period: {line}")
    bench["plusargs"] = [f"{line} +period_ns={args.period}" for line in bench["plusargs"]]

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
