#!/usr/bin/env python3
# ===========================================================================
# pin_segments.py: split supply pin straps of an abstract
# ===========================================================================
"""Write the supply pins of a LEF abstract as strap segments.

Each horizontal supply pin rectangle on the given layer is cut at
OFFSET + k * PITCH (macro coordinates), so that every segment holds one
crossing of the parent's straps and no cut lies under one of them. The
metal is unchanged: the segments abut and cover the strap exactly.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def cuts_between(low, high, pitch, offset):
    first = int((low - offset) // pitch) + 1
    position = offset + first * pitch
    while position < high - 1e-9:
        if position > low + 1e-9:
            yield round(position, 3)
        position += pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.lef_in).read().split("\n")
    output = []
    pin = None
    supply = False
    layer = None
    split = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, supply, layer = words[1], False, None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if not (pin and supply and layer == args.layer and match):
            output.append(line)
            continue

        indent = match.group(1)
        x0, x1 = float(match.group(2)), float(match.group(4))
        y0, y1 = match.group(3), match.group(5)
        if x1 - x0 <= float(y1) - float(y0):
            sys.exit(f"pin_segments: {pin} has a vertical {layer} shape, not expected")
        edges = [match.group(2)]
        edges += [f"{cut:.3f}" for cut in cuts_between(x0, x1, args.pitch, args.offset)]
        edges += [match.group(4)]
        for left, right in zip(edges, edges[1:]):
            output.append(f"{indent}RECT  {left} {y0} {right} {y1} ;")
        split += 1

    if split == 0:
        sys.exit(f"pin_segments: no supply pin shape on {args.layer} in {args.lef_in}")
    open(args.lef_out, "w").write("\n".join(output))
    print(f"pin_segments: {split} supply straps on {args.layer} cut every {args.pitch} um")


if __name__ == "__main__":
    main()
