#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

from simulation import SimulationError, simulate
from netlist import CELL_MODELS, Connections, NetlistError, kit_cell_ports, model_ports, port_bits, read_netlist, sram_model

SHIFT_PERIOD = 40                       # ns, every clock in shift mode
EXTRA_CYCLES = 64
TIME_LIMIT = 120                        # s


class CheckError(Exception):
    pass


# CHAINS FROM THE NETLIST
def cell_kind(ports):
    inputs = sorted(name for name, (direction, _, _) in ports.items() if direction == "input")
    outputs = sorted(name for name, (direction, _, _) in ports.items() if direction == "output")
    if inputs == ["A"] and outputs == ["X"]:
        return "buffer"
    if inputs == ["A"] and outputs == ["Y"]:
        return "inverter"
    if "SCD" in inputs and "SCE" in inputs and "CLK" in inputs:
        return "scan flop"
    return "other"


def trace_chain(connections, chain, partition, partition_chains):
    """Elements from scan_in to scan_out: a flop's name, or (instance, chain) of a partition. Also the inversion."""
    net = connections.root(f"scan_out[{chain}]")
    elements = []
    inverted = False
    seen = set()
    reader = f"port scan_out[{chain}]"
    while True:
        if net is None:
            raise CheckError(f"chain {chain} is cut: {reader} is unconnected")
        if net in seen:
            raise CheckError(f"chain {chain} runs in a loop at {net}")
        seen.add(net)
        if net.startswith("1'b"):
            raise CheckError(f"chain {chain} is cut: {reader} is tied to {net}")
        driver = connections.driver.get(net)
        if driver is None:
            raise CheckError(f"chain {chain} is cut: {reader} is on net {net}, which has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {driver[1]}")
            break
        _, instance, pin = driver
        if instance.master == partition:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise CheckError(f"chain {chain} passes {instance.name} through {pin}")
            inner = int(match.group(1))
            if inner not in partition_chains:
                raise CheckError(f"chain {chain} passes chain {inner} of {instance.name}, which the partition lacks")
            elements.append((instance.name, inner))
            net = instance.pins.get(f"scan_in[{inner}]")
            reader = f"{instance.name}.scan_in[{inner}]"
            continue
        kind = cell_kind(connections.masters[instance.master])
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = instance.pins.get("A")
            reader = f"{instance.name}.A"
        elif kind == "scan flop" and pin == "Q":
            elements.append(instance.name)
            net = instance.pins.get("SCD")
            reader = f"{instance.name}.SCD"
        else:
            raise CheckError(f"chain {chain} passes {instance.master} {instance.name} at {pin}")
    elements.reverse()
    return elements, inverted


def chain_length(elements, partition_chains):
    return sum(len(partition_chains[element[1]][0]) if isinstance(element, tuple) else 1 for element in elements)


def read_flow_chains(path):
    try:
        summary = json.loads(Path(path).read_text())
        return {record["port"]: [name.replace("\\", "") for name in record["flops"]] for record in summary["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the chains of {path}: {error}")


def trace_level(netlist, masters, partition, partition_chains):
    connections = Connections(netlist, masters)
    direction, msb, lsb = netlist.ports.get("scan_out", (None, None, None))
    if direction != "output" or "scan_in" not in netlist.ports:
        raise CheckError(f"{netlist.name} has no scan_in and scan_out buses")
    return {chain: trace_chain(connections, chain, partition, partition_chains) for chain in range(min(msb, lsb), max(msb, lsb) + 1)}


def flow_faults(level, traced, flow):
    """Each chain's own flops against the flow's list of the same port."""
    faults = []
    for chain, (elements, _) in sorted(traced.items()):
        own = [element for element in elements if not isinstance(element, tuple)]
        listed = flow.get(chain, [])
        if own != listed:
            first = next((index for index, pair in enumerate(zip(own, listed)) if pair[0] != pair[1]), min(len(own), len(listed)))
            faults.append(f"{level} chain {chain}: {len(own)} flops traced, {len(listed)} in the flow's list, "
                          f"first difference at place {first}")
    for chain in sorted(set(flow) - set(traced)):
        faults.append(f"{level} chain {chain} is in the flow's list and not on the ports")
    return faults


def partition_faults(level, traced, chains_each):
    """A top chain 4p + j passes chain j of the p-th partition and nothing else of a partition."""
    passes = {chain: [element for element in elements if isinstance(element, tuple)] for chain, (elements, _) in traced.items()}
    instances = sorted({instance for found in passes.values() for instance, _ in found})
    faults = []
    for chain, found in sorted(passes.items()):
        expected = [(instances[chain // chains_each], chain % chains_each)] if chain < len(instances) * chains_each else []
        if found != expected:
            faults.append(f"{level} chain {chain} passes {found or 'no partition'}, not {expected or 'none'}")
    return faults


# SIMULATION FILES
def stub(master, ports):
    """An SRAM as a black box whose outputs are unknown, so a chain through one would show X."""
    lines = [f"module {master} ({', '.join(ports)});"]
    for port, (direction, msb, lsb) in ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {port};")
        if direction == "output":
            lines.append(f"  assign {port} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def delayed_models(folder):
    """A run-time copy of the kit's cell models with 0.1 ns from clock to Q on every flip-flop."""
    flops = 0

    def delay(match):
        nonlocal flops
        body, count = re.subn(r"\b(buf\s*)(\(\s*Q\s*,)|\b(not\s*)(\(\s*int_fwire_IQN\s*,)",
                              lambda part: f"{part.group(1) or part.group(3)}#0.1 {part.group(2) or part.group(4)}", match.group(0))
        flops += 1 if count else 0
        return body

    text = re.sub(r"^module sg13g2_s?df\w*.*?^endmodule", delay, CELL_MODELS[1].read_text(), flags=re.S | re.M)
    if flops == 0:
        raise CheckError("the kit's flip-flop models changed shape: none has a Q buffer to delay")
    path = folder / "cells_delayed.v"
    path.write_text(text)
    return [CELL_MODELS[0], path]


def testbench(module, cycles):
    width = len(port_bits("scan_in", *module.ports["scan_in"][1:]))
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        bits = 1 if msb is None else abs(msb - lsb) + 1
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port.startswith("clk_"):
            value = "clock"
        elif re.fullmatch(r"rst_\w*_n", port) or port in ("scan_en", "test_mode"):
            value = f"{{{bits}{{1'b1}}}}"
        else:
            value = f"{{{bits}{{1'b0}}}}"
        connections.append(f"    .{port}({value})")
    half = SHIFT_PERIOD // 2
    return f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {{{width}{{1'b0}}}};
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  always #{half} clock = ~clock;

  // Drive after the falling edge and sample before the rising one, so that a chain led by falling-edge flops
  // shows its bits after as many cycles as one of rising-edge flops alone.
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      #{half // 4} scan_in = pattern[cycle];
      #{half // 2} $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end
endmodule
""", width


# CHECK
def measured_latency(sent, seen, inverted):
    """The first delay from which every bit seen is known and equals the bit sent that many cycles before."""
    for delay in range(1, len(seen)):
        if all(bit in "01" and (bit == "1") == ((sent[cycle - delay] == "1") ^ inverted) for cycle, bit in enumerate(seen) if cycle >= delay):
            return delay
    return None


def read_level(path, name=None):
    modules = read_netlist(path)
    if name is None and len(modules) == 1:
        return next(iter(modules.values()))
    if name not in modules:
        raise CheckError(f"{path} holds {', '.join(modules) or 'no module'}, not {name or 'one module'}")
    return modules[name]


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlists and chains
    top = read_level(arguments.netlist, arguments.level)
    netlist_files = [arguments.netlist]
    instances = list(top.instances)
    partition = read_level(arguments.partition_netlist) if arguments.partition_netlist else None
    if partition:
        netlist_files.insert(0, arguments.partition_netlist)
        instances += partition.instances
    masters = kit_cell_ports()
    srams = sorted({instance.master for instance in instances if instance.master.startswith("RM_IHPSG13_")})
    for master in srams:
        masters[master] = model_ports(sram_model(master).read_text())[master]
    faults = []
    partition_chains = {}
    if partition:
        masters[partition.name] = partition.ports
        partition_chains = trace_level(partition, masters, None, {})
        faults += flow_faults(partition.name, partition_chains, read_flow_chains(arguments.partition_chains))
    unknown = sorted({instance.master for instance in instances if instance.master not in masters})
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")
    traced = trace_level(top, masters, partition.name if partition else None, partition_chains)
    faults += flow_faults(arguments.level, traced, read_flow_chains(arguments.chains))
    if partition:
        faults += partition_faults(arguments.level, traced, len(partition_chains))
    lengths = {chain: chain_length(elements, partition_chains) for chain, (elements, _) in traced.items()}

    # simulation files
    cycles = max(lengths.values()) + EXTRA_CYCLES
    source, width = testbench(top, cycles)
    (work / "scan_shift_tb.v").write_text(source)
    (work / "sram_stubs.v").write_text("".join(stub(master, masters[master]) for master in srams))
    rows = random.Random(arguments.seed)
    pattern = ["".join(rows.choice("01") for _ in range(width)) for _ in range(cycles)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    # The flops' models get 0.1 ns from clock to Q. In zero delay a flop behind more clock buffers than its chain
    # neighbour can take the neighbour's new bit (Icarus lost bits so), and the delay rules that out in any simulator.
    models = delayed_models(work)
    files = [work / "scan_shift_tb.v", *models, work / "sram_stubs.v", *netlist_files]
    (work / "shift.txt").unlink(missing_ok=True)
    seconds = simulate(arguments.simulate, "scan_shift_tb", files, work, "netlist", TIME_LIMIT)
    try:
        lines = (work / "shift.txt").read_text().split("\n")[:-1]
    except OSError:
        raise CheckError(f"the simulation wrote no shift.txt; see {work / 'simulation.log'}")
    if len(lines) != cycles or not all(re.fullmatch(rf"[01xz]{{{width}}} [01xz]{{{width}}}", line) for line in lines):
        raise CheckError(f"{work / 'shift.txt'} holds {len(lines)} lines, not {cycles} of {width} bits in and out")

    # latency of each chain
    print(f"{arguments.level}: {len(traced)} chains, {cycles} shift cycles at {SHIFT_PERIOD} ns, simulated in {seconds:.0f} s")
    print(f"{'chain':>5} {'flops':>6} {'latency':>8}  path")
    for chain, (elements, inverted) in sorted(traced.items()):
        column = width - 1 - chain
        sent = "".join(line[column] for line in lines)
        seen = "".join(line[width + 1 + column] for line in lines)
        latency = measured_latency(sent, seen, inverted)
        partitions = [f"{element[0]} chain {element[1]}" for element in elements if isinstance(element, tuple)]
        path = ", ".join(partitions) or "own flops"
        print(f"{chain:>5} {lengths[chain]:>6} {latency if latency else '-':>8}  {path}{', inverted' if inverted else ''}")
        if latency != lengths[chain]:
            faults.append(f"{arguments.level} chain {chain}: {lengths[chain]} flops, but the pattern "
                          + (f"came out after {latency} cycles" if latency else "never came out whole"))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain list of the level")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--simulate", required=True, help="command that takes TOP FILELIST KIND")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.chains, arguments.partition_netlist, arguments.partition_chains):
        if path and not Path(path).is_file():
            print(f"FAIL: {path} does not exist")
            return 1
    if bool(arguments.partition_netlist) != bool(arguments.partition_chains):
        print("FAIL: a partition needs both its netlist and its chain list")
        return 1
    try:
        faults = run(arguments)
    except (CheckError, NetlistError, SimulationError) as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: scan shift of {arguments.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
