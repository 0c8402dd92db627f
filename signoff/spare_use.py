#!/usr/bin/env python3
# ===========================================================================
# spare_use.py: spare cells taken by a metal-only change
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
FLOP = "SDFHx1"

# Pins of a spare flop that are wired before any change
FLOP_FIXED_PINS = {"CLK", "SE", "SI", "QN"}


class Failure(Exception):
    pass


def statements(path, section):
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                return
            if not inside:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    if not inside:
        raise Failure(f"{path} has no {section} section")


def read_def(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[words[1]] = (words[2], place.groups() if place else None)
    pins = defaultdict(dict)
    for text in statements(path, "NETS"):
        words = text.split()
        if words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
            if inst != "PIN":
                pins[inst][pin] = net
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the A0 layout")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--gates", type=int, required=True, help="most spare gates the change may take")
    parser.add_argument("--flops", type=int, required=True, help="most spare flops the change may take")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        start_cells, start_pins = read_def(args.start)
        cells, pins = read_def(args.changed)
    except (Failure, OSError) as failure:
        print(f"spare_use: {failure}")
        return 1

    # Cells: none added, removed, resized or moved. A spare flop that a new
    # register takes carries that register's name, so a name that only one
    # side has is paired by master and place first.
    places = {(master, place): name for name, (master, place) in cells.items() if name not in start_cells}
    renamed = {}
    for name, (master, place) in start_cells.items():
        if name not in cells and SPARE.match(name) and (master, place) in places:
            renamed[name] = places.pop((master, place))
    for old, new in renamed.items():
        cells[old] = cells.pop(new)
        pins[old] = pins.pop(new, {})
    added = sorted(set(cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(cells))
    resized = sorted(name for name in set(cells) & set(start_cells) if cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in set(cells) & set(start_cells) if cells[name][1] != start_cells[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        verdict = "PASS" if not names else "FAIL"
        failed |= bool(names)
        lines.append(f"{args.name}_cells_{label:<8} {verdict}  {len(names)}" +
                     (f" ({', '.join(names[:5])})" if names else ""))

    # A spare is taken when one of its inputs has left its group's tie net
    ties = {}
    for name, (master, _) in cells.items():
        match = SPARE.match(name)
        if match and match.group(3).startswith("TIELO"):
            ties[match.group(1)] = start_pins.get(name, {}).get("L")
    used = Counter()
    taken = []
    for name in sorted(cells):
        match = SPARE.match(name)
        if not match or match.group(3).startswith("TIE"):
            continue
        group, kind = match.group(1), match.group(3)
        tie = ties.get(group)
        if tie is None:
            print(f"spare_use: group {group} has no tie cell")
            return 1
        inputs = {pin: net for pin, net in start_pins.get(name, {}).items() if net == tie}
        if kind == FLOP:
            inputs = {pin: net for pin, net in inputs.items() if pin not in FLOP_FIXED_PINS}
        if any(pins.get(name, {}).get(pin) != tie for pin in inputs):
            used[kind] += 1
            taken.append(name)

    flops = used[FLOP]
    gates = sum(used.values()) - flops
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
    for label, count, limit in (("spare_gates", gates, args.gates), ("spare_flops", flops, args.flops)):
        verdict = "PASS" if count <= limit else "FAIL"
        failed |= count > limit
        lines.append(f"{args.name}_{label:<14} {verdict}  {count} against at most {limit}")
    lines.append(f"taken: {kinds or 'none'}")
    lines.extend(f"  {name}" + (f" (now {renamed[name]})" if name in renamed else "") for name in taken)

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
