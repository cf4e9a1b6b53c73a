#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CLOCK_CORNER = "slow_1p08V_125C"
TIME_LIMIT = 900
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "unannotated_loaded")
SHOWN = 5                               # drivers named in a failure


def parasitics(folder, corner):
    return "none" if folder == "none" else str(Path(folder) / f"{corner}.spef")


def session(arguments, script, mode, corner, reports):
    """Runs one timing session and returns its exit code, or None after a time-out."""
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLAT_CORNER=corner, SIGNOFF_MODE=mode, FLAT_REPORTS=str(reports),
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_PARTITION_NETLIST=arguments.partition_netlist,
                       FLAT_TOP_SPEF=parasitics(arguments.top_parasitics, corner),
                       FLAT_PARTITION_SPEF=parasitics(arguments.partition_parasitics, corner))
    command = shlex.split(arguments.pnr) + ["-exit", "-no_init", "-threads", "1", str(SCRIPTS / script)]
    with open(reports / "session.log", "w") as log:
        try:
            return subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return None


def inputs(arguments):
    paths = [arguments.top_netlist, arguments.partition_netlist]
    corners = [CLOCK_CORNER] if arguments.clock else CORNERS
    for folder in (arguments.top_parasitics, arguments.partition_parasitics):
        if folder != "none":
            paths += [parasitics(folder, corner) for corner in corners]
    return [path for path in paths if not Path(path).is_file()]


def loaded_drivers(reports):
    try:
        rows = [line.split("\t") for line in (reports / "unannotated.tsv").read_text().splitlines()[1:]]
    except OSError:
        return "no list"
    names = [row[0] for row in rows if len(row) == 2 and row[1] != "0"]
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def check_slack(arguments, work):
    extracted = "none" not in (arguments.top_parasitics, arguments.partition_parasitics)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        codes = list(pool.map(lambda run: session(arguments, "flat_timing.tcl", *run, work / f"{run[0]}_{run[1]}"), runs))

    faults = []
    print(f"{'mode':<6} {'corner':<17} {'WNS ns':>9} {'TNS ns':>11} {'hold WNS ns':>12} {'hold TNS ns':>12} {'unannotated':>12} "
          f"{'with load':>10}")
    for (mode, corner), code in zip(runs, codes):
        reports = work / f"{mode}_{corner}"
        if code is None:
            faults.append(f"{mode} {corner}: the session ran over {TIME_LIMIT} s; see {reports / 'session.log'}")
            continue
        try:
            text = (reports / "summary.txt").read_text()
            figures = {name: float(value) for name, value in re.findall(r"^(\w+) (\S+)$", text, re.M)}
            values = [figures[name] for name in FIGURES]
        except (OSError, KeyError, ValueError):
            faults.append(f"{mode} {corner}: the session gave no slack (exit {code}); see {reports / 'session.log'}")
            continue
        if code != 0:
            faults.append(f"{mode} {corner}: the session ended with {code}; see {reports / 'session.log'}")
        print(f"{mode:<6} {corner:<17} {values[0]:>9.3f} {values[1]:>11.3f} {values[2]:>12.3f} {values[3]:>12.3f} {values[4]:>12.0f} "
              f"{values[5]:>10.0f}")
        if values[0] < 0:
            faults.append(f"{mode} {corner}: setup slack {values[0]:.3f} ns; see {reports / 'setup.rpt'}")
        if values[2] < 0:
            faults.append(f"{mode} {corner}: hold slack {values[2]:.3f} ns; see {reports / 'hold.rpt'}")
        if values[5] and extracted:
            count = "1 driver with a load has" if values[5] == 1 else f"{values[5]:.0f} drivers with a load have"
            faults.append(f"{mode} {corner}: {count} no parasitics ({loaded_drivers(reports)}); "
                          f"see {reports / 'unannotated.tsv'}")
    print("unannotated: drivers whose nets hold no parasitics, with their loads in unannotated.tsv beside each "
          "session's reports")
    print("with load: those of them that drive a load, which fail the check. A driver without a load has no wire to "
          "extract.")
    return faults, "flat timing of the block"


def check_clock(arguments, work):
    reports = work / "clock"
    code = session(arguments, "flat_clock.tcl", "func", CLOCK_CORNER, reports)
    if code is None:
        return [f"the session ran over {TIME_LIMIT} s; see {reports / 'session.log'}"], "flat clock tree"
    log = (reports / "session.log").read_text(errors="replace")
    lines = re.findall(r"^(?:clk_\w+ +\d+ sinks|earliest|latest|PASS:|FAIL:).*$", log, re.M)
    for line in lines:
        if not line.startswith("FAIL:"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
    if len(verdicts) != 2:
        return [f"the session gave no verdict (exit {code}); see {reports / 'session.log'}"], "flat clock tree"
    faults = [line[6:] for line in verdicts if line.startswith("FAIL:")]
    if not faults and code != 0:
        faults.append(f"the session ended with {code}; see {reports / 'session.log'}")
    return faults, f"flat clock tree at {CLOCK_CORNER}, sinks in {reports / 'sinks.tsv'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the timing tool's command")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder with CORNER.spef, or none")
    parser.add_argument("--partition-parasitics", required=True, help="folder with CORNER.spef, or none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--clock", action="store_true", help="insertion and skew instead of slack")
    arguments = parser.parse_args()

    missing = inputs(arguments)
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        return 1
    if "none" in (arguments.top_parasitics, arguments.partition_parasitics):
        print("note: read without extracted parasitics for a level, so its wires count as pin loads alone")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    faults, title = (check_clock if arguments.clock else check_slack)(arguments, work)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: {title}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
