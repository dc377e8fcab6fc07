import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "ir_partitions.py")
FILES = ["VDD.sp", "VSS.sp", "power.csv", "terminals.csv", "geometry.txt"]
CELL_WATTS = 1e-4
PARTITION_WATTS = 5e-3


# A small network in write_pg_spice's form, in database units of 1 nm: an M9 strap with the
# supply pin, two M1 rails of ten cells each hanging from it, and a partition whose two M6 pin
# shapes reach M9 only at their ends, with its terminal tied to the middle of each shape.
def network(net):
    lines = ["* Netlist for %s on default" % net, "", "* Resistive network"]
    resistors = []
    for y in range(0, 10001, 1000):
        if y:
            resistors.append(("Node_M9_5000_%d" % (y - 1000), "Node_M9_5000_%d" % y, 0.1))
    for rail in (1000, 3000):
        for x in range(0, 10001, 500):
            if x:
                resistors.append(("Node_M1_%d_%d" % (x - 500, rail), "Node_M1_%d_%d" % (x, rail), 1.0))
        resistors.append(("Node_M1_5000_%d" % rail, "Node_M9_5000_%d" % rail, 2.0))
        for x in range(500, 10001, 1000):
            for _ in range(2):
                resistors.append(("Node_M1_%d_%d" % (x, rail), "ITermNode_M1_%d_%d" % (x + 50, rail), 1e-3))
    for row in (6000, 8000):
        for x in range(2000, 9001, 1000):
            resistors.append(("Node_M6_%d_%d" % (x - 1000, row), "Node_M6_%d_%d" % (x, row), 0.5))
        for x in (1000, 9000):
            resistors.append(("Node_M6_%d_%d" % (x, row), "Node_M9_5000_%d" % row, 1.0))
        resistors.append(("Node_M6_5000_%d" % row, "ITermNode_M1_5000_7000", 1e-3))
    lines += ["R%d %s %s R=%.6e" % (number, first, second, ohms) for number, (first, second, ohms) in enumerate(resistors)]
    return "\n".join(lines + ["", "* Sinks", ""])


def synthetic(directory, scale=1.0):
    os.makedirs(directory, exist_ok=True)
    for net in ("VDD", "VSS"):
        with open(os.path.join(directory, net + ".sp"), "w") as handle:
            handle.write(network(net))
    cells = ["c%d_%d" % (rail, x) for rail in (1000, 3000) for x in range(500, 10001, 1000)]
    with open(os.path.join(directory, "power.csv"), "w") as handle:
        handle.write("instance,master,power,origin\n")
        for cell in cells:
            handle.write("%s,BUFx2_ASAP7_75t_R,%.6e,liberty\n" % (cell, CELL_WATTS * scale))
        handle.write("p0,block,%.6e,given\n" % (PARTITION_WATTS * scale))
    with open(os.path.join(directory, "terminals.csv"), "w") as handle:
        handle.write("net,instance,node\n")
        for net in ("VDD", "VSS"):
            for cell in cells:
                rail, x = map(int, cell[1:].split("_"))
                handle.write("%s,%s,ITermNode_M1_%d_%d\n" % (net, cell, x + 50, rail))
            handle.write("%s,p0,ITermNode_M1_5000_7000\n" % net)
    with open(os.path.join(directory, "geometry.txt"), "w") as handle:
        handle.write("voltage 0.700000\ndbu 1000\nparasitics none\n")
        for net in ("VDD", "VSS"):
            handle.write("pin %s M9 4.9000 0.0000 5.1000 10.0000\n" % net)
        handle.write("outline p0 0.0000 5.0000 10.0000 9.0000\n")
        for net in ("VDD", "VSS"):
            for row in (6.0, 8.0):
                handle.write("partition_pin p0 %s M6 0.5000 %.4f 9.5000 %.4f\n" % (net, row - 0.02, row + 0.02))
        handle.write("end\n")


def case(base, directory, name, change=None):
    # unchanged inputs are links to the base folder
    folder = os.path.join(directory, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file in FILES:
        os.symlink(os.path.abspath(os.path.join(base, file)), os.path.join(folder, file))
    if change:
        change(folder)
    return folder


def rewrite(folder, file, edit):
    path = os.path.join(folder, file)
    with open(path) as handle:
        text = handle.read()
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(edit(text))


def without_sources(text):
    # every resistor into an M9 node goes, so no node is left on the M9 pins
    return "".join(line for line in text.splitlines(True) if not re.match(r"R\S+ .*\bNode_M9_", line))


def truncated(text):
    cut = len(text) // 2
    if text[cut - 1] == "\n":
        cut += 1
    return text[:cut]


def run(folder, expected_code, reason, extra=()):
    command = [sys.executable, CHECK, folder, "--limit-percent", "2.5", "--pin-limit-percent", "2.0"] + list(extra)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if re.match(r"ir_partitions: (FAIL|PASS) ", line)]
    name = os.path.basename(folder)
    if result.returncode != expected_code or len(verdict) != 1 or not re.search(reason, verdict[0]):
        print("ir_partitions_fails: FAIL %s: exit %d, expected %d with /%s/; last lines:" % (
            name, result.returncode, expected_code, reason))
        print("\n".join("  " + line for line in lines[-8:]))
        return False
    print("ir_partitions_fails: %s: exit %d as expected: %s" % (
        name, result.returncode, verdict[0][len("ir_partitions: "):]))
    return True


def main():
    parser = argparse.ArgumentParser(description="the IR check must fail on bad inputs")
    parser.add_argument("--work", default="build/checks/ir_partitions_fails")
    parser.add_argument("--networks", default=None, help="folder of a real pg_network.tcl run, for two more cases")
    arguments = parser.parse_args()
    shutil.rmtree(arguments.work, ignore_errors=True)
    base = os.path.join(arguments.work, "base")
    synthetic(base)
    results = []

    # the unchanged network passes, so that the failures below are the changes' doing
    results.append(run(case(base, arguments.work, "unchanged"), 0, r"^ir_partitions: PASS "))

    # drop over the limit
    over = os.path.join(arguments.work, "over_base")
    synthetic(over, scale=3.0)
    results.append(run(case(over, arguments.work, "current_tripled"), 1, r"FAIL (top cells|partition pins) distributed worst drop .* limit 2\.[05]0 %"))

    # inputs that cannot be read
    results.append(run(case(base, arguments.work, "truncated_spice",
                            lambda folder: rewrite(folder, "VDD.sp", truncated)), 2, r"unparsed line|incomplete"))
    results.append(run(case(base, arguments.work, "spice_without_sinks",
                            lambda folder: rewrite(folder, "VSS.sp", lambda text: text.split("* Sinks")[0])),
                       2, r"VSS.sp: the network does not end with the sinks' header"))
    results.append(run(case(base, arguments.work, "foreign_spice_line",
                            lambda folder: rewrite(folder, "VDD.sp", lambda text: text.replace(
                                "* Resistive network\n", "* Resistive network\nC1 Node_M1_0_1000 0 1e-15\n"))),
                       2, r"VDD.sp:4: unparsed line"))
    results.append(run(case(base, arguments.work, "missing_terminals",
                            lambda folder: os.remove(os.path.join(folder, "terminals.csv"))),
                       2, r"missing input .*terminals.csv"))
    results.append(run(case(base, arguments.work, "geometry_without_end",
                            lambda folder: rewrite(folder, "geometry.txt", lambda text: text.replace("end\n", ""))),
                       2, r"geometry.txt: no end line"))
    results.append(run(case(base, arguments.work, "power_not_a_number",
                            lambda folder: rewrite(folder, "power.csv", lambda text: text.replace(
                                "c1000_500,BUFx2_ASAP7_75t_R,1.000000e-04", "c1000_500,BUFx2_ASAP7_75t_R,-nan"))),
                       2, r"power.csv:2: power '-nan' of c1000_500 is not a power"))

    # inputs that read but cannot be solved
    results.append(run(case(base, arguments.work, "no_source",
                            lambda folder: rewrite(folder, "VSS.sp", without_sources)),
                       2, r"VSS: no source node"))
    results.append(run(case(base, arguments.work, "zero_current",
                            lambda folder: rewrite(folder, "power.csv", lambda text: re.sub(r",[0-9.]+e-0\d,", ",0,", text))),
                       2, r"has no current|zero current"))
    results.append(run(case(base, arguments.work, "rail_cut_off",
                            lambda folder: rewrite(folder, "VDD.sp", lambda text: re.sub(
                                r"R\d+ Node_M1_5000_3000 Node_M9_5000_3000 R=\S+\n", "", text))),
                       2, r"VDD lumped: 10 loaded nodes have no path to a source"))
    results.append(run(case(base, arguments.work, "terminal_off_network",
                            lambda folder: rewrite(folder, "terminals.csv", lambda text: text.replace(
                                "VDD,c1000_500,ITermNode_M1_550_1000", "VDD,c1000_500,ITermNode_M1_551_1000"))),
                       2, r"terminal node ITermNode_M1_551_1000 of c1000_500 is not in the network"))
    results.append(run(case(base, arguments.work, "not_converged"), 2, r"VDD lumped: did not converge",
                       extra=["--max-iterations", "1"]))

    # the same on the real networks, each case stopping before the solve
    if arguments.networks:
        real = arguments.networks
        results.append(run(case(real, arguments.work, "real_no_source",
                                lambda folder: rewrite(folder, "VSS.sp", without_sources)),
                           2, r"VSS: no source node", extra=["--nets", "VSS"]))
        results.append(run(case(real, arguments.work, "real_truncated_spice",
                                lambda folder: rewrite(folder, "VDD.sp", truncated)),
                           2, r"VDD.sp:\d+: unparsed line|incomplete", extra=["--nets", "VDD"]))

    failed = results.count(False)
    print("ir_partitions_fails: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
