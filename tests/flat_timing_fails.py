import argparse
import os
import re
import subprocess
import sys


def run(name, args, extra, reason, only=False):
    out = os.path.join(args.out, name)
    command = ["python3", "scripts/flat_timing.py", "--corners", "SS", "--out", out,
               "--threads", str(args.threads), "--pipe-netlist", os.path.join(args.pipe_views, "ltm_pipe.v"),
               "--pipe-views", args.pipe_views] + extra
    print("flat_timing_fails: " + " ".join(command))
    code = subprocess.call(command)
    status = os.path.join(out, "func_SS.status")
    lines = open(status).read().splitlines() if os.path.exists(status) else []
    matches = [line for line in lines if re.match(reason, line)]
    if code == 0:
        print("flat_timing_fails: FAIL %s: the check passed" % name)
        return False
    if not matches:
        print("flat_timing_fails: FAIL %s: the check failed (exit %d), but not on %s" % (name, code, reason))
        return False
    others = [line for line in lines if line.startswith("FAIL ") and line not in matches]
    if only and others:
        print("flat_timing_fails: FAIL %s: the check failed for other reasons too: %s" % (name, others[0]))
        return False
    print("flat_timing_fails: %s failed as it must: %s" % (name, matches[0]))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/flat_timing/fails")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top-netlist", default="build/ltm_top/6_final.v")
    parser.add_argument("--top-spef-dir", default="build/ltm_top/spef")
    parser.add_argument("--pipe-views", default="build/ltm_pipe/views")
    parser.add_argument("--dev-odb", default="build/ltm_top/3_stitch.odb")
    args = parser.parse_args()

    # The partition SPEF read twice on u_pipe1 and never on u_pipe0. Without the top's own
    # parasitics this runs as a development run, whose exit is never a pass, so the reason decides.
    paths = ["--pipe-paths", "u_pipe1 u_pipe1 u_pipe2 u_pipe3"]
    netlist = args.top_netlist
    if os.path.exists(args.top_netlist) and os.path.exists(os.path.join(args.top_spef_dir, "6_final_SS.spef")):
        paths += ["--top-netlist", args.top_netlist, "--top-spef-dir", args.top_spef_dir]
    else:
        paths += ["--top-unannotated", "--top-odb", args.dev_odb]
        netlist = os.path.join(args.out, "wrong_spef_path", os.path.splitext(os.path.basename(args.dev_odb))[0] + ".v")
    passed = run("wrong_spef_path", args, paths, r"^FAIL annotation: \d+ pins in u_pipe0 without parasitics$")

    # A top SPEF that is not there, and the only input missing. Until the top's final netlist
    # exists, the one written for the run above stands in.
    passed = run("missing_top_spef", args,
                 ["--top-netlist", netlist, "--top-spef-dir", os.path.join(args.out, "no_spef")],
                 r"^FAIL missing top parasitics: ", only=True) and passed

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
