import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "tests", "reset_xcheck_tb.sv")
MEMORY_MODEL = os.path.join(ROOT, "tb", "fakeram_256x128.sv")
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# over-wide sensitivity of an always_comb: the values stay exact
HARMLESS = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]

SIGNAL = re.compile(r"xcheck signal (\S+) (core|fabric) (\d+) (\d+) (\d+) (\S+) ([\d.]+) (\S+)$")
IDLE = re.compile(r"xcheck idle (\d+) (\d+) ([\d.]+)$")
DONE = re.compile(r"xcheck done (\d+) (\d+)$")
# idle values at the end, so that a bench that never leaves reset cannot pass
LAST = {"gs_ready": "1", "ahb_hreadyout": "1"}
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)$")


def fail(message):
    print("reset_xcheck: FAIL " + message)
    sys.exit(1)


def cell_models(out_dir, names):
    # the kit's files as a whole do not parse in icarus: take each cell, drop its timing, and give the
    # other flavours the RVT function
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(flow_home, CELL_MODELS)
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not paths:
        fail("no kit cell models in %s" % folder)
    modules = {}
    primitives = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^primitive (\w+) \(.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+) \(.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for name in sorted(names):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)
        if base not in modules:
            fail("no kit model for cell %s" % name)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", modules[base], flags=re.S)
        text = text.replace("module %s " % base, "module %s " % name, 1)
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", text)))
        assigns = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
        text = text.replace("endmodule", assigns + "endmodule")
        lines.append("`celldefine\n%s\n`endcelldefine" % text)
    model = os.path.join(out_dir, "cells.v")
    with open(model, "w") as file:
        file.write("\n\n".join(lines) + "\n")
    return model


def rtl_files(rtl_root, design_file):
    design = os.path.join(rtl_root, design_file)
    if not os.path.exists(design):
        fail("%s not found" % design)
    files = [os.path.join(rtl_root, name) for name in json.load(open(design))["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        fail("RTL files not found: " + " ".join(missing))
    return files


def compile_bench(sources, image):
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", image] + sources
    if not shutil.which("iverilog"):
        fail("iverilog not on PATH")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("iverilog did not finish within 600 s")
    harmless = 0
    others = []
    for line in (result.stdout + result.stderr).splitlines():
        if any(pattern.search(line) for pattern in HARMLESS):
            harmless += 1
        elif line.strip():
            others.append(line)
    if result.returncode != 0 or others or not os.path.exists(image):
        for line in others:
            print("  " + line.replace(ROOT + os.sep, ""))
        what = "did not compile the bench" if result.returncode else "compiled with unexpected messages"
        fail("iverilog %s (exit %d, %d messages)" % (what, result.returncode, len(others)))
    return harmless


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of ltm_top in icarus")
    parser.add_argument("--rtl-root", default=ROOT, help="folder with design.json and its RTL (default: here)")
    parser.add_argument("--netlist", help="synthesized ltm_top in place of its RTL, with the partition's RTL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (BENCH, MEMORY_MODEL):
        if not os.path.exists(path):
            fail("%s not found" % path)
    image = os.path.join(args.out, "reset_xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    rtl_root = os.path.abspath(args.rtl_root)
    cells = {CLOCK_GATE}
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail("%s not found" % args.netlist)
        built = os.path.getmtime(args.netlist)
        newer = [os.path.relpath(path) for path in rtl_files(rtl_root, "design.json") if os.path.getmtime(path) > built]
        if newer:
            fail("%s is older than %s: synthesize the top again" % (args.netlist, ", ".join(newer)))
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(args.netlist).read(), re.M))
        design = rtl_files(rtl_root, os.path.join("designs", "ltm_pipe.json")) + [os.path.abspath(args.netlist)]
        print("ltm_top netlist %s, ltm_pipe RTL from %s" % (args.netlist, os.path.relpath(rtl_root)))
    else:
        design = rtl_files(rtl_root, "design.json")
        print("ltm_top RTL from %s" % os.path.relpath(os.path.join(rtl_root, "design.json")))
    sources = [BENCH] + design + [MEMORY_MODEL, cell_models(args.out, cells)]
    harmless = compile_bench(sources, image)

    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("simulation did not end within %d s" % args.timeout)
    with open(os.path.join(args.out, "sim.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("vvp exited with %d, see %s" % (result.returncode, os.path.join(args.out, "sim.log")))

    rows = []
    idle = None
    done = None
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        line = line.strip()
        if not line or FINISH.match(line):
            continue
        match = SIGNAL.match(line)
        if match:
            rows.append(match.groups())
            continue
        match = IDLE.match(line)
        if match:
            idle = match.groups()
            continue
        match = DONE.match(line)
        if match:
            done = match.groups()
            continue
        fail("unparsed simulation line: " + line)
    if done is None or idle is None or len(rows) != 12:
        fail("simulation log incomplete (%d of 12 signals, idle %s, done %s)"
             % (len(rows), idle is not None, done is not None))

    misses = []
    columns = "%-14s %-7s %7s %10s %8s %5s  %s"
    print(columns % ("output", "clock", "samples", "x in reset", "x after", "last", "verdict"))
    for name, domain, samples, in_reset, after, value, time, last in rows:
        bad = int(in_reset) + int(after)
        expected = LAST.get(name, "0")
        verdict = []
        if int(samples) == 0:
            verdict.append("never sampled")
        if bad:
            verdict.append("first %s at %s ns" % (value, time))
        if last != expected:
            verdict.append("ends at %s, not %s" % (last, expected))
        misses += ["%s: %s" % (name, item) for item in verdict]
        text = "FAIL " + "; ".join(verdict) if verdict else "ok"
        print(columns % (name, domain, samples, in_reset, after, last[:5], text))
    idle_samples, idle_nonzero, idle_time = idle
    idle_verdict = "ok" if int(idle_nonzero) == 0 else "FAIL %s not zero, first at %s ns" % (idle_nonzero, idle_time)
    print(columns % ("pix_out idle", "core", idle_samples, "-", "-", "-", idle_verdict))
    if int(idle_nonzero):
        misses.append("pixel outputs not zero while not valid in %s pipe samples" % idle_nonzero)
    print("core cycles %s, fabric cycles %s, %d over-wide sensitivity notes from iverilog"
          % (done[0], done[1], harmless))

    for miss in misses:
        print("reset_xcheck: FAIL " + miss)
    if misses:
        sys.exit(1)
    print("reset_xcheck: clean")


main()
