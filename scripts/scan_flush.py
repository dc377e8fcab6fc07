"""Shift a random pattern through every scan chain of a final netlist in Icarus Verilog."""

import argparse
import csv
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
MEMORY = os.path.join(ROOT, "tb", "fakeram_256x128.sv")
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PATTERN_BITS = 200
HALF_PERIOD = 5

# Flop outputs change 10 ps after the edge. With zero-delay cells, a flop behind more clock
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


class Failure(Exception):
    pass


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
    with tempfile.TemporaryDirectory(dir=work) as scratch:
        libs = []
        for group in GROUPS:
            for flavour in FLAVOURS.values():
                names = [name for name in os.listdir(LIBRARY)
                         if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm") and name.endswith(".lib.gz")]
                if len(names) != 1:
                    raise Failure(f"expected one {group} {flavour} TT library in {LIBRARY}, found {names}")
                plain = os.path.join(scratch, names[0][:-3])
                with gzip.open(os.path.join(LIBRARY, names[0]), "rb") as source, open(plain, "wb") as target:
                    shutil.copyfileobj(source, target)
                libs.append(plain)
        script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
        script += f"write_verilog -noattr {scratch}/cells.v\n"
        subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
        os.replace(os.path.join(scratch, "cells.v"), models)
    return models


# structural netlists as OpenROAD and Yosys write them
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w])", re.S)


def tokens(text):
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.wires = {}
        self.instances = []
        self.assigns = []


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def bits_of(width_range):
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_expression(items, position, module):
    """One connection as a list of bit names, most significant first; constants stay as written."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = parse_expression(items, position, module)
            bits += more
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", item):
        width = int(item.split("'")[0])
        value = item.split("'")[1][1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[item.split("'")[1][0].lower()]
        number = int(value, base) if not re.search(r"[xXzZ]", value) else None
        return [f"1'b{(number >> bit) & 1}" if number is not None else "1'bx"
                for bit in reversed(range(width))], position + 1
    name = item
    position += 1
    if position < len(items) and items[position] == "[":
        first = int(items[position + 1])
        if items[position + 2] == ":":
            last = int(items[position + 3])
            return [bit_name(name, bit) for bit in bits_of((first, last))], position + 5
        return [bit_name(name, first)], position + 3
    declared = module.ports.get(bit_name(name)) or module.wires.get(bit_name(name))
    if declared and declared[1] is not None:
        return [bit_name(name, bit) for bit in bits_of(declared[1])], position
    return [bit_name(name)], position


def parse_netlist(path, keep=None):
    """Modules of a file: ports, wires, assigns and instances. Only modules in keep are read in full."""
    with open(path) as file:
        items = tokens(file.read())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(bit_name(items[position + 1]))
        modules[module.name] = module
        full = keep is None or module.name in keep
        position += 2
        statement = []
        header = True
        while items[position] != "endmodule":
            item = items[position]
            position += 1
            if item != ";":
                statement.append(item)
                continue
            if header:
                header = False
                if any(word in statement for word in ("input", "output", "inout")):
                    read_ansi_header(statement, module)
            else:
                read_statement(statement, module, full)
            statement = []
        position += 1
    return modules


def read_ansi_header(statement, module):
    direction, width = None, None
    position = 0
    while position < len(statement):
        item = statement[position]
        if item in ("input", "output", "inout"):
            direction, width = item, None
        elif item == "[" and direction:
            width = (int(statement[position + 1]), int(statement[position + 3]))
            position += 4
        elif direction and (item.startswith("\\") or re.match(r"[A-Za-z_]", item)) \
                and item not in ("logic", "wire", "reg", "signed"):
            module.ports[bit_name(item)] = (direction, width)
            module.order.append(bit_name(item))
        position += 1


def read_statement(statement, module, full):
    if not statement:
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = None
        names = statement[1:]
        if names and names[0] in ("wire", "logic", "reg"):
            names = names[1:]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if keyword == "wire":
                module.wires[bit_name(name)] = ("wire", width)
            else:
                module.ports[bit_name(name)] = (keyword, width)
                if bit_name(name) not in module.order:
                    module.order.append(bit_name(name))
        return
    if not full or keyword in ("timescale", "`", "parameter", "localparam", "always", "always_ff", "initial", "logic", "reg"):
        return
    if keyword == "assign":
        equals = statement.index("=")
        target, _ = parse_expression(statement, 1, module)
        source, _ = parse_expression(statement, equals + 1, module)
        module.assigns += list(zip(target, source))
        return
    if len(statement) < 3 or statement[2] != "(":
        raise Failure(f"cannot read statement in {module.name}: {' '.join(statement[:8])}")
    cell, name = statement[0], bit_name(statement[1])
    pins = {}
    position = 3
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise Failure(f"cannot read the connections of {name} ({cell}) in {module.name}")
        pin = bit_name(statement[position + 1])
        if statement[position + 3] == ")":
            pins[pin] = []
            position += 4
            continue
        bits, position = parse_expression(statement, position + 3, module)
        if statement[position] != ")":
            raise Failure(f"cannot read pin {pin} of {name} ({cell}) in {module.name}")
        pins[pin] = bits
        position += 1
    module.instances.append((cell, name, pins))


def pin_bits(master, pin, bits):
    """A pin's connection as (pin bit, net bit) pairs, with the master's declared width."""
    declared = master.ports.get(pin)
    if declared is None:
        raise Failure(f"{master.name} has no pin {pin}")
    if not bits:
        return []
    if declared and declared[1] is not None:
        indices = bits_of(declared[1])
        if len(indices) != len(bits):
            raise Failure(f"pin {pin} of {master.name} is {len(indices)} bits wide, connected to {len(bits)}")
        return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]
    if len(bits) != 1:
        raise Failure(f"pin {pin} of {master.name} connected to {len(bits)} bits")
    return [(pin, bits[0])]


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, masters):
        self.module = module
        self.driver = {}
        self.loads = {}
        for name, (direction, width) in module.ports.items():
            for bit in ([bit_name(name, index) for index in bits_of(width)] if width else [name]):
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for target, source in module.assigns:
            self.driver[target] = ("assign", target, source)
            self.loads.setdefault(source, []).append(("assign", target, source))
        for cell, name, pins in module.instances:
            master = masters.get(cell)
            if master is None:
                raise Failure(f"no model for cell {cell} ({name})")
            for pin, bits in pins.items():
                for pin_bit, net in pin_bits(master, pin, bits):
                    if master.ports[pin][0] == "output":
                        if net in self.driver:
                            raise Failure(f"net {net} of {module.name} has two drivers")
                        self.driver[net] = (cell, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        self.pins = {(name, pin_bit): net for cell, name, pins in module.instances
                     for pin, bits in pins.items() for pin_bit, net in pin_bits(masters[cell], pin, bits)}


def passes(cell):
    """Inversion of a buffer or inverter, None for any other cell."""
    if re.match(r"(BUF|HB\d)", cell):
        return 0
    if re.match(r"INV", cell):
        return 1
    return None


def trace_back(connect, net):
    """The module input behind a net through buffers and inverters, and the inversion on the way."""
    inverted = 0
    for _ in range(1000):
        driver = connect.driver.get(net)
        if driver is None:
            return None, f"{net} has no driver"
        cell, name, pin = driver
        if cell == "port":
            return name, inverted
        if cell == "assign":
            net = pin
            continue
        flip = passes(cell)
        if flip is None or pin != "Y":
            return None, f"{net} is driven by {name} ({cell})"
        inverted ^= flip
        net = connect.pins[(name, "A")]
    return None, f"{net} is behind a loop of buffers"


def trace_forward(connect, net):
    """Every module output a net reaches through buffers and inverters, each with its inversion."""
    found = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        for cell, name, pin in connect.loads.get(net, []):
            if cell == "port":
                found.append((name, inverted))
            elif cell == "assign":
                stack.append((name, inverted))
            elif passes(cell) is not None and pin == "A":
                stack.append((connect.pins[(name, "Y")], inverted ^ passes(cell)))
        if len(found) > 16 or len(stack) > 10000:
            break
    return found


def read_chains(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise Failure(f"no chains in {path}")
    try:
        return [{"name": row["chain"], "scan_in": row["scan_in"], "scan_out": row["scan_out"],
                 "length": int(row["length"]), "inverted": int(row["inverted"])} for row in rows]
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error!r}")


def port_bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def scan_flops(module):
    return sum(1 for cell, _, _ in module.instances if cell.startswith("SDFH"))


def physical_stubs(modules, masters):
    """Empty modules for cells without a model whose every instance is unconnected (taps, fillers)."""
    unconnected, connected = set(), set()
    for module in modules:
        for cell, _, pins in module.instances:
            if cell not in masters:
                (connected if any(pins.values()) else unconnected).add(cell)
    if connected:
        raise Failure(f"no model for cells {', '.join(sorted(connected))}")
    for cell in unconnected:
        masters[cell] = Module(cell)
    return "".join(f"module {cell};\nendmodule\n" for cell in sorted(unconnected))


def block_chains(top, blocks, masters):
    """Each block instance's chains as seen at the top's ports, traced through buffers and inverters."""
    connect = Connectivity(top, masters)
    chains, failures = [], []
    for cell, name, pins in top.instances:
        if cell not in blocks:
            continue
        for chain in blocks[cell]:
            label = f"{name}.{chain['name']}"
            scan_in, inverted_in = trace_back(connect, connect.pins.get((name, chain["scan_in"]), "?"))
            if scan_in is None:
                failures.append(f"chain {label}: {chain['scan_in']} of {name} is not fed from a top input ({inverted_in})")
                continue
            outputs = trace_forward(connect, connect.pins.get((name, chain["scan_out"]), "?"))
            if len(outputs) != 1:
                failures.append(f"chain {label}: {chain['scan_out']} of {name} reaches {len(outputs)} top outputs "
                                f"({', '.join(port for port, _ in outputs) or 'none'})")
                continue
            scan_out, inverted_out = outputs[0]
            chains.append(dict(chain, name=label, scan_in=scan_in, scan_out=scan_out,
                               inverted=chain["inverted"] ^ inverted_in ^ inverted_out))
    return chains, failures


def check_structure(top, chains, flops):
    failures = []
    used = {}
    for chain in chains:
        for side in ("scan_in", "scan_out"):
            name, index = port_bit(chain[side])
            declared = top.ports.get(name)
            if not declared or (index is not None and (not declared[1] or index not in bits_of(declared[1]))):
                failures.append(f"chain {chain['name']}: port {chain[side]} is missing from {top.name}")
            if chain[side] in used:
                failures.append(f"chain {chain['name']}: port {chain[side]} also serves chain {used[chain[side]]}")
            used[chain[side]] = chain["name"]
        if port_bit(chain["scan_in"])[1] != port_bit(chain["scan_out"])[1]:
            failures.append(f"chain {chain['name']}: {chain['scan_in']} and {chain['scan_out']} are no port pair")

    # a scan port that no chain uses is a chain missing from the table
    for name in ("scan_in", "scan_out"):
        declared = top.ports.get(name)
        if not declared:
            failures.append(f"{top.name} has no port {name}")
            continue
        for index in bits_of(declared[1]) if declared[1] else [None]:
            if bit_name(name, index) not in used:
                failures.append(f"port {bit_name(name, index)} of {top.name} is in no chain")

    for module, expected in flops:
        if module[1] != expected:
            failures.append(f"the chains through {module[0]} hold {expected} flops, the netlist has {module[1]} scan flops")
    return failures


def bench(top, chains, patterns, cycles):
    clock_ports = [name for name in top.ports if name.endswith("clk") and top.ports[name][0] == "input"]
    connections = []
    for name in top.order:
        direction, width = top.ports[name]
        size = abs(width[0] - width[1]) + 1 if width else 1
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
        elif name in clock_ports:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({size}'d0)")
    width_in = top.ports["scan_in"][1] or (0, 0)
    width_out = top.ports["scan_out"][1] or (0, 0)
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;",
             "  reg clock = 1'b0;",
             f"  reg [{width_in[0]}:{width_in[1]}] scan_in = 0;",
             f"  wire [{width_out[0]}:{width_out[1]}] scan_out;",
             "  integer cycle;"]
    for number, chain in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[number]))
        lines += [f"  reg [{cycles - 1}:0] pattern_{number} = {cycles}'b{bits};",
                  f"  integer checked_{number} = 0, wrong_{number} = 0, unknown_{number} = 0, first_{number} = -1;"]
    lines.append(f"  {top.name} dut (" + ", ".join(connections) + ");")
    lines += ["  initial begin",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    lines += [f"      {chain['scan_in']} = pattern_{number}[cycle];" for number, chain in enumerate(chains)]
    lines += [f"      #{HALF_PERIOD} clock = 1'b1;",
              "      #1;"]

    # after edge t + length - 1 the chain's last flop holds the bit shifted in before edge t
    for number, chain in enumerate(chains):
        length, inverted, out = chain["length"], chain["inverted"], chain["scan_out"]
        lines += [f"      if (cycle >= {length - 1}) begin",
                  f"        checked_{number} = checked_{number} + 1;",
                  f"        if ({out} !== 1'b0 && {out} !== 1'b1) unknown_{number} = unknown_{number} + 1;",
                  f"        else if ({out} !== (pattern_{number}[cycle - {length - 1}] ^ 1'b{inverted})) begin",
                  f"          wrong_{number} = wrong_{number} + 1;",
                  f"          if (first_{number} < 0) first_{number} = cycle;",
                  "        end",
                  "      end"]
    lines += [f"      #{HALF_PERIOD - 1} clock = 1'b0;",
              "    end"]
    for number in range(len(chains)):
        lines.append(f'    $display("chain {number} checked %0d wrong %0d unknown %0d first %0d", '
                     f"checked_{number}, wrong_{number}, unknown_{number}, first_{number});")
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def simulate(args, top, netlists, stubs, chains):
    rng = random.Random(args.seed)
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in chains]
    sequential = os.path.join(args.work, "sequential.v")
    testbench = os.path.join(args.work, "scan_flush_tb.v")
    with open(testbench, "w") as file:
        file.write(bench(top, chains, patterns, cycles))
    binary = os.path.join(args.work, "scan_flush.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    stub_file = os.path.join(args.work, "stubs.v")
    with open(stub_file, "w") as file:
        file.write(stubs)
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", testbench, *netlists, stub_file,
               combinational_models(args.work), sequential, MEMORY]
    if subprocess.run(command).returncode:
        raise Failure("iverilog failed")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    if result.returncode:
        raise Failure(f"vvp failed: {result.stderr.strip()[-400:]}")
    with open(os.path.join(args.work, "vvp.log"), "w") as file:
        file.write(result.stdout)

    found = {int(number): tuple(map(int, rest)) for number, *rest in
             re.findall(r"^chain (\d+) checked (\d+) wrong (\d+) unknown (\d+) first (-?\d+)$", result.stdout, re.M)}
    failures = []
    print(f"{'chain':>10} {'ports':>28} {'length':>7} {'inverts':>8} {'checked':>8} {'wrong':>6} {'unknown':>8}")
    for number, chain in enumerate(chains):
        if number not in found:
            failures.append(f"chain {chain['name']} gave no result")
            continue
        checked, wrong, unknown, first = found[number]
        print(f"{chain['name']:>10} {chain['scan_in'] + ' -> ' + chain['scan_out']:>28} {chain['length']:>7} "
              f"{'yes' if chain['inverted'] else 'no':>8} {checked:>8} {wrong:>6} {unknown:>8}")
        if wrong or unknown or checked < PATTERN_BITS:
            failures.append(f"chain {chain['name']}: {wrong} wrong and {unknown} unknown bits of {checked}"
                            + (f", the first at cycle {first}" if first >= 0 else ""))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="ltm_pipe")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="a partition's netlist and chains, its chains traced to the top's ports")
    parser.add_argument("--work", default="build/ltm_pipe/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains] + [path for block in args.block for path in block]:
            if not os.path.isfile(path) or not os.path.getsize(path):
                raise Failure(f"{path} is missing or empty")
        os.makedirs(args.work, exist_ok=True)

        sequential = os.path.join(args.work, "sequential.v")
        with open(sequential, "w") as file:
            file.write(sequential_models())
        masters = {}
        for models in (combinational_models(args.work), sequential, MEMORY):
            masters.update(parse_netlist(models, keep=set()))

        blocks, flops = {}, []
        for netlist, table in args.block:
            modules = parse_netlist(netlist)
            if len(modules) != 1:
                raise Failure(f"{netlist} holds {len(modules)} modules, expected one")
            (name, module), = modules.items()
            masters[name] = module
            blocks[name] = read_chains(table)
            flops.append(((name, scan_flops(module)), sum(chain["length"] for chain in blocks[name])))

        top = parse_netlist(args.netlist).get(args.top)
        if top is None:
            raise Failure(f"no module {args.top} in {args.netlist}")
        chains = read_chains(args.chains)
        flops.append(((top.name, scan_flops(top)), sum(chain["length"] for chain in chains)))
        stubs = physical_stubs([top] + [masters[block] for block in blocks], masters)
        traced, failures = block_chains(top, blocks, masters)
        for block in blocks:
            if not any(cell == block for cell, _, _ in top.instances):
                failures.append(f"{top.name} has no instance of {block}")
        for chain in traced:
            print(f"chain {chain['name']} at the top: {chain['scan_in']} -> {chain['scan_out']}, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}")
        chains += traced
        failures += check_structure(top, chains, flops)
        if not failures:
            netlists = [args.netlist] + [netlist for netlist, _ in args.block]
            failures = simulate(args, top, netlists, stubs, chains)
    except (Failure, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        print("scan flush: could not run")
        sys.exit(1)

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"scan flush: {len(failures)} failures")
        sys.exit(1)
    total = sum(chain["length"] for chain in chains)
    print(f"scan flush: {len(chains)} chains, {total} flops, all patterns out as expected")


if __name__ == "__main__":
    main()
