"""Shift a pattern through every scan chain of the ltm_pipe netlist, in Icarus Verilog.

The chains file comes from the stitch stage: each chain's ports, length and inversion. The
netlist is simulated in shift mode (scan_en = 1, test_mode = 1) with combinational cells from
the kit's Liberty (through Yosys) and the flops, gates and memory from models here and in tb/.
Each scan_out must give its chain's pattern, inverted where the chain inverts, once the chain
is full. A broken, short, long or missing chain fails, as does a scan flop in no chain.
"""

import argparse
import csv
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PATTERN_BITS = 200
HALF_PERIOD = 5

# Flop outputs change 10 ps after the edge: with zero-delay cells, a flop behind more clock
# buffers would otherwise take its neighbour's new value in the same edge.
SEQUENTIAL = """
`timescale 1ns/1ps
module SDFH_model (output QN, input D, SE, SI, CLK);
  reg state;
  always @(posedge CLK) state <= SE ? !SI : !D;
  assign #0.01 QN = state;
endmodule
module DFFASRHQN_model (output QN, input D, RESETN, SETN, CLK);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN && !SETN) state <= 1'b0;
    else if (!RESETN) state <= 1'b1;
    else if (!SETN) state <= 1'b0;
    else state <= !D;
  assign #0.01 QN = state;
endmodule
module ICG_model (output GCLK, input CLK, ENA, SE);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def sequential_models():
    text = [SEQUENTIAL]
    for vt in FLAVOURS:
        for drive in ("x1", "x2", "x3", "x4"):
            text.append(f"module SDFH{drive}_ASAP7_75t_{vt} (output QN, input D, SE, SI, CLK);\n"
                        f"  SDFH_model m (QN, D, SE, SI, CLK);\nendmodule\n")
        text.append(f"module DFFASRHQNx1_ASAP7_75t_{vt} (output QN, input D, RESETN, SETN, CLK);\n"
                    f"  DFFASRHQN_model m (QN, D, RESETN, SETN, CLK);\nendmodule\n")
        for drive in ("x1", "x2", "x3"):
            text.append(f"module ICG{drive}_ASAP7_75t_{vt} (output GCLK, input CLK, ENA, SE);\n"
                        f"  ICG_model m (GCLK, CLK, ENA, SE);\nendmodule\n")
    return "".join(text)


def combinational_models(work):
    """The kit's combinational cells from their Liberty functions, through Yosys."""
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    libs = []
    for group in GROUPS:
        for flavour in FLAVOURS.values():
            names = [name for name in os.listdir(LIBRARY)
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm") and name.endswith(".lib.gz")]
            if len(names) != 1:
                raise SystemExit(f"scan_flush: expected one {group} {flavour} TT library, found {names}")
            plain = os.path.join(work, names[0][:-3])
            with gzip.open(os.path.join(LIBRARY, names[0]), "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
            libs.append(plain)
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
    script += f"write_verilog -noattr {models}\n"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return models


def read_chains(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    return [{"chain": int(row["chain"]), "scan_in": row["scan_in"], "scan_out": row["scan_out"],
             "length": int(row["length"]), "inverted": int(row["inverted"])} for row in rows]


def read_ports(netlist):
    """The top module's ports as {name: (direction, width)}, and its count of scan flops."""
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+ltm_pipe\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"scan_flush: no module ltm_pipe in {netlist}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name.strip()] = (direction, width)
    flops = len(re.findall(r"^\s*SDFH\w+\s", body, re.M))
    return ports, flops


def bench(ports, chains, patterns, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        value = {"core_clk": "core_clk", "scan_in": "scan_in", "scan_en": "1'b1", "test_mode": "1'b1"}
        connections.append(f".{name}({value.get(name, f'{width}' + chr(39) + 'd0')})")
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;",
             "  reg core_clk = 1'b0;",
             f"  reg [{len(chains) - 1}:0] scan_in = 0;",
             f"  wire [{len(chains) - 1}:0] scan_out;",
             "  integer cycle;"]
    for chain in chains:
        index = chain["chain"]
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines += [f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits};",
                  f"  integer checked_{index} = 0, wrong_{index} = 0, unknown_{index} = 0, first_{index} = -1;"]
    lines.append("  ltm_pipe dut (" + ", ".join(connections) + ");")
    lines += ["  initial begin",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      scan_in = {" + ", ".join(f"pattern_{chain['chain']}[cycle]" for chain in reversed(chains)) + "};",
              f"      #{HALF_PERIOD} core_clk = 1'b1;",
              "      #1;"]
    # after edge t + length - 1 the chain's last flop holds the bit shifted in before edge t
    for chain in chains:
        index, length, inverted = chain["chain"], chain["length"], chain["inverted"]
        lines += [f"      if (cycle >= {length - 1}) begin",
                  f"        checked_{index} = checked_{index} + 1;",
                  f"        if (scan_out[{index}] !== 1'b0 && scan_out[{index}] !== 1'b1) unknown_{index} = unknown_{index} + 1;",
                  f"        else if (scan_out[{index}] !== (pattern_{index}[cycle - {length - 1}] ^ 1'b{inverted})) begin",
                  f"          wrong_{index} = wrong_{index} + 1;",
                  f"          if (first_{index} < 0) first_{index} = cycle;",
                  "        end",
                  "      end"]
    lines += [f"      #{HALF_PERIOD - 1} core_clk = 1'b0;",
              "    end"]
    for chain in chains:
        index = chain["chain"]
        lines.append(f'    $display("chain {index} checked %0d wrong %0d unknown %0d first %0d", '
                     f"checked_{index}, wrong_{index}, unknown_{index}, first_{index});")
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/ltm_pipe/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    ports, flops = read_ports(args.netlist)
    failures = []
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            name = port.split("[")[0]
            if name not in ports:
                failures.append(f"port {port} is missing from the netlist")
    if sum(chain["length"] for chain in chains) != flops:
        failures.append(f"the chains hold {sum(chain['length'] for chain in chains)} flops, the netlist has {flops} scan flops")

    # each chain its own random pattern, so that crossed chains show too
    rng = random.Random(args.seed)
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS
    patterns = {chain["chain"]: [rng.randint(0, 1) for _ in range(cycles)] for chain in chains}

    sequential = os.path.join(args.work, "sequential.v")
    with open(sequential, "w") as file:
        file.write(sequential_models())
    testbench = os.path.join(args.work, "scan_flush_tb.v")
    with open(testbench, "w") as file:
        file.write(bench(ports, chains, patterns, cycles))
    binary = os.path.join(args.work, "scan_flush.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", testbench, args.netlist,
                    combinational_models(args.work), sequential, os.path.join(ROOT, "tb", "fakeram_256x128.sv")],
                   check=True)
    result = subprocess.run(["vvp", "-n", binary], check=True, capture_output=True, text=True)

    found = {int(index): tuple(map(int, rest)) for index, *rest in
             re.findall(r"chain (\d+) checked (\d+) wrong (\d+) unknown (\d+) first (-?\d+)", result.stdout)}
    print(f"{'chain':>5} {'ports':>24} {'length':>7} {'inverts':>8} {'checked':>8} {'wrong':>6} {'unknown':>8}")
    for chain in chains:
        index = chain["chain"]
        if index not in found:
            failures.append(f"chain {index} gave no result")
            continue
        checked, wrong, unknown, first = found[index]
        print(f"{index:>5} {chain['scan_in'] + ' -> ' + chain['scan_out']:>24} {chain['length']:>7} "
              f"{'yes' if chain['inverted'] else 'no':>8} {checked:>8} {wrong:>6} {unknown:>8}")
        if wrong or unknown or checked < PATTERN_BITS:
            failures.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits of {checked}"
                            + (f", the first at cycle {first}" if first >= 0 else ""))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"scan flush: {len(failures)} failures")
        sys.exit(1)
    print(f"scan flush: {len(chains)} chains, {flops} flops, all patterns out as expected")


if __name__ == "__main__":
    main()
