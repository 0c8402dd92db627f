#!/usr/bin/env python3
# ===========================================================================
# bumps.py: supply bump map of the top as feed points
# ===========================================================================

import re
import sys

# ---------------------------------------------------------------------------
# Bump map (um)
# ---------------------------------------------------------------------------
BUMP_PITCH_X = 43.2      # every second M9 strap of a rail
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
    print("[power]")
    for rail, (net, xs) in enumerate(sorted(found.items())):
        # The rails' bumps alternate in both directions, like a checkerboard.
        first_x = xs[rail % 2] if len(xs) > 1 else xs[0]
        columns = [x for x in xs if (x - first_x) % BUMP_PITCH_X < 0.01 or
                   BUMP_PITCH_X - (x - first_x) % BUMP_PITCH_X < 0.01]
        rows = []
        y = BUMP_PITCH_Y / 2 + (BUMP_PITCH_Y / 2 if rail % 2 else 0)
        while y < height - PAD_SIZE / 2:
            rows.append(y)
            y += BUMP_PITCH_Y
        points = []
        for x in columns:
            for centre in rows:
                offset = -PAD_SIZE / 2
                while offset <= PAD_SIZE / 2 + 1e-9:
                    points.append(f'["{LAYER}", {x:.3f}, {centre + offset:.3f}]')
                    offset += POINT_STEP
        print(f"# {net}: {len(columns)} x {len(rows)} bumps of {PAD_SIZE:g} um")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
