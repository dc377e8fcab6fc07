"""Hold a placed ltm_pipe to the floorplan and scan targets in flow/ltm_pipe/settings.tcl."""

import argparse
import os
import re
import sys

# odb comes with openroad's own Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit"] + sys.argv)

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "ltm_pipe", "settings.tcl")
PIN_GROUPS = [
    ("grid", re.compile(r"grid_")),
    ("clock and reset", re.compile(r"core_(clk|rst_n)$")),
    ("cfg", re.compile(r"cfg_")),
    ("pix_in", re.compile(r"pix_in_")),
    ("pix_out", re.compile(r"pix_out_")),
    ("test", re.compile(r"(scan_en|test_mode|scan_in|scan_out)")),
]


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_platform_lefs(vars_path):
    values = {}
    with open(vars_path) as file:
        for line in file:
            match = re.match(r'set env\((\w+)\) "(.*)"', line)
            if match:
                values[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    return [values["TECH_LEF"], values["SC_LEF"]] + values.get("ADDITIONAL_LEFS", "").split()


def load(path, vars_path):
    if not os.path.exists(path):
        sys.exit("check_floorplan: %s not found" % path)
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        if not vars_path:
            sys.exit("check_floorplan: a DEF needs --vars for its LEF files")
        for lef in read_platform_lefs(vars_path):
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", default="ltm_pipe", choices=["ltm_pipe"])
    parser.add_argument("design", help="placed .odb, or a .def with --vars")
    parser.add_argument("--vars", help="ORFS vars.tcl that names the LEF files")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    utilization_target = float(settings["target_utilization"])
    aspect_target = float(settings["target_aspect"])
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    pin_layer = settings["pin_layer"]
    max_layer = settings["max_layer"]

    block = load(args.design, args.vars)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    failures = []

    # utilization and shape of the core
    core_area = core.dx() * core.dy() / dbu / dbu
    used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
    utilization = used_area / core_area
    aspect = core.dx() / core.dy()
    print("utilization %.1f%% (target at sign-off %.0f%%), aspect %.2f" % (100 * utilization, 100 * utilization_target, aspect))
    if utilization > utilization_target:
        failures.append("utilization %.1f%% is over the sign-off target of %.0f%% before the clock tree and hold repair"
                        % (100 * utilization, 100 * utilization_target))
    if abs(aspect - aspect_target) > 0.05 * aspect_target:
        failures.append("core aspect %.2f is not %.2f" % (aspect, aspect_target))

    # memories: south edge, three facing pairs, bank 0 mirrored
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    pairs = {}
    for inst in macros:
        name = inst.getName()
        match = re.search(r"u_bank([01])_ram([012])", name)
        if not match:
            failures.append("macro %s has no bank and ram number" % name)
            continue
        bank, ram = int(match.group(1)), int(match.group(2))
        pairs.setdefault(ram, {})[bank] = inst
        expected = "MY" if bank == 0 else "R0"
        if inst.getOrient() != expected:
            failures.append("macro %s is %s, not %s" % (name, inst.getOrient(), expected))
        if abs(inst.getBBox().yMin() - core.yMin()) > 0.1 * dbu:
            failures.append("macro %s is not on the south edge of the core" % name)
    if len(macros) != 6 or sorted(pairs) != [0, 1, 2] or any(sorted(pair) != [0, 1] for pair in pairs.values()):
        failures.append("expected memories u_bank0_ram0..2 and u_bank1_ram0..2, found %d macros" % len(macros))
    else:
        for ram, pair in sorted(pairs.items()):
            gap = (pair[1].getBBox().xMin() - pair[0].getBBox().xMax()) / dbu
            if abs(gap - channel) > 0.1:
                failures.append("channel of pair %d is %.2f um, not %.1f um" % (ram, gap, channel))

    # keep-outs: no cell within the halo of a memory
    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        margin = int(round(halo * dbu))
        keep_outs.append((inst.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (inst.getName(), name))
    if intruders > 5:
        failures.append("%d more cells in memory keep-outs" % (intruders - 5))

    # pins: signal pins on the north edge in their groups from west to east, supply pins on the top layer
    spans = {}
    max_level = tech.findLayer(max_layer).getRoutingLevel()
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > max_level:
                    failures.append("pin %s is on %s, above %s" % (name, layer.getName(), max_layer))
                if net.isSpecial():
                    if layer.getName() != max_layer:
                        failures.append("supply pin %s is on %s, not %s" % (name, layer.getName(), max_layer))
                    continue
                if box.yMax() != die.yMax():
                    failures.append("pin %s is not on the north edge" % name)
                if layer.getName() != pin_layer:
                    failures.append("pin %s is on %s, not %s" % (name, layer.getName(), pin_layer))
                group = next((index for index, (_, pattern) in enumerate(PIN_GROUPS) if pattern.match(name)), None)
                if group is None:
                    failures.append("pin %s belongs to no group" % name)
                    continue
                low, high = spans.get(group, (box.xMin(), box.xMax()))
                spans[group] = (min(low, box.xMin()), max(high, box.xMax()))
    groups = sorted(spans)
    for first, second in zip(groups, groups[1:]):
        if spans[first][1] >= spans[second][0]:
            failures.append("%s pins are not all west of the %s pins" % (PIN_GROUPS[first][0], PIN_GROUPS[second][0]))

    # routing layers: no wire above the top layer
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > max_level:
                    failures.append("supply net %s has a wire on %s" % (net.getName(), box.getTechLayer().getName()))
                    break
    # every flop is a scan flop; the reset synchronizers keep their asynchronous flops
    plain = 0
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
        elif master.startswith("DFF"):
            if master.startswith("DFFASR") and "reset_sync" in inst.getName():
                continue
            plain += 1
            if plain <= 5:
                failures.append("flop %s is a %s, not a scan flop" % (inst.getName(), master))
    if plain > 5:
        failures.append("%d more flops without scan" % (plain - 5))
    print("scan flops %d, plain flops %d" % (scan, plain))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("check_floorplan: clean")


main()
