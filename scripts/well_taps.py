"""Count the n-wells of a GDS that reach no tap cell, through every level of its hierarchy."""

import argparse
import sys

import klayout.db as db


def tap_boxes(cell, transform, prefix, region, counts):
    for instance in cell.each_inst():
        child = instance.cell
        placement = transform * instance.cplx_trans
        if child.name.startswith(prefix):
            if instance.is_regular_array():
                raise SystemExit(f"well_taps: arrayed tap instance in {cell.name}")
            region.insert(placement * child.bbox())
            counts[0] += 1
        elif not child.is_leaf():
            tap_boxes(child, placement, prefix, region, counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--well", default="1/0", help="n-well layer/datatype")
    parser.add_argument("--tap", default="TAPCELL_", help="name prefix of the tap cells")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"well_taps: {args.gds} has {len(tops)} top cells")
    top = tops[0]

    layer, datatype = (int(part) for part in args.well.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"well_taps: no layer {args.well} in {args.gds}")
    wells = db.Region(top.begin_shapes_rec(index))
    wells.merge()

    taps = db.Region()
    counts = [0]
    tap_boxes(top, db.ICplxTrans(), args.tap, taps, counts)
    if wells.is_empty() or counts[0] == 0:
        raise SystemExit(f"well_taps: {wells.count()} n-wells and {counts[0]} taps in {top.name}, nothing to judge")

    untapped = wells.not_interacting(taps)
    scale = layout.dbu
    print(f"well_taps: {top.name}: {untapped.count()} of {wells.count()} n-wells reach none of {counts[0]} taps")
    for polygon in list(untapped.each())[:5]:
        box = polygon.bbox()
        print(f"  untapped n-well {box.left * scale:.3f},{box.bottom * scale:.3f} to "
              f"{box.right * scale:.3f},{box.top * scale:.3f} um")
    return 1 if untapped.count() else 0


if __name__ == "__main__":
    sys.exit(main())
