#!/usr/bin/env python3
# ===========================================================================
# gds.py: final GDS from the routed DEF and cell layouts
# ===========================================================================

import os
import re
import sys

import klayout.db as db


def main():
    tech_file, out_file, def_file, design = sys.argv[1:5]
    lefs = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # The technology file names its LEFs relative to where it is read from,
    # so the full list is given here and vias keep their shapes.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, gds_options)

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(design).copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.name != design and cell.is_empty():
            if allow_empty.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
    final.write(out_file)
    print(f"gds: wrote {out_file}, {sum(1 for _ in final.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
