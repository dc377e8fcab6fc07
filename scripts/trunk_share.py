import argparse
import collections
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MARK = "@@ "

# openroad's own messages go to a log; the session marks the lines of the result
try:
    import odb
    import openroad
except ImportError:
    design_name = next((word for word in sys.argv[1:] if word.endswith(".odb")), "design")
    log_path = os.path.join(ROOT, "build", "checks", "trunk_share",
                            os.path.relpath(os.path.abspath(design_name), ROOT).replace(os.sep, "_") + ".log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    except OSError:
        print("trunk_share: FAIL openroad not on PATH")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        print("trunk_share: FAIL openroad did not finish within an hour, see %s" % log_path)
        sys.exit(1)
    verdict = None
    for line in open(log_path, errors="replace"):
        if line.startswith(MARK):
            print(line[len(MARK):], end="")
            if line.startswith(MARK + "trunk_share: "):
                verdict = "FAIL" not in line
    if verdict is None:
        print("trunk_share: FAIL no verdict (openroad exit %d), see %s" % (status, log_path))
    elif verdict != (status == 0):
        print("trunk_share: FAIL openroad exited with %d, see %s" % (status, log_path))
    sys.exit(0 if verdict and status == 0 else 1)


def say(line=""):
    print(MARK + line, flush=True)


# ASAP7's only integrated clock gate; its liberty marks it neither buffer nor register
GATE = re.compile(r"^ICG")
GATE_CLOCK_PIN = "CLK"


def fail(message):
    say("trunk_share: FAIL " + message)
    sys.exit(1)


def tcl(design, command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        fail("openroad: %s: %s" % (command.split("\n")[0][:80], str(error).strip()))


def load(design, args):
    libs = []
    for pattern in args.lib:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            fail("no Liberty file matches %s" % pattern)
        libs += found
    for path in [args.design] + args.sdc + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            fail("%s not found" % path)
    for path in libs:
        tcl(design, "read_liberty {%s}" % path)
    tcl(design, "read_db {%s}" % args.design)
    block = openroad.get_db_block()
    if block is None:
        fail("%s holds no design" % args.design)
    return block


def clock_sources(design, block):
    sources = {}
    listing = tcl(design, "join [lmap c [all_clocks] {list [get_name $c] [lmap s [get_property $c sources] "
                          "{get_full_name $s}]}] \\n")
    for line in listing.splitlines():
        match = re.match(r"(\S+) \{?([^}]*)\}?$", line.strip())
        if not match:
            fail("unparsed clock line: %s" % line)
        nets = []
        for source in match.group(2).split():
            bterm = block.findBTerm(source)
            iterm = None if bterm else block.findITerm(source)
            term = bterm or iterm
            if term is None or term.getNet() is None:
                fail("clock %s: source %s has no net" % (match.group(1), source))
            nets.append(term.getNet())
        if nets:
            sources[match.group(1)] = nets
    if not sources:
        fail("the SDC defines no clock with a source")
    return sources


# A clock net is any net reached from a clock's source through buffers, inverters and the clock
# pins of clock gates. Its loads are sorted into those that pass the clock on (buffers, inverters,
# clock gates), hardened partitions named by --partition, and clock sinks (register and latch
# clock pins, memory clock pins, any other cell pin, output ports). A trunk net is a clock net
# with no clock sink among its loads: the root net and every net between the root and the leaf
# buffers, including nets that feed clock gates and, at the top, the partitions' clock pins. A
# leaf net has at least one clock sink.
def clock_tree(design, block, root, partitions):
    nets = {}
    queue = [root]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        kinds = collections.Counter()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                kinds["partition" if master.getName() in partitions else "memory"] += 1
                continue
            passes = GATE.match(master.getName()) and iterm.getMTerm().getName() == GATE_CLOCK_PIN
            passes = passes or design.isBuffer(master) or design.isInverter(master)
            if passes:
                kinds["gate" if GATE.match(master.getName()) else "buffer"] += 1
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
            elif design.isSequential(master) or GATE.match(master.getName()):
                kinds["register"] += 1
            else:
                kinds["logic"] += 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                kinds["port"] += 1
        sinks = kinds["register"] + kinds["memory"] + kinds["logic"] + kinds["port"]
        nets[net.getName()] = (net, "leaf" if sinks else "trunk")
    return nets


def wire_lengths(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer is not None:
                lengths[layer.getName()] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
    return lengths


def guide_lengths(net):
    # a guide covers whole gcells, so its run is the long side less the short one (one gcell)
    lengths = collections.Counter()
    for guide in net.getGuides():
        box = guide.getBox()
        lengths[guide.getLayer().getName()] += abs(box.dx() - box.dy())
    return lengths


def sections(text, what):
    found = {}
    for part in re.split(r"^Clock ", text, flags=re.M)[1:]:
        name = part.split()[0]
        found[name] = part
    if not found and text.strip():
        fail("%s report has no clock section: %s" % (what, " ".join(text.split())[:120]))
    return found


def main():
    parser = argparse.ArgumentParser(description="share of the clock trunk's wire on the trunk layers")
    parser.add_argument("design", help=".odb after clock-tree synthesis")
    parser.add_argument("--layers", nargs="+", required=True, help="trunk layers, e.g. M5 M6")
    parser.add_argument("--min", type=float, default=95.0, help="least share on the trunk layers in percent")
    parser.add_argument("--sdc", action="append", required=True, help="the design's SDC")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files or patterns, one corner")
    parser.add_argument("--partition", action="append", default=[],
                        help="hardened block whose clock pin ends the trunk")
    parser.add_argument("--rc", default="$FLOW_HOME/platforms/asap7/setRC.tcl", help="wire RC for the estimate")
    parser.add_argument("--spef", help="parasitics for skew and latency, in place of the placement estimate")
    parser.add_argument("--route", action="store_true",
                        help="global-route here when the database has neither wires nor guides")
    parser.add_argument("--signal-layers", help="for --route, e.g. M2-M6")
    parser.add_argument("--adjustment", type=float, help="for --route, capacity kept free on the signal layers")
    parser.add_argument("--iterations", type=int, default=50, help="for --route, congestion iterations")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    tech_handle = openroad.Tech()
    design = openroad.Design(tech_handle)
    tcl(design, "set_thread_count %d" % args.threads)
    block = load(design, args)
    tech = block.getTech()
    for name in args.layers:
        if tech.findLayer(name) is None:
            fail("no layer %s in the technology" % name)
    dbu = block.getDbUnitsPerMicron()

    rc = os.path.expandvars(args.rc)
    if not os.path.exists(rc):
        fail("%s not found" % rc)
    tcl(design, "source {%s}" % rc)
    tcl(design, "set_wire_rc -clock -layers {%s}" % " ".join(args.layers))

    # constraints as after the tree: the SDC reads the registers' clock arrival
    parasitics = "read_spef {%s}" % args.spef if args.spef else "estimate_parasitics -placement"
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, parasitics)
    for sdc in args.sdc:
        tcl(design, "read_sdc {%s}" % sdc)
    tcl(design, "set_propagated_clock [all_clocks]")
    if not args.spef:
        tcl(design, parasitics)

    sources = clock_sources(design, block)
    trees = {clock: {} for clock in sources}
    for clock, roots in sources.items():
        for root in roots:
            trees[clock].update(clock_tree(design, block, root, set(args.partition)))
    if sum(1 for tree in trees.values() for _, kind in tree.values() if kind == "leaf") == 0:
        fail("no clock net reaches a register or memory: is this database before the tree?")

    clock_nets = [net for tree in trees.values() for net, _ in tree.values()]
    if any(net.getWire() is not None for net in clock_nets):
        source, measure = "routed wires", wire_lengths
    elif any(True for net in clock_nets for _ in net.getGuides()):
        source, measure = "global-route guides", guide_lengths
    elif args.route:
        signal = args.signal_layers or "M2-%s" % args.layers[-1]
        tcl(design, "set_routing_layers -signal %s -clock %s" % (signal, "-".join(args.layers)))
        if args.adjustment is not None:
            tcl(design, "set_global_routing_layer_adjustment %s %g" % (signal, args.adjustment))
        tcl(design, "global_route -allow_congestion -congestion_iterations %d" % args.iterations)
        source, measure = "global-route guides of a route made by this check (signal %s, adjustment %s)" % (
            signal, "none" if args.adjustment is None else "%g" % args.adjustment), guide_lengths
    else:
        fail("%s has neither routed wires nor guides on its clock nets; give --route to route it here" % args.design)

    say("%s: clock wire from %s" % (args.design, source))
    misses = []
    unrouted = []
    routed_total = 0
    totals = collections.Counter()
    worst = []
    say("%-12s %6s %6s %10s %10s %7s  %s" % ("clock", "trunk", "leaf", "trunk um", "on layers", "share", "verdict"))
    for clock, tree in sorted(trees.items()):
        trunk_wire = collections.Counter()
        trunk_count = 0
        for name, (net, kind) in tree.items():
            if kind != "trunk":
                continue
            trunk_count += 1
            lengths = measure(net)
            if measure is wire_lengths:
                routed_total += design.getNetRoutedLength(net)
            pins = sum(1 for _ in net.getITerms()) + sum(1 for _ in net.getBTerms())
            if not lengths and pins > 1:
                unrouted.append(name)
            trunk_wire.update(lengths)
            off = sum(length for layer, length in lengths.items() if layer not in args.layers)
            if off:
                worst.append((off, name, clock))
        leaf_count = len(tree) - trunk_count
        total = sum(trunk_wire.values())
        on = sum(length for layer, length in trunk_wire.items() if layer in args.layers)
        totals.update(trunk_wire)
        if trunk_count == 0 or total == 0:
            verdict = "FAIL no trunk wire"
            misses.append("%s has no trunk wire to measure" % clock)
            share_text = "-"
        else:
            share = 100.0 * on / total
            share_text = "%.1f%%" % share
            verdict = "ok" if share >= args.min else "FAIL under %.0f%%" % args.min
            if share < args.min:
                misses.append("%s trunk has %.1f%% of its wire on %s, under %.0f%%"
                              % (clock, share, "+".join(args.layers), args.min))
        say("%-12s %6d %6d %10.1f %10.1f %7s  %s" % (clock, trunk_count, leaf_count, total / dbu, on / dbu,
                                                      share_text, verdict))
    # centre lines against openroad's shape lengths, which differ by wire ends and patches only
    decoded = sum(totals.values())
    if measure is wire_lengths and abs(decoded - routed_total) > 0.05 * routed_total:
        fail("decoded trunk wire %.1f um is not within 5%% of openroad's %.1f um" % (decoded / dbu, routed_total / dbu))
    if unrouted:
        misses.append("%d trunk nets have no %s: %s" % (len(unrouted), source.split(" of ")[0],
                                                         " ".join(unrouted[:5])))
    layers = sorted((layer for layer, length in totals.items() if length),
                    key=lambda layer: tech.findLayer(layer).getRoutingLevel())
    say("trunk wire by layer (um): " + ", ".join("%s %.1f" % (layer, totals[layer] / dbu) for layer in layers))
    for off, name, clock in sorted(worst, reverse=True)[:5]:
        say("  off the trunk layers: %.1f um on %s (%s)" % (off / dbu, name, clock))

    # skew and insertion delay, for the record
    skews = {}
    for check in ("setup", "hold"):
        text = tcl(design, "with_output_to_variable report { report_clock_skew -%s -digits 1 }; set report" % check)
        for clock, part in sections(text, "clock skew").items():
            match = re.search(r"^\s*(-?[\d.]+) %s skew" % check, part, re.M)
            if not match:
                fail("clock skew report for %s has no %s skew line" % (clock, check))
            skews[(clock, check)] = float(match.group(1))
    text = tcl(design, "with_output_to_variable report { report_clock_latency -digits 1 }; set report")
    latencies = {}
    for clock, part in sections(text, "clock latency").items():
        match = re.search(r"rise -> rise.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", part, re.M | re.S)
        if not match:
            fail("clock latency report for %s has no rise latency line" % clock)
        latencies[clock] = (float(match.group(1)), float(match.group(2)))
    scale = float(tcl(design, "sta::unit_scale time"))
    units = [name for value, name in ((1e-12, "ps"), (1e-9, "ns")) if abs(scale - value) < 0.01 * value]
    if not units:
        fail("time unit %g s is neither ps nor ns" % scale)
    say("%-12s %11s %11s %13s %13s  (%s, %s)" % ("clock", "setup skew", "hold skew", "insertion min",
                                                 "insertion max", units[0],
                                                 "SPEF" if args.spef else "placement estimate"))
    for clock in sorted(trees):
        if (clock, "setup") not in skews or (clock, "hold") not in skews or clock not in latencies:
            fail("no skew or latency report for clock %s" % clock)
        say("%-12s %11.1f %11.1f %13.1f %13.1f" % (clock, skews[(clock, "setup")], skews[(clock, "hold")],
                                                    latencies[clock][0], latencies[clock][1]))

    for miss in misses:
        say("trunk_share: FAIL " + miss)
    if misses:
        sys.exit(1)
    say("trunk_share: every clock trunk has at least %.0f%% of its wire on %s" % (args.min, "+".join(args.layers)))


main()
