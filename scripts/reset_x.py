#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from netlist import CELL_MODELS, SRAM_MODELS, NetlistError, read_netlist
from simulation import SimulationError, simulate

CORE_PERIOD = 8.695
CFG_PERIOD = 17.39
DET_PERIOD = 12.5
RESET_CYCLES = 8                        # of clk_cfg, the slowest clock
SETTLE_CYCLES = 3                       # of clk_core after the reset is asserted
RUN_CYCLES = 64                         # of clk_core after the release
TIME_LIMIT = 120                        # s
CONTROL = re.compile(r"\w*(valid|ready|_first|_last)")
SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"]


class CheckError(Exception):
    pass


# PORTS
def rtl_ports(path, top):
    """[(name, direction)] of an ANSI module header."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"{path} has no module {top}")
    return re.findall(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))


def netlist_ports(path, top):
    modules = read_netlist(path)
    if top not in modules:
        raise CheckError(f"{path} holds no module {top}")
    module = modules[top]
    return [(module.ports[name][0], name) for name in module.port_order]


def idle_value(name):
    if re.fullmatch(r"rst_\w*_n", name):
        return "reset_n"
    if name.startswith("clk_"):
        return name
    if name.endswith("_ready") or name == "fill_idle":
        return "'1"
    return "'0"


# TESTBENCH
def testbench(top, ports):
    controls = [name for direction, name in ports if direction == "output" and CONTROL.fullmatch(name)]
    if not controls:
        raise CheckError(f"{top} has no control output to watch")
    clocks = [name for direction, name in ports if direction == "input" and name.startswith("clk_")]
    unknown = [name for name in clocks if name not in ("clk_core", "clk_cfg", "clk_det")]
    if unknown or "clk_core" not in clocks:
        raise CheckError(f"{top} has clocks {', '.join(clocks)}; the testbench drives clk_core, clk_cfg and clk_det")
    connections = []
    for direction, name in ports:
        value = idle_value(name) if direction == "input" else (name if name in controls else "")
        connections.append(f"    .{name}({value})")
    reset_time = 2 + RESET_CYCLES * CFG_PERIOD
    watch_start = 2 + SETTLE_CYCLES * CORE_PERIOD
    watch_end = reset_time + RUN_CYCLES * CORE_PERIOD
    source = f"""`timescale 1ns/1ps
module reset_x_tb;
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_det = 1'b0;
  reg reset_n = 1'b1;
  wire {', '.join(controls)};
  integer trace;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  // CLOCKS
  // clk_cfg rises with every other rising edge of clk_core.
  always #{CORE_PERIOD / 2} clk_core = ~clk_core;
  initial begin
    #{CORE_PERIOD / 2};
    forever begin
      clk_cfg = 1'b1;
      #{CFG_PERIOD / 2};
      clk_cfg = 1'b0;
      #{CFG_PERIOD / 2};
    end
  end
  always #{DET_PERIOD / 2} clk_det = ~clk_det;

  // RESET AND WATCH
  // The resets start high, so that their fall is an edge that the asynchronous resets see.
  initial begin
    trace = $fopen("controls.txt", "w");
    #2 reset_n = 1'b0;
    #{reset_time - 2} reset_n = 1'b1;
  end

  always @(negedge clk_core)
    if ($realtime >= {watch_start})
      $fdisplay(trace, "%0.3f %b {' '.join('%b' for _ in controls)}", $realtime, reset_n, {', '.join(controls)});

  initial begin
    #{watch_end};
    $fclose(trace);
    $finish;
  end
endmodule
"""
    return source, controls, reset_time


# CHECK
def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    # The SRAMs run on the kit's behavioural models in their functional form, without timing checks. A model's read
    # data stays X until its first read.
    models = [*CELL_MODELS, "+define+FUNCTIONAL", *(SRAM_MODELS / name for name in SRAM_FILES)]
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist[-1], arguments.level)
        files = [*models, *arguments.netlist]
        kind = "netlist"
    else:
        try:
            design = json.loads(Path(arguments.design).read_text())
            sources = design["files"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read the file list of {arguments.design}: {error}")
        top_file = next((path for path in sources if Path(path).stem == arguments.level), None)
        if top_file is None:
            raise CheckError(f"{arguments.design} lists no file {arguments.level}.sv")
        ports = rtl_ports(top_file, arguments.level)
        files = [*models, *sources]
        kind = "rtl"
    missing = [str(path) for path in files if not str(path).startswith("+") and not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")

    source, controls, reset_time = testbench(arguments.level, ports)
    (work / "reset_x_tb.sv").write_text(source)
    (work / "controls.txt").unlink(missing_ok=True)
    seconds = simulate(arguments.simulate, "reset_x_tb", [work / "reset_x_tb.sv", *files], work, kind, TIME_LIMIT)

    try:
        lines = (work / "controls.txt").read_text().split("\n")[:-1]
    except OSError:
        raise CheckError(f"the simulation wrote no controls.txt; see {work / 'simulation.log'}")
    expected = RUN_CYCLES + RESET_CYCLES * CFG_PERIOD / CORE_PERIOD - SETTLE_CYCLES - 2
    if len(lines) < expected:
        raise CheckError(f"{work / 'controls.txt'} holds {len(lines)} samples, fewer than {expected:.0f}")
    first_x = {}
    for line in lines:
        words = line.split()
        if len(words) != len(controls) + 2 or not all(re.fullmatch(r"[01xz]", word) for word in words[1:]):
            raise CheckError(f"cannot read the sample '{line}'")
        phase = "in reset" if words[1] == "0" else "after release"
        for name, value in zip(controls, words[2:]):
            if value not in "01" and name not in first_x:
                first_x[name] = (float(words[0]), phase)

    print(f"{arguments.level} {kind}: {len(controls)} control outputs over {len(lines)} clk_core cycles, reset released at "
          f"{reset_time:.1f} ns, simulated in {seconds:.0f} s")
    faults = []
    for name in controls:
        if name in first_x:
            time, phase = first_x[name]
            faults.append(f"{name} is X at {time:.1f} ns, {phase}")
    print(f"known throughout: {', '.join(name for name in controls if name not in first_x) or 'none'}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", help="the design description whose files hold the RTL")
    parser.add_argument("--netlist", nargs="+", help="gate netlists instead of the RTL, the level's own last")
    parser.add_argument("--simulate", required=True, help="command that takes TOP FILELIST KIND")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if not arguments.design and not arguments.netlist:
        print("FAIL: give --design or --netlist")
        return 1
    try:
        faults = run(arguments)
    except (CheckError, NetlistError, SimulationError) as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL: {fault}")
    what = "netlist" if arguments.netlist else "RTL"
    print(f"{'FAIL' if faults else 'PASS'}: control outputs of the {what} of {arguments.level} after reset")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
