#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py -- shift simulation through every asw scan chain
# ============================================================================

# Usage: python3 scripts/check_scan_shift.py [DATABASE]

import argparse
import glob
import gzip
import os
import random
import re
import signal
import subprocess
import sys

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SCAN_CHAINS = 8
CHAIN_BALANCE = 0.05          # longest over shortest, less one
HALF_PERIOD_NS = 5            # 100 MHz shift clock on clk and lite_clk
EXTRA_CYCLES = 200            # pattern bits checked beyond the longest chain
THREADS = 4
SEED = 1

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ["macros/fakeregfile_128x64.sv", "macros/fakeram_256x64.sv"]
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Inputs held high in shift mode
HELD_HIGH = ["rst_n", "lite_rst_n", "scan_en"]

# ----------------------------------------------------------------------------
# Sequential cell models
# ----------------------------------------------------------------------------

# The scan flop keeps only its inverted state, as in its Liberty ff group
SCAN_FLOP_MODEL = """\
module {name} (input wire CLK, input wire D, input wire SE, input wire SI, output reg QN);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

LATCH_MODEL = """\
module {name} (input wire CLK, input wire D, output reg Q);
  always_latch if (!CLK) Q = D;
endmodule
"""

CLOCK_GATE_MODEL = """\
module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

SEQUENTIAL = [
    (re.compile(r"^SDFH"), SCAN_FLOP_MODEL, {"QN"}),
    (re.compile(r"^DLL"), LATCH_MODEL, {"Q"}),
    (re.compile(r"^ICG"), CLOCK_GATE_MODEL, {"GCLK"}),
]

MACRO_OUTPUTS = {
    "fakeregfile_128x64": {"rdata_out"},
    "fakeram_256x64": {"rd_out"},
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"FAIL: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log_path, timeout, what):
    # A time-out kills the whole process group, because Verilator leaves make
    # and the compiler running behind its own process
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            stop(f"{what} could not start: {command[0]} not found")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"{what} timed out after {timeout} s, see {log_path}")
    if returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        stop(f"{what} exited with {returncode}, see {log_path}")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(";", text.index("module asw")) + 1
    instances = []
    for match in INSTANCE.finditer(text, start):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances.append((master, net_name(name), pins))
    return instances


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_cells(masters):
    """Pin directions and output functions of the combinational masters"""
    wanted = set(masters)
    vts = {master.rsplit("_", 1)[1] for master in masters}
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    cells = {}
    for suffix in sorted(vts):
        for family in LIBERTY_FAMILIES:
            pattern = f"asap7sc7p5t_{family}_{VT_NAMES[suffix]}_SS_nldm_*.lib*"
            for path in glob.glob(os.path.join(library, pattern)):
                opener = gzip.open if path.endswith(".gz") else open
                cell = pin = None
                with opener(path, "rt") as handle:
                    for line in handle:
                        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                        if match:
                            cell = match.group(1) if match.group(1) in wanted else None
                            if cell:
                                cells.setdefault(cell, {"inputs": [], "outputs": {}})
                            continue
                        if not cell:
                            continue
                        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                        if match:
                            pin = match.group(1)
                            continue
                        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                        if match and pin:
                            if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                                cells[cell]["inputs"].append(pin)
                            if match.group(1) == "output":
                                cells[cell]["outputs"].setdefault(pin, None)
                            continue
                        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                        if match and pin:
                            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    if not re.fullmatch(r"[\w\s()~&|^']*", expression):
        raise ValueError(function)
    return expression


def write_models(instances, path):
    """Writes a model of every master, returns the output pins of each"""
    masters = sorted({master for master, _, _ in instances})
    pins_used = {}
    for master, _, pins in instances:
        pins_used.setdefault(master, set()).update(pins)

    combinational = [m for m in masters
                     if m not in MACRO_OUTPUTS and not any(p.match(m) for p, _, _ in SEQUENTIAL)]
    cells = liberty_cells(combinational)

    outputs = {}
    lines = []
    for master in masters:
        if master in MACRO_OUTPUTS:
            outputs[master] = MACRO_OUTPUTS[master]
            continue
        sequential = [(model, pins) for p, model, pins in SEQUENTIAL if p.match(master)]
        if sequential:
            model, pins = sequential[0]
            lines.append(model.format(name=master))
            outputs[master] = pins
            continue
        if master not in cells:
            if pins_used[master]:
                stop(f"no Liberty model of {master}")
            lines.append(f"module {master} ();\nendmodule\n")
            outputs[master] = set()
            continue

        cell = cells[master]
        ports = [f"input wire {pin}" for pin in cell["inputs"]]
        ports += [f"output wire {pin}" for pin in cell["outputs"]]
        lines.append(f"module {master} ({', '.join(ports)});")
        for pin, function in cell["outputs"].items():
            if function is None:
                stop(f"{master} output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule\n")
        outputs[master] = set(cell["outputs"])

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return outputs


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_chains(instances, outputs):
    drivers = {}
    for master, name, pins in instances:
        for pin in outputs[master]:
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)

    chains = []
    for chain in range(SCAN_CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        lockups = 0
        inverted = False
        broken = None
        seen = set()

        while broken is None:
            if net.startswith("scan_in["):
                if net != f"scan_in[{chain}]":
                    broken = f"it starts at {net}"
                break
            if net in seen:
                broken = f"it loops at net {net}"
                break
            seen.add(net)
            if net not in drivers:
                broken = f"net {net} has no driver"
                break

            master, name, pins = drivers[net]
            if master.startswith("SDFH"):
                flops.append(name)
                inverted = not inverted
                pin = "SI"
            elif master.startswith("DLL"):
                lockups += 1
                pin = "D"
            elif master.startswith("BUF"):
                pin = "A"
            elif master.startswith("INV"):
                inverted = not inverted
                pin = "A"
            else:
                broken = f"it passes through {master} {name}"
                break
            if pin not in pins or not pins[pin]:
                broken = f"{pin} of {name} is unconnected"
                break
            net = pins[pin]

        chains.append({"flops": flops, "lockups": lockups, "inverted": inverted, "broken": broken})
    return chains


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH = """\
module scan_shift_tb;
  logic       clk = 0;
  logic       lite_clk = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [{cycles}];
  integer     trace;

  asw dut (
{connections}
  );

  always #{half} begin
    clk = ~clk;
    lite_clk = ~lite_clk;
  end

  initial begin
    $readmemh("{pattern}", pattern);
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      $fdisplay(trace, "%h", scan_out);
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def port_list(netlist_path):
    with open(netlist_path) as handle:
        header = handle.read(200000)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        for name in names.split(","):
            ports.append((direction, width, net_name(name)))
    return ports


def write_bench(netlist_path, bench_path, pattern_path, trace_path, cycles):
    connections = []
    for direction, width, name in port_list(netlist_path):
        if name in ("clk", "lite_clk", "scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    with open(bench_path, "w") as handle:
        handle.write(BENCH.format(connections=",\n".join(connections), half=HALF_PERIOD_NS,
                                  cycles=cycles, pattern=pattern_path, trace=trace_path))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed asw")
    parser.add_argument("database", nargs="?", default="build/asw/place/asw_place.odb")
    parser.add_argument("--work", default="build/scanshift")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    for path in [args.database] + [os.path.join(REPOSITORY, model) for model in MACRO_MODELS]:
        if not os.path.isfile(path):
            stop(f"{path} not found")
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Netlist from the database
    netlist = os.path.join(work, "asw_scan.v")
    export = os.path.join(work, "write_netlist.tcl")
    with open(export, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.database)}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-exit", export], os.path.join(work, "write_netlist.log"),
        args.timeout, "netlist export")
    if not os.path.isfile(netlist):
        stop("openroad wrote no netlist")

    # Structure
    instances = read_netlist(netlist)
    models = os.path.join(work, "cells.v")
    outputs = write_models(instances, models)
    chains = trace_chains(instances, outputs)

    scan_flops = {name for master, name, _ in instances if master.startswith("SDFH")}
    plain_flops = [name for master, name, _ in instances if master.startswith("DFF")]
    chained = [flop for chain in chains for flop in chain["flops"]]
    print(f"Scan flops: {len(scan_flops)}, on chains: {len(chained)}")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if len(set(chained)) != len(chained):
        fail("a scan flop sits on more than one chain")
    missing = scan_flops - set(chained)
    if missing and all(chain["broken"] is None for chain in chains):
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    # Shift simulation
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(SCAN_CHAINS) for _ in range(cycles)]
    pattern_path = os.path.join(work, "pattern.hex")
    trace_path = os.path.join(work, "trace.hex")
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in pattern))
    if os.path.exists(trace_path):
        os.remove(trace_path)

    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(netlist, bench, pattern_path, trace_path, cycles)
    sources = [bench, models, netlist] + [os.path.join(REPOSITORY, model) for model in MACRO_MODELS]
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
         "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", build, "-o", "scan_shift"] + sources,
        os.path.join(work, "compile.log"), args.timeout, "Verilator compile")
    run([os.path.join(build, "scan_shift")], os.path.join(work, "simulate.log"),
        args.timeout, "shift simulation")

    with open(trace_path) as handle:
        trace = [int(line, 16) for line in handle if line.strip()]
    if len(trace) != cycles:
        stop(f"simulation traced {len(trace)} of {cycles} cycles")

    # Results
    print()
    print(f"{'Chain':<7}{'Length':>8}{'Lockups':>9}{'Inverted':>10}{'Latency':>9}  Result")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        bits_in = [(value >> index) & 1 for value in pattern]
        bits_out = [(value >> index) & 1 for value in trace]

        def latency_matches(latency, inverted):
            return all(bits_out[cycle] == bits_in[cycle - latency + 1] ^ inverted
                       for cycle in range(latency - 1, cycles))

        measured = None
        for latency in range(1, cycles - EXTRA_CYCLES // 2):
            found = [inverted for inverted in (0, 1) if latency_matches(latency, inverted)]
            if found:
                measured = (latency, found[0])
                break

        problems = []
        if chain["broken"]:
            problems.append(f"chain {index} is broken because {chain['broken']}")
        elif not latency_matches(length, int(chain["inverted"])):
            seen = "no pattern" if measured is None else \
                f"the pattern after {measured[0]} cycles{' inverted' if measured[1] else ''}"
            expected = f"{length} cycles{' inverted' if chain['inverted'] else ''}"
            problems.append(f"chain {index} shifts out {seen}, expected {expected}")
        result = "FAIL" if problems else "PASS"
        print(f"{index:<7}{length:>8}{chain['lockups']:>9}{'yes' if chain['inverted'] else 'no':>10}"
              f"{measured[0] if measured else '-':>9}  {result}")
        for problem in problems:
            failures.append(problem)

    lengths = [len(chain["flops"]) for chain in chains]
    balance = max(lengths) / max(min(lengths), 1) - 1
    print(f"\nBalance: longest {max(lengths)}, shortest {min(lengths)}, {100 * balance:.2f}%")
    if balance > CHAIN_BALANCE:
        failures.append(f"chain lengths differ by {100 * balance:.2f}%, limit {100 * CHAIN_BALANCE:.0f}%")

    print()
    for message in failures:
        print(f"FAIL: {message}")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
