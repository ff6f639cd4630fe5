#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : final layout streamed to GDS with KLayout
# ----------------------------------------------------------------------------
import argparse
import os
import sys
import tkinter

import klayout.db as db


def kit_views(kit_file):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % kit_file)

    def values(name):
        return list(tcl.splitlist(tcl.eval("set ::setup::%s" % name)))

    return {
        "platform": tcl.eval("set ::setup::platform"),
        "tech_lef": tcl.eval("set ::setup::tech_lef"),
        "cell_lefs": values("cell_lefs"),
        "cell_gds": values("cell_gds"),
        "macro_lefs": values("macro_lefs"),
        "macros": values("macros"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = kit_views(args.kit)
    platform = kit["platform"]

    # Technology and layer map from the platform
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEFs relative to the DEF's folder. They are given
    # here as absolute paths, so a DEF from any folder keeps its vias.
    lefs = [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit("gds.py: missing LEF %s" % path)
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds.py: no cell %s in %s" % (args.top, args.def_file))

    # Cell views from the kit's GDS, in place of the LEF abstracts
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    streams = list(kit["cell_gds"])
    black_boxes = []
    for macro in kit["macros"]:
        path = os.path.join(platform, "gds", macro + ".gds")
        if os.path.isfile(path):
            streams.append(path)
        else:
            black_boxes.append(macro)
    for path in streams:
        layout.read(path)

    # Top cell and its tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    empty_boxes = []
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index():
            continue
        if cell.is_empty():
            if cell.name in black_boxes:
                empty_boxes.append(cell.name)
            else:
                print("gds.py: cell %s has no layout" % cell.name)
                errors += 1
        if cell.parent_cells() == 0:
            print("gds.py: orphan cell %s" % cell.name)
            errors += 1
    if errors:
        sys.exit("gds.py: %d errors, %s not written" % (errors, args.out))

    for name in sorted(empty_boxes):
        print("gds.py: macro %s has no GDS in the platform, streamed as a black box" % name)

    final.write(args.out)
    print("gds.py: %s written, %d cells" % (args.out, final.cells()))


if __name__ == "__main__":
    main()
