import argparse
import os
import subprocess
import sys
import time

PIPES = "u_pipe0 u_pipe1 u_pipe2 u_pipe3"


def run_corner(args, corner):
    tag = "%s_%s" % (args.mode, corner)
    status = os.path.join(args.out, tag + ".status")
    log = os.path.join(args.out, tag + ".log")
    for stale in (status, os.path.join(args.out, tag + ".line")):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, TMPDIR="/tmp", FLAT_CORNER=corner, FLAT_MODE=args.mode, FLAT_OUT=args.out,
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_PIPE_NETLIST=args.pipe_netlist,
               FLAT_TOP_SPEF=os.path.join(args.top_spef_dir, "6_final_%s.spef" % corner),
               FLAT_PIPE_SPEF=os.path.join(args.pipe_views, "ltm_pipe_%s.spef" % corner),
               FLAT_PIPE_PATHS=args.pipe_paths, FLAT_TOP_UNANNOTATED="1" if args.top_unannotated else "0")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/flat_timing.tcl"]
    start = time.time()
    timed_out = False
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            return "FAIL %s: sta did not start (%s)" % (tag, error), ["FAIL sta did not start"]
        deadline = start + args.timeout
        while True:
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() > deadline:
                process.kill()
                pid, code, usage = os.wait4(process.pid, 0)
                timed_out = True
                break
            time.sleep(1)
    seconds = time.time() - start
    memory = usage.ru_maxrss / 1024.0 / 1024.0
    returncode = os.waitstatus_to_exitcode(code)

    # the status file's last line decides, and must agree with the exit code
    lines = []
    if os.path.exists(status):
        lines = open(status).read().splitlines()
    if timed_out:
        lines.append("FAIL timed out after %d s" % args.timeout)
    elif not lines:
        lines.append("FAIL sta stopped (exit %d) without a status, see %s" % (returncode, log))
    elif lines[-1] == "PASS" and returncode != 0:
        lines.append("FAIL sta exit %d after PASS" % returncode)
    elif lines[-1] != "PASS" and returncode == 0:
        lines.append("FAIL sta exit 0 without PASS")
    summary = "%s %s: no timing" % (args.mode, corner)
    line_file = os.path.join(args.out, tag + ".line")
    if os.path.exists(line_file):
        summary = open(line_file).read().strip()
    if lines[-1] == "PASS":
        summary = "PASS " + summary
    elif lines[-1].startswith("NOT A PASS"):
        summary = "NOT A PASS " + summary
    else:
        summary = "FAIL " + summary
    return "%s; %.0f s, %.1f GB" % (summary, seconds, memory), lines


# Until the top's final netlist exists, a development run writes one from a placed database.
def write_netlist(odb, out):
    netlist = os.path.join(out, os.path.splitext(os.path.basename(odb))[0] + ".v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as output:
        output.write("read_db %s\nwrite_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} %s\n" % (odb, netlist))
    if subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", script],
                       env=dict(os.environ, TMPDIR="/tmp")) != 0 or not os.path.exists(netlist):
        print("flat_timing: FAIL could not write a netlist from %s" % odb)
        sys.exit(1)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/ltm_top/6_final.v")
    parser.add_argument("--top-spef-dir", default="build/ltm_top/spef")
    parser.add_argument("--pipe-netlist", default="build/ltm_pipe/views/ltm_pipe.v")
    parser.add_argument("--pipe-views", default="build/ltm_pipe/views")
    parser.add_argument("--pipe-paths", default=PIPES)
    parser.add_argument("--mode", default="func", choices=["func", "shift"])
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top-unannotated", action="store_true",
                        help="development only: time the top's nets without parasitics; never a pass")
    parser.add_argument("--top-odb", help="development only: write the top netlist from this database")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.top_odb:
        if not args.top_unannotated:
            print("flat_timing: FAIL --top-odb is for development runs with --top-unannotated only")
            sys.exit(1)
        args.top_netlist = write_netlist(args.top_odb, args.out)

    failed = False
    results = []
    for corner in args.corners.split():
        if corner not in ("SS", "FF"):
            print("flat_timing: FAIL unknown corner %s" % corner)
            sys.exit(1)
        summary, lines = run_corner(args, corner)
        results.append(summary)
        for line in lines:
            if line.startswith("FAIL "):
                print("flat_timing: %s %s" % (corner, line))
        print("flat_timing: " + summary)
        failed = failed or lines[-1] != "PASS"
    with open(os.path.join(args.out, "summary_%s.txt" % args.mode), "w") as output:
        output.write("\n".join(results) + "\n")
    if args.top_unannotated:
        print("flat_timing: NOT A PASS, development run with the top's nets unannotated")
        sys.exit(3)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
