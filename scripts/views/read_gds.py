#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_gds.py : GDS read back in KLayout against the die
# ----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, help="file with the die box in um: x0 y0 x1 y1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    findings = []

    def finding(text):
        findings.append(text)
        print("views_check: FAIL gds: %s" % text)

    def note(text):
        print("views_check: gds: %s" % text)

    try:
        with open(args.die) as handle:
            die = db.DBox(*[float(value) for value in handle.read().split()])
    except (OSError, TypeError, ValueError) as error:
        finding("die box not read from %s: %s" % (args.die, error))
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        finding("%s not read: %s" % (args.gds, error))
        return 1

    # ------------------------------------------------------------------------
    # Top cell
    # ------------------------------------------------------------------------
    tops = [cell.name for cell in layout.top_cells()]
    note("%s: dbu %g um, %d cells, top cells %s" % (args.gds, layout.dbu, layout.cells(), " ".join(tops)))
    if tops != [args.top]:
        finding("top cells %s, expected %s alone" % (tops, args.top))
        top = layout.cell(args.top)
        if top is None:
            return 1
    else:
        top = layout.top_cell()

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    note("%d empty cells: %s" % (len(empty), " ".join(empty)))

    # ------------------------------------------------------------------------
    # Layers and extent
    # ------------------------------------------------------------------------
    lines = ["layer\tdatatype\ttop_shapes\tx0_um\ty0_um\tx1_um\ty1_um"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        count = top.shapes(index).size()
        if box.empty():
            lines.append("%d\t%d\t%d\t\t\t\t" % (info.layer, info.datatype, count))
        else:
            lines.append("%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f"
                         % (info.layer, info.datatype, count, box.left, box.bottom, box.right, box.top))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    note("%d layers (list in %s)" % (len(layout.layer_indexes()), args.report))

    extent = top.dbbox()
    note("bounding box %.3f %.3f %.3f %.3f um, die %.3f %.3f %.3f %.3f um"
         % (extent.left, extent.bottom, extent.right, extent.top, die.left, die.bottom, die.right, die.top))
    tolerance = 0.001
    outside = [extent.left < die.left - tolerance, extent.bottom < die.bottom - tolerance,
               extent.right > die.right + tolerance, extent.top > die.top + tolerance]
    if any(outside):
        finding("bounding box reaches outside the die by %.3f %.3f %.3f %.3f um (left, bottom, right, top)"
                % (die.left - extent.left, die.bottom - extent.bottom, extent.right - die.right, extent.top - die.top))
    else:
        note("bounding box inside the die, short of it by %.3f %.3f %.3f %.3f um (left, bottom, right, top)"
             % (extent.left - die.left, extent.bottom - die.bottom, die.right - extent.right, die.top - extent.top))

    note("%d findings" % len(findings))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
