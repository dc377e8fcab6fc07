"""Expect scan_flush.py to fail on a cut chain, a chain left out of the table and missing inputs."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "scan_flush.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
import scan_flush  # noqa: E402


def chain_flops(connect, scan_out):
    """The chain's flops from scan_out back to scan_in, through buffers and inverters."""
    flops = []
    net = scan_out
    while True:
        driver = connect.driver.get(net)
        if driver is None:
            raise SystemExit(f"scan_flush_fails: {net} has no driver")
        cell, name, pin = driver
        if cell == "port":
            return flops
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = connect.pins[(name, "SI")]
        elif scan_flush.passes(cell) is not None:
            net = connect.pins[(name, "A")]
        else:
            raise SystemExit(f"scan_flush_fails: {net} is driven by {name} ({cell})")


def cut(netlist, chains, chain, work, bad):
    """Tie SI of the flop halfway along the chain low, in a copy of the netlist."""
    masters = scan_flush.parse_netlist(scan_flush.combinational_models(work), keep=set())
    with open(os.path.join(work, "sequential.v"), "w") as file:
        file.write(scan_flush.sequential_models())
    masters.update(scan_flush.parse_netlist(os.path.join(work, "sequential.v"), keep=set()))
    masters.update(scan_flush.parse_netlist(scan_flush.MEMORY, keep=set()))
    (name, module), = scan_flush.parse_netlist(netlist).items()
    scan_flush.physical_stubs([module], masters)
    connect = scan_flush.Connectivity(module, masters)
    row = next(row for row in scan_flush.read_chains(chains) if row["name"] == chain)
    flops = chain_flops(connect, row["scan_out"])
    if len(flops) != row["length"]:
        raise SystemExit(f"scan_flush_fails: chain {chain} has {len(flops)} flops before the cut, "
                         f"the table says {row['length']}")
    victim = flops[len(flops) // 2]

    with open(netlist) as file:
        text = file.read()
    written = re.escape("\\" + victim + " ") if re.search(r"[^\w$]", victim) else re.escape(victim) + r"\b"
    match = re.search(r"\n\s*SDFH\w+\s+" + written + r"\s*\(", text)
    if not match:
        raise SystemExit(f"scan_flush_fails: cannot find {victim} in {netlist}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", text[match.end():end])
    if count != 1:
        raise SystemExit(f"scan_flush_fails: {victim} has {count} SI connections")
    with open(bad, "w") as file:
        file.write(text[:match.end()] + statement + text[end:])
    print(f"chain {chain}: SI of {victim} tied low, {len(flops) - len(flops) // 2 - 1} flops after it")


def flush(arguments, work):
    result = subprocess.run([sys.executable, SCRIPT, *arguments, "--work", work], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(case, returncode, output, wanted, unwanted=None):
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    good = returncode != 0 and any(re.search(wanted, line) for line in failures)
    if unwanted:
        good = good and not any(re.search(unwanted, line) for line in failures)
    print(f"{'as expected' if good else 'WRONG':>12}  {case}: exit {returncode}")
    for line in failures[:6]:
        print(f"              {line}")
    if not good:
        print(output[-2000:])
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", default="2")
    parser.add_argument("--work", default="build/scan_flush/fails")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = []

    # inputs that are not there
    missing = os.path.join(args.work, "missing.v")
    code, output = flush([missing, args.chains], args.work)
    results.append(expect("missing netlist", code, output, re.escape(missing) + " is missing"))
    missing = os.path.join(args.work, "missing.tsv")
    code, output = flush([args.netlist, missing], args.work)
    results.append(expect("missing chains file", code, output, re.escape(missing) + " is missing"))

    # the chain's row dropped from the table
    with open(args.chains) as file:
        rows = file.read().splitlines()
    short = os.path.join(args.work, "short.tsv")
    with open(short, "w") as file:
        file.write("\n".join(row for row in rows if row.split("\t")[0] != args.chain) + "\n")
    code, output = flush([args.netlist, short], args.work)
    results.append(expect(f"chain {args.chain} left out of the table", code, output,
                          rf"scan_in\[{args.chain}\] .* is in no chain"))

    # one flop of the chain cut off from its neighbour
    bad = os.path.join(args.work, "cut.v")
    cut(args.netlist, args.chains, args.chain, args.work, bad)
    code, output = flush([bad, args.chains], args.work)
    results.append(expect(f"chain {args.chain} cut", code, output,
                          rf"^FAIL chain {args.chain}: [1-9]\d* wrong", rf"^FAIL chain (?!{args.chain}:)"))

    if not all(results):
        print(f"scan flush fails: {results.count(False)} of {len(results)} cases did not fail as they must")
        sys.exit(1)
    print(f"scan flush fails: all {len(results)} cases failed as they must")


if __name__ == "__main__":
    main()
