#!/usr/bin/env python3
import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest
from pathlib import Path

from netlist import CELL_MODELS, SRAM_MODELS
from simulation import SimulationError, simulate

TIME_LIMIT = 300                        # s, each simulation
COPIES = ("reference", "changed")
SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
RUN_FILES = ("files.f", "simulation.log", "trace.txt")
SHOWN_PORTS = 4


class CheckError(Exception):
    pass


# DESIGN DESCRIPTIONS
def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        bench = design["bench"]
        return {"top": design["top"], "files": list(design["files"]), "inc": design.get("inc") or [],
                "defines": design.get("defines") or [], "clocks": [clock["port"] for clock in design["clocks"]],
                "bench_top": bench["top"], "bench_files": list(bench["files"]), "bench_inc": bench.get("inc") or [],
                "bench_defines": bench.get("defines") or [], "data": bench.get("data") or [],
                "plusargs": list(bench["plusargs"]), "period": design["clocks"][0]["period_ns"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def defines(entries):
    if isinstance(entries, dict):
        entries = [f"{name}={value}" if value is not None else name for name, value in entries.items()]
    return [f"+define+{entry}" for entry in entries]


def rtl_ports(path, top):
    """[(name, direction)] of the module's ANSI header."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    header = re.search(rf"\bmodule\s+{top}\b\s*(?:import\b[^;]*;\s*)*{parameters}\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"{path} has no module {top} with an ANSI port list")
    ports = []
    direction = None
    for item in header.group(1).split(","):
        words = re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*", item.split("=")[0])
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        names = [word for word in words if not word.startswith("[") and word not in
                 ("input", "output", "inout", "wire", "logic", "reg", "var", "bit", "signed", "unsigned")]
        if not names or direction is None:
            raise CheckError(f"cannot read the port '{item.strip()}' of {top} in {path}")
        ports.append((names[-1], direction))
    return ports


def level_ports(design):
    top_file = next((path for path in design["files"] if Path(path).stem == design["top"]), None)
    if top_file is None:
        raise CheckError(f"no file {design['top']}.sv among the RTL files")
    return rtl_ports(top_file, design["top"])


# SIMULATION FILES
def monitor(bench_top, ports, clocks):
    """A top above the unchanged testbench that writes every port of dut at each edge of the level's clocks."""
    values = ", ".join(f"bench.dut.{name}" for name, _ in ports)
    edges = " or ".join(f"bench.dut.{clock}" for clock in clocks)
    return f"""`timescale 1ns/1ps
module lockstep_top;
  {bench_top} bench ();

  integer trace;
  realtime sampled = -1.0;

  initial trace = $fopen("trace.txt", "w");

  // Clocks that share an edge wake this block more than once in the step, so the step is written once, and
  // $fstrobe takes the values as the step ends.
  always @({edges})
    if ($realtime != sampled) begin
      sampled = $realtime;
      $fstrobe(trace, "%0.3f{' %b' * len(ports)}", $realtime, {values});
    end

  final begin
    $fdisplay(trace, "end %0.3f", $realtime);
    $fclose(trace);
  end
endmodule
"""


def mirror_root(folder, root):
    """The testbench opens its data by paths from the project root, as at sign-off, so the run's folder links the
    root's entries."""
    folder.mkdir(parents=True, exist_ok=True)
    for entry in root.iterdir():
        link = folder / entry.name
        if entry.name.startswith(".") or entry.name in RUN_FILES or link.is_symlink() or link.exists():
            continue
        link.symlink_to(entry.resolve())


def file_list(design, bench, wrapper, plusargs):
    models = [*CELL_MODELS, "+define+FUNCTIONAL", *(SRAM_MODELS / name for name in SRAM_FILES)]
    includes = [f"+incdir+{Path(path).resolve()}" for path in [*design["inc"], *bench["bench_inc"]]]
    return [*models, *includes, *defines(design["defines"]), *defines(bench["bench_defines"]), *design["files"],
            *bench["bench_files"], wrapper, *plusargs.split(), f"+period_ns={bench['period']}"]


# VERDICTS
def bench_faults(copy, log):
    try:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    except OSError:
        return [f"{copy} copy: no simulation log"]
    faults = [f"{copy} copy: {line}" for line in lines if line.startswith("BENCH FAIL")][:1]
    last = lines[-1] if lines else ""
    if not faults and last != "BENCH PASS":
        faults.append(f"{copy} copy: the testbench did not end on BENCH PASS (last line '{last}')")
    return faults


def last_line(path):
    with open(path, "rb") as trace:
        trace.seek(0, 2)
        trace.seek(max(0, trace.tell() - 4096))
        lines = trace.read().decode(errors="replace").splitlines()
    return lines[-1] if lines else ""


def trace_samples(path):
    with open(path) as trace:
        for line in trace:
            if line.startswith("end "):
                return
            yield line.rstrip("\n")


def compare(traces, ports, clocks):
    """Walks both traces together. Returns the cycles of each clock up to the first difference, the samples equal
    before it and the faults."""
    faults = []
    ends = [last_line(path) for path in traces]
    for copy, end in zip(COPIES, ends):
        if not end.startswith("end "):
            faults.append(f"the {copy} trace is cut off")
    clock_columns = {clock: [name for name, _ in ports].index(clock) + 1 for clock in clocks}
    cycles = dict.fromkeys(clocks, 0)
    levels = dict.fromkeys(clocks, "0")
    compared = 0
    differing = 0
    total = 0
    first = None
    shorter = None
    for pair in zip_longest(*(trace_samples(path) for path in traces)):
        if None in pair:
            shorter = COPIES[pair.index(None)]
            break
        total += 1
        fields = [line.split() for line in pair]
        for copy, words in zip(COPIES, fields):
            if len(words) != len(ports) + 1:
                raise CheckError(f"the {copy} trace has a sample of {len(words) - 1} ports, not {len(ports)}, "
                                 f"at line {total}")
        if first is None:
            for clock, column in clock_columns.items():
                cycles[clock] += fields[0][column] == "1" and levels[clock] == "0"
                levels[clock] = fields[0][column]
        if pair[0] == pair[1]:
            compared += first is None
            continue
        differing += 1
        if first is None:
            first = fields

    if total == 0:
        faults.append("the traces hold no sample")
    if first is None and shorter is None and not faults and ends[0] != ends[1]:
        faults.append(f"the runs end at different times: {ends[0][4:]} ns against {ends[1][4:]} ns")
    if first:
        reference, changed = first
        if reference[0] != changed[0]:
            faults.append(f"the samples fall at different times: {reference[0]} ns against {changed[0]} ns")
        else:
            cycle = ", ".join(f"{clock} cycle {count}" for clock, count in cycles.items())
            names = [index for index in range(len(ports)) if reference[index + 1] != changed[index + 1]]
            shown = "; ".join(f"{ports[index][0]} ({ports[index][1]}) {reference[index + 1]} against "
                              f"{changed[index + 1]}" for index in names[:SHOWN_PORTS])
            more = f"; {len(names) - SHOWN_PORTS} more ports" if len(names) > SHOWN_PORTS else ""
            faults.append(f"first difference at {reference[0]} ns, {cycle}: {shown}{more}")
        faults.append(f"{differing} of {total} samples differ")
    if shorter:
        faults.append(f"the {shorter} run ends after {total} samples, and the other runs on")
    return cycles, compared, faults


# ONE RUN
def run_one(arguments, work, designs, ports, wrapper, plusargs):
    name = run_name(plusargs)
    faults = []
    traces = []
    for copy in COPIES:
        folder = work / re.sub(r"\W+", "_", name).strip("_") / copy
        mirror_root(folder, Path.cwd())
        (folder / "trace.txt").unlink(missing_ok=True)
        files = file_list(designs[copy], designs["reference"], wrapper, plusargs)
        try:
            simulate(arguments.simulate, "lockstep_top", files, folder, "rtl", TIME_LIMIT)
        except SimulationError as error:
            faults.append(f"{copy} copy: {error}")
        faults += bench_faults(copy, folder / "simulation.log")
        traces.append(folder / "trace.txt")

    missing = [str(path) for path in traces if not path.is_file() or path.stat().st_size == 0]
    if missing:
        return name, None, 0, faults + [f"no trace in {', '.join(missing)}"]
    try:
        cycles, samples, differences = compare(traces, ports, designs["reference"]["clocks"])
    except (CheckError, OSError) as error:
        return name, None, 0, faults + [str(error)]

    # A top run's traces take about 200 MB each, so only those of a failed run are kept.
    faults += differences
    if not faults:
        for path in traces:
            path.unlink()
    return name, cycles, samples, faults


# CHECK
def run(arguments):
    designs = {copy: read_design(path) for copy, path in zip(COPIES, (arguments.reference, arguments.changed))}
    reference, changed = designs["reference"], designs["changed"]
    for key in ("top", "bench_top", "clocks"):
        if reference[key] != changed[key]:
            raise CheckError(f"the copies differ in {key}: {reference[key]} against {changed[key]}")
    paths = [*reference["bench_files"], *reference["data"], *reference["files"], *changed["files"]]
    missing = [path for path in paths if not Path(path).exists()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    ports = level_ports(reference)
    changed_ports = level_ports(changed)
    if ports != changed_ports:
        only = [f"{name} ({direction})" for name, direction in sorted(set(ports) ^ set(changed_ports))]
        raise CheckError(f"the copies' ports differ: {', '.join(only) or 'in order'}")
    unknown = [clock for clock in reference["clocks"] if clock not in dict(ports)]
    if unknown:
        raise CheckError(f"{', '.join(unknown)} is no port of {reference['top']}")

    # The reference's testbench drives both copies, so that their stimulus is the same until they differ.
    notes = []
    bench_texts = [[Path(path).read_bytes() for path in design["bench_files"]] for design in designs.values()]
    if bench_texts[0] != bench_texts[1]:
        notes.append("the changed copy's testbench differs, and the reference's drives both copies")
    if reference["plusargs"] != changed["plusargs"]:
        notes.append("the changed copy's description lists other runs, and the reference's are run")
    runs = reference["plusargs"]
    if arguments.runs:
        names = {run_name(plusargs): plusargs for plusargs in runs}
        unknown = [name for name in arguments.runs if run_name(name) not in names]
        if unknown:
            raise CheckError(f"no run {', '.join(unknown)} in {arguments.reference}; the runs are {', '.join(names)}")
        runs = [names[run_name(name)] for name in arguments.runs]

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "lockstep_top.sv"
    wrapper.write_text(monitor(reference["bench_top"], ports, reference["clocks"]))

    print(f"{reference['top']}: {len(runs)} runs, {len(ports)} ports at every edge of {', '.join(reference['clocks'])}")
    print(f"reference {arguments.reference}, changed {arguments.changed}")
    for note in notes:
        print(f"note: {note}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(arguments, work, designs, ports, wrapper, plusargs), runs))

    failed = 0
    for name, cycles, samples, faults in results:
        figures = ", ".join(f"{clock} {count}" for clock, count in cycles.items()) if cycles else "none"
        print(f"{'FAIL' if faults else 'PASS'} {name}: cycles compared {figures}; {len(ports)} ports, "
              f"{samples} samples equal")
        for fault in faults:
            print(f"  {fault}")
        failed += bool(faults)
    return failed, len(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="design description of the release 1.3 copy")
    parser.add_argument("--changed", required=True, help="design description of the release 1.4 copy")
    parser.add_argument("--runs", nargs="+", help="run names (test=reset,seed=1) or plusargs; default every run")
    parser.add_argument("--simulate", required=True, help="command that takes TOP FILELIST KIND")
    parser.add_argument("--work", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        print("FAIL: -j takes a count of 1 or more")
        return 1
    for path in (arguments.reference, arguments.changed):
        if not Path(path).is_file():
            print(f"FAIL: {path} does not exist")
            return 1
    try:
        failed, total = run(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if failed:
        print(f"FAIL: {failed} of {total} runs differ between the copies or did not run cleanly")
        return 1
    print(f"PASS: every port equal in every sampled edge of {total} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
