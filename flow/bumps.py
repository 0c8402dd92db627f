#!/usr/bin/env python3
# ===========================================================================
# bumps.py: supply bump map of the top as feed points
# ===========================================================================

import re
import sys

# ---------------------------------------------------------------------------
# Bump map (um)
# ---------------------------------------------------------------------------
BUMP_PITCH_X = 43.2      # each rail, every fourth M9 strap
BUMP_PITCH_Y = 50.0
PAD_SIZE = 16.0
POINT_STEP = 4.0
LAYER = "M9"


def straps(def_path):
    """Centre x of each rail's straps on the top layer, and the die size."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = float(die.group(3)) / units, float(die.group(4)) / units
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        xs = {float(x) / units for x in re.findall(rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", block)}
        if xs:
            found[net] = sorted(xs)
    return found, width, height


def main():
    def_path = sys.argv[1]
    found, width, height = straps(def_path)
    # Rows and columns are spread evenly over the die. Both rails share each
    # row, their columns alternating half a column pitch apart, and the
    # rails swap places from row to row, so that each rail reaches both
    # east and west edges.
    rows = max(1, round(height / BUMP_PITCH_Y))
    columns = max(1, -(-width // BUMP_PITCH_X))
    centres_y = [(row + 0.5) * height / rows for row in range(rows)]
    print("[power]")
    for rail, (net, xs) in enumerate(sorted(found.items())):
        points = []
        for column in range(int(columns)):
            for row, centre in enumerate(centres_y):
                place = (column + 0.25 + 0.5 * ((rail + row) % 2)) * width / columns
                x = min(xs, key=lambda strap: abs(strap - place))
                offset = -PAD_SIZE / 2
                while offset <= PAD_SIZE / 2 + 1e-9:
                    points.append(f'["{LAYER}", {x:.3f}, {centre + offset:.3f}]')
                    offset += POINT_STEP
        print(f"# {net}: {int(columns)} x {rows} bumps of {PAD_SIZE:g} um")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
