"""Expect well_taps.py to fail on untapped wells, on a layout without wells or taps, and on a top
whose partition has lost its taps."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "well_taps.py")


def run(gds):
    result = subprocess.run([sys.executable, SCRIPT, gds], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode


def small_layout(path, wells, taps):
    """A row of n-well strips with tap cells at the given x positions (um)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("row")
    well = layout.layer(1, 0)
    if taps:
        tap = layout.create_cell("TAPCELL_ASAP7_75t_L")
        tap.shapes(layout.layer(235, 5)).insert(db.Box(0, 0, 108, 270))
    for left, right in wells:
        top.shapes(well).insert(db.Box(left * 1000, 135, right * 1000, 270))
    for x in taps:
        top.insert(db.CellInstArray(tap.cell_index(), db.Trans(int(x * 1000), 0)))
    layout.write(path)


def without_taps(source, cell_name, path):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"well_taps_fails: no cell {cell_name} in {source}")
    taps = [instance for instance in cell.each_inst() if instance.cell.name.startswith("TAPCELL_")]
    if not taps:
        raise SystemExit(f"well_taps_fails: {cell_name} has no taps to remove")
    top = layout.top_cell().name
    for instance in taps:
        instance.delete()
    for orphan in [cell for cell in layout.top_cells() if cell.name != top]:
        orphan.delete()
    layout.write(path)
    print(f"well_taps_fails: {len(taps)} taps removed from {cell_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/well_taps_fails")
    parser.add_argument("--gds", help="a hierarchical top whose partition loses its taps")
    parser.add_argument("--cell", default="ltm_pipe")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cases = []
    good = os.path.join(args.work, "good.gds")
    small_layout(good, [(0, 20)], [5])
    if run(good) != 0:
        raise SystemExit("well_taps_fails: a tapped row was judged untapped")

    untapped = os.path.join(args.work, "untapped.gds")
    small_layout(untapped, [(0, 20), (22, 40)], [5])
    cases.append(("second well without a tap", untapped))
    no_wells = os.path.join(args.work, "no_wells.gds")
    small_layout(no_wells, [], [5])
    cases.append(("no n-well layer", no_wells))
    no_taps = os.path.join(args.work, "no_taps.gds")
    small_layout(no_taps, [(0, 20)], [])
    cases.append(("no taps", no_taps))
    if not args.gds:
        print("well_taps_fails: no top GDS given, the partition case was not run")
    else:
        stripped = os.path.join(args.work, "partition_untapped.gds")
        without_taps(args.gds, args.cell, stripped)
        cases.append((f"{args.cell} without taps", stripped))

    missed = [name for name, path in cases if run(path) == 0]
    if missed:
        raise SystemExit(f"well_taps_fails: passed on {', '.join(missed)}")
    print(f"well_taps_fails: failed on all {len(cases)} bad inputs")


if __name__ == "__main__":
    main()
