#!/usr/bin/env python3
# ===========================================================================
# grid_drop.py: top grid drop with the slices' current spread
# ===========================================================================

# Sign-off's own drop check draws a hardened block's current into each of
# its pin straps at the block's centre. This check spreads each slice's
# current over its area instead, as the slice's own grid delivers it, and
# solves the top's M8 and M9 mesh from the bumps. The layers below M8 add
# the drop of one strap pitch, worked out in closed form.

import argparse
import json
import re
import sys
import tomllib

import numpy

# ---------------------------------------------------------------------------
# Limits and technology
# ---------------------------------------------------------------------------
TOP_SHARE_PCT = 1.5          # the top's part of the 2% drop limit
SUPPLY_V      = 0.7
CUT_PITCH     = 0.08         # V6 and V7 arrays of the grid


class Failure(Exception):
    pass


def sheet_resistances(platform):
    """Ohms a square from the platform's per-micron values at minimum width."""
    widths = {}
    layer = None
    for line in open(f"{platform}/lef/asap7_tech_1x_201209.lef"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
    per_square = {}
    cuts = {}
    for line in open(f"{platform}/setRC.tcl"):
        found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
        if found:
            per_square[found[1]] = float(found[2]) * 1e3 * widths[found[1]]
        found = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if found:
            cuts[found[1]] = float(found[2]) * 1e3
    for needed in ("M6", "M7", "V6", "V7"):
        if needed not in per_square and needed not in cuts:
            raise Failure(f"{platform}/setRC.tcl gives no resistance for {needed}")
    # The kit gives M8 and M9 none: they take M7's, as the layers below do
    per_square.setdefault("M8", per_square["M7"])
    per_square.setdefault("M9", per_square["M7"])
    return per_square, cuts


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    slices = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"- u_slice\d+ vrf_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            shape = (float(width) / units, float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units)
            straps.setdefault(net, {}).setdefault(layer, []).append(shape)
    return die, slices, straps


def slice_pins(lef_path):
    """Size of the slice and its M6 supply straps: net -> list of (y centre, width)."""
    text = open(lef_path).read()
    size = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
    pins = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S)
        if not body:
            raise Failure(f"{lef_path} has no pin {net}")
        rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body[1].split("LAYER M6")[-1])
        pins[net] = sorted(((float(b) + float(d)) / 2, float(d) - float(b)) for a, b, c, d in rects)
    return size, pins


def lines(straps, layer, vertical, length):
    """Centres and widths of the straps of one layer that span at least length."""
    found = {}
    for width, x1, y1, x2, y2 in straps.get(layer, []):
        if vertical and x1 == x2 and abs(y2 - y1) >= length:
            found[x1] = width
        if not vertical and y1 == y2 and abs(x2 - x1) >= length:
            found[y1] = width
    return sorted(found.items())


# ---------------------------------------------------------------------------
# Mesh of M8 and M9 from the bumps
# ---------------------------------------------------------------------------
def mesh_drop(die, columns, rows, sources, density, ohms):
    """Worst drop (V) of the M9 columns and M8 rows, and the node it is at."""
    xs = [x for x, _ in columns]
    ys = [y for y, _ in rows]
    count = len(xs) * len(ys)
    if count == 0:
        raise Failure("no M8 or M9 straps span the die")
    conductance = numpy.zeros((count, count))
    current = numpy.zeros(count)

    def node(i, j):
        return i * len(ys) + j

    def join(a, b, siemens):
        conductance[a, a] += siemens
        conductance[b, b] += siemens
        conductance[a, b] -= siemens
        conductance[b, a] -= siemens

    for i, (x, width9) in enumerate(columns):
        for j, (y, width8) in enumerate(rows):
            left = (x - xs[i - 1]) / 2 if i else x - die[0]
            right = (xs[i + 1] - x) / 2 if i + 1 < len(xs) else die[2] - x
            below = (y - ys[j - 1]) / 2 if j else y - die[1]
            above = (ys[j + 1] - y) / 2 if j + 1 < len(ys) else die[3] - y
            current[node(i, j)] = density(x, y) * (left + right) * (below + above)
            if i + 1 < len(xs):
                join(node(i, j), node(i + 1, j), width8 / (ohms["M8"] * (xs[i + 1] - x)))
            if j + 1 < len(ys):
                join(node(i, j), node(i, j + 1), width9 / (ohms["M9"] * (ys[j + 1] - y)))
    fed = numpy.zeros(count, dtype=bool)
    for x, y in sources:
        i = min(range(len(xs)), key=lambda k: abs(xs[k] - x))
        if abs(xs[i] - x) > columns[i][1]:
            raise Failure(f"bump point ({x}, {y}) lies on no M9 strap of its net")
        j = min(range(len(ys)), key=lambda k: abs(ys[k] - y))
        fed[node(i, j)] = True
    if not fed.any():
        raise Failure("no bump point lies on the grid")
    free = ~fed
    volts = numpy.zeros(count)
    volts[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], current[free])
    worst = int(volts.argmax())
    return volts, xs, ys, worst, current.sum()


# ---------------------------------------------------------------------------
# Drop below M8 over a slice, for one strap pitch
# ---------------------------------------------------------------------------
def slice_local(slice_amps, size, pins, m7, m8_pitch, ohms, cuts):
    """M6 between M7 straps, the V6 arrays, M7 between M8 straps and the V7 arrays."""
    width, height = size
    if not m7:
        raise Failure("no M7 straps over the slices")
    m7_pitch = (m7[-1][0] - m7[0][0]) / (len(m7) - 1) if len(m7) > 1 else width
    m7_width = m7[0][1]
    strap_amps = slice_amps / len(pins)
    m6_width = pins[0][1]
    m6_pitch = height / len(pins)
    along_m6 = strap_amps / width * (ohms["M6"] / m6_width) * m7_pitch ** 2 / 8
    crossing_amps = strap_amps * m7_pitch / width
    v6_cuts = max(1, int(m6_width / CUT_PITCH)) * max(1, int(m7_width / CUT_PITCH))
    through_v6 = crossing_amps * cuts["V6"] / v6_cuts
    m7_amps = slice_amps * m7_pitch / width
    along_m7 = m7_amps / height * (ohms["M7"] / m7_width) * m8_pitch ** 2 / 8
    v7_amps = m7_amps * m8_pitch / height
    through_v7 = v7_amps * cuts["V7"] / (max(1, int(m7_width / CUT_PITCH)) * max(1, int(1.0 / CUT_PITCH)))
    return {"M6": along_m6, "V6": through_v6, "M7": along_m7, "V7": through_v7,
            "m6_pitch": m6_pitch, "m7_pitch": m7_pitch}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def figure(report_path, name):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        raise Failure(f"{report_path}: {error}")
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Failure(f"{report_path} has no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    ohms, cuts = sheet_resistances(args.platform)
    die, slices, straps = read_def(args.def_path)
    size, pins = slice_pins(args.slice_lef)
    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    if len(slices) != 4:
        raise Failure(f"{len(slices)} slices in {args.def_path}, not 4")

    slice_mw = figure(args.slice_report, "power_mw")
    top_mw = figure(args.top_report, "power_mw")
    slice_amps = slice_mw / 1e3 / SUPPLY_V
    own_amps = (top_mw - len(slices) * slice_mw) / 1e3 / SUPPLY_V
    if own_amps <= 0:
        raise Failure(f"top power {top_mw} mW is not above its slices' {len(slices) * slice_mw} mW")
    slice_area = size[0] * size[1]
    own_area = (die[2] - die[0]) * (die[3] - die[1]) - len(slices) * slice_area

    def density(x, y):
        for sx, sy in slices:
            if sx <= x <= sx + size[0] and sy <= y <= sy + size[1]:
                return slice_amps / slice_area
        return own_amps / own_area

    worst = 0.0
    print(f"{'net':<5} {'mesh mV':>8} {'below M8 mV':>12} {'total mV':>9} {'share':>7}  at")
    for net in ("VDD", "VSS"):
        if net not in straps or net not in sources:
            raise Failure(f"{net} has no straps in {args.def_path} or no sources in {args.config}")
        columns = lines(straps[net], "M9", True, 0.9 * (die[3] - die[1]))
        rows = lines(straps[net], "M8", False, 0.9 * (die[2] - die[0]))
        if len(rows) < 2 or len(columns) < 2:
            raise Failure(f"{net}: {len(columns)} M9 and {len(rows)} M8 straps span the die")
        points = [(x, y) for layer, x, y in sources[net] if layer == "M9"]
        volts, xs, ys, node, total = mesh_drop(die, columns, rows, points, density, ohms)
        m8_pitch = (rows[-1][0] - rows[0][0]) / (len(rows) - 1)
        m7 = lines(straps[net], "M7", True, 0.9 * size[1])
        local = slice_local(slice_amps, size, pins[net], m7, m8_pitch, ohms, cuts)
        below = local["M6"] + local["V6"] + local["M7"] + local["V7"]
        # worst over the slices' nodes, where the local drop adds
        over_slice = [k for k in range(len(volts))
                      if density(xs[k // len(ys)], ys[k % len(ys)]) == slice_amps / slice_area]
        node = max(over_slice, key=lambda k: volts[k])
        total_v = volts[node] + below
        share = 100 * total_v / SUPPLY_V
        worst = max(worst, share)
        print(f"{net:<5} {1e3 * volts[node]:8.2f} {1e3 * below:12.2f} {1e3 * total_v:9.2f} {share:6.2f}%"
              f"  ({xs[node // len(ys)]:.1f}, {ys[node % len(ys)]:.1f})")
        print(f"      {len(columns)} M9 and {len(rows)} M8 straps, {len(points)} bump points, "
              f"{1e3 * total:.0f} mA; below M8: M6 {1e3 * local['M6']:.2f}, V6 {1e3 * local['V6']:.2f}, "
              f"M7 {1e3 * local['M7']:.2f}, V7 {1e3 * local['V7']:.2f} mV (M7 every {local['m7_pitch']:.1f} um)")
    verdict = "pass" if worst <= TOP_SHARE_PCT else "FAIL"
    print(f"grid drop {verdict}: {worst:.2f}% against {TOP_SHARE_PCT}%")
    return 0 if worst <= TOP_SHARE_PCT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"grid drop FAIL: {error}")
        sys.exit(1)
