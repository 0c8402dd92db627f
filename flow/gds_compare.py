#!/usr/bin/env python3
# ===========================================================================
# gds_compare.py: base layers and cell places of two steppings
# ===========================================================================

import argparse
import sys
from collections import Counter

import klayout.db as db

# ASAP7 layers below M1 (GDS layer numbers): wells, fins, gates, diffusion,
# implants, local interconnect, V0 and the threshold markers
BASE_LAYERS = {
    1: "NWELL", 2: "FIN", 3: "P_SUB", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE",
    12: "NSELECT", 13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 110: "SRAMVT",
}
SHOWN = 10


def base_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if info.layer in BASE_LAYERS}


def has_base(layout, cell, layers, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = any(not cell.shapes(index).is_empty() for index in layers.values())
    if not found:
        found = any(has_base(layout, layout.cell(child), layers, memo) for child in cell.each_child_cell())
    memo[cell.cell_index()] = found
    return found


# A placed cell is any child with base layers or none at all (a black box);
# the via cells of the routing have only metal and cuts above M1.
def placements(layout, cell, layers, memo):
    found = Counter()
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if child.is_empty() or has_base(layout, child, layers, memo):
            trans = inst.cplx_trans if inst.is_complex() else inst.trans
            found[(child.name, str(trans), inst.na, inst.nb, str(inst.a), str(inst.b))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("top")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            print(f"gds_compare: {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
    start, changed = layouts
    if abs(start.dbu - changed.dbu) > 1e-12:
        print(f"gds_compare: database units differ ({start.dbu} and {changed.dbu})")
        return 1

    lines = []
    faults = 0
    start_layers = base_layers(start)
    changed_layers = base_layers(changed)
    start_memo, changed_memo = {}, {}

    # Cell places in every cell that holds base layers, the top first
    start_top = start.cell(args.top)
    cells = [args.top] + sorted({start.cell(index).name for index in start_top.called_cells()})
    compared = 0
    for name in cells:
        start_cell = start.cell(name)
        if not changed.has_cell(name):
            if has_base(start, start_cell, start_layers, start_memo):
                lines.append(f"cell {name}: missing from the changed GDS")
                faults += 1
            continue
        changed_cell = changed.cell(name)
        if not (has_base(start, start_cell, start_layers, start_memo) or
                has_base(changed, changed_cell, changed_layers, changed_memo)):
            continue
        compared += 1
        before = placements(start, start_cell, start_layers, start_memo)
        after = placements(changed, changed_cell, changed_layers, changed_memo)
        gone = list((before - after).elements())
        new = list((after - before).elements())
        if gone or new:
            faults += 1
            lines.append(f"cell {name}: {len(gone)} placements gone, {len(new)} new")
            for label, items in (("gone", gone), ("new", new)):
                for child, trans, *_ in items[:SHOWN]:
                    lines.append(f"  {label} {child} at {trans}")

        # own shapes of the cell on each base layer
        for key in sorted(set(start_layers) | set(changed_layers)):
            region_a = db.Region(start_cell.shapes(start_layers[key])) if key in start_layers else db.Region()
            region_b = db.Region(changed_cell.shapes(changed_layers[key])) if key in changed_layers else db.Region()
            difference = region_a ^ region_b
            if not difference.is_empty():
                faults += 1
                lines.append(f"cell {name}: layer {BASE_LAYERS[key[0]]} {key[0]}/{key[1]} differs in "
                             f"{difference.count()} polygons, first at {difference.bbox()}")

    # cells with base layers that only the changed GDS holds
    changed_top = changed.cell(args.top)
    for index in changed_top.called_cells():
        cell = changed.cell(index)
        if not start.has_cell(cell.name) and has_base(changed, cell, changed_layers, changed_memo):
            faults += 1
            lines.append(f"cell {cell.name}: new in the changed GDS, with base layers")

    total = sum(placements(start, start_top, start_layers, start_memo).values())
    verdict = "FAIL" if faults else "PASS"
    summary = (f"gds_compare {verdict}: {faults} differences below M1 over {compared} cells with base layers, "
               f"{total} placements in {args.top}, {len(start_layers)} base layers")
    with open(args.report, "w") as out:
        out.write("\n".join(lines + [summary]) + "\n")
    for line in lines[:40]:
        print(line)
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
