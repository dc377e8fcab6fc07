import argparse
import collections
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# not counted: macros (memories, partitions), taps (LEF class CORE WELLTAP) and fillers and decaps
# (CORE SPACER); in a netlist the same cells are known by name
TAP = re.compile(r"^TAPCELL")
SPACER = re.compile(r"^(FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam"}


def fail(message):
    print("slvt_share: FAIL " + message)
    sys.exit(1)


def classify(name, kind=None):
    if kind is not None:
        if kind == "BLOCK" or kind.startswith("PAD") or kind.startswith("RING"):
            return "macro"
        if kind == "CORE_WELLTAP":
            return "tap"
        if kind == "CORE_SPACER" or kind.startswith("ENDCAP"):
            return "filler"
    if TAP.match(name):
        return "tap"
    if SPACER.match(name):
        return "filler"
    if not FLAVOUR.search(name):
        return "macro"
    return "cell"


def odb_masters(path):
    try:
        import odb
    except ImportError:
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit"] + sys.argv)
        except OSError:
            fail("openroad not on PATH, needed for %s" % path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s holds no design" % path)
    counts = collections.Counter()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        counts[(master.getName(), master.getType())] += 1
    return counts


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        header = body.find(";")
        instances = collections.Counter()
        for statement in body[header + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = re.match(r"(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                fail("unparsed statement in %s: %s" % (path, " ".join(statement.split())[:120]))
            instances[instance.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        fail("no module in %s" % path)
    children = {child for instances in modules.values() for child in instances if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail("%s has %d top modules: %s" % (path, len(tops), " ".join(tops)))
    counts = collections.Counter()

    def expand(name, times, depth):
        if depth > 64:
            fail("module hierarchy of %s too deep" % path)
        for child, number in modules[name].items():
            if child in modules:
                expand(child, times * number, depth + 1)
            else:
                counts[(child, None)] += times * number

    expand(tops[0], 1, 0)
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a database or netlist")
    parser.add_argument("design", help=".odb, or a Verilog netlist")
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent (default 32)")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        fail("%s not found" % args.design)
    counts = odb_masters(args.design) if args.design.endswith(".odb") else netlist_masters(args.design)

    flavours = collections.Counter()
    excluded = collections.Counter()
    macro_names = set()
    for (name, kind), number in counts.items():
        group = classify(name, kind)
        if group == "cell":
            flavours[FLAVOUR.search(name).group(1)] += number
        else:
            excluded[group] += number
            if group == "macro":
                macro_names.add(name)
    total = sum(flavours.values())
    if total == 0:
        fail("no standard cells in %s" % args.design)

    share = 100.0 * flavours["SL"] / total
    print("%s" % args.design)
    print("%-8s %8s %7s" % ("flavour", "cells", "share"))
    for flavour in ("SL", "L", "R"):
        print("%-8s %8d %6.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / total))
    print("%-8s %8d" % ("total", total))
    print("not counted: %d macros (%s), %d taps, %d fillers and decaps"
          % (excluded["macro"], ", ".join(sorted(macro_names)) or "none", excluded["tap"], excluded["filler"]))
    if share > args.max:
        print("slvt_share: FAIL %.1f%% SLVT is over the limit of %.0f%%" % (share, args.max))
        sys.exit(1)
    print("slvt_share: %.1f%% SLVT, limit %.0f%%: ok" % (share, args.max))


main()
