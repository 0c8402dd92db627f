#!/usr/bin/env python3
# ===========================================================================
# floorplan.py: die, macro rows and pin plan of each level
# ===========================================================================

import json
import math
import os
import re
import sys

# ---------------------------------------------------------------------------
# Grids of the kit (um)
# ---------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# smallest step that keeps M3, M5, M7 and the sites of a placed block on
# the tracks of its parent
BLOCK_STEP_X = 1.728
BLOCK_STEP_Y = 0.54
# macro origins on rows and on the M4 tracks that their pins lie on
MACRO_STEP_Y = 2.16
# centre of a pin of the least length, from the die edge
PIN_INSET = 0.04
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is missing")
    return kind(os.environ[name])


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Plan:
    def __init__(self):
        self.lines = []
        self.used = {}

    def emit(self, line):
        self.lines.append(line)

    def macro(self, name, x, y, orient):
        self.emit(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                  f"-orientation {orient} -exact")

    def blockage(self, x0, y0, x1, y1, density):
        """Placement blockage that leaves global placement the given density."""
        self.emit(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} "
                  f"-max_density {density:g}")

    def pin(self, name, layer, edge, position, die):
        """Put one port on an edge at the free track nearest to position."""
        offset, pitch = TRACKS[layer]
        used = self.used.setdefault(edge, set())
        track = round((position - offset) / pitch)
        for step in range(0, 4000):
            for candidate in (track + step, track - step):
                if candidate not in used and candidate - 1 not in used and candidate + 1 not in used:
                    track = candidate
                    break
            else:
                continue
            break
        used.add(track)
        coordinate = offset + track * pitch
        width, height = die
        inset = PIN_INSET
        location = {"north": (coordinate, height - inset), "south": (coordinate, inset),
                    "west": (inset, coordinate), "east": (width - inset, coordinate)}[edge]
        self.emit(f"place_pin -pin_name {{{name}}} -layer {layer} "
                  f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")

    def spread(self, names, layer, edge, start, end, die, skip=None):
        """Spread ports evenly in the given order between start and end."""
        if not names:
            return
        pitch = (end - start) / len(names)
        for index, name in enumerate(names):
            position = start + (index + 0.5) * pitch
            if skip is not None and abs(position - skip) < pitch:
                position += pitch if position >= skip else -pitch
            self.pin(name, layer, edge, position, die)

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def ordered(ports, base):
    """Ports of one bus, lowest bit first."""
    bits = [port for port in ports if bit_key(port)[0] == base]
    return sorted(bits, key=lambda port: bit_key(port)[1])


def interleave(*buses):
    names = []
    for bits in zip(*buses):
        names.extend(bits)
    return names


def pairs_of(macros):
    """Group the macros of a bank by the shortest common instance path."""
    for depth in range(1, 4):
        groups = {}
        for macro in macros:
            parent = re.split(r"[./]", macro["name"])
            groups.setdefault(".".join(parent[:-depth]), []).append(macro)
        if all(len(group) == 2 for group in groups.values()):
            return [sorted(groups[key], key=lambda m: natural_key(m["name"]))
                    for key in sorted(groups, key=natural_key)]
    flat = sorted(macros, key=lambda m: natural_key(m["name"]))
    return [flat[index:index + 2] for index in range(0, len(flat), 2)]


def facing_row(plan, pairs, width, channel, x0, x1, y):
    """One row of facing pairs spread evenly over x0..x1: west MY, east R0."""
    pair_width = 2 * width + channel
    gap = (x1 - x0 - len(pairs) * pair_width) / len(pairs)
    if gap < 0:
        sys.exit("floorplan: the macro row is wider than the core")
    x = x0 + gap / 2
    placed = []
    for west, east in pairs:
        west_x = snap_down(x, BLOCK_STEP_X / 4)
        east_x = snap_up(west_x + width + channel, BLOCK_STEP_X / 4)
        plan.macro(west["name"], west_x, y, "MY")
        plan.macro(east["name"], east_x, y, "R0")
        placed.append((west_x, east_x))
        x += pair_width + gap
    return placed


# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
def plan_slice(facts, plan):
    utilization = setting("CORE_UTILIZATION") / 100
    aspect = setting("CORE_ASPECT")
    spare = setting("SPARE_SHARE") / 100
    margin = setting("CORE_MARGIN")
    channel = setting("MACRO_CHANNEL")
    halo = setting("MACRO_HALO")
    south_share = setting("SOUTH_SHARE")
    macro_master = setting("MACRO_MASTER", str)

    macros = [m for m in facts["macros"] if m["master"] == macro_master]
    if len(macros) != 8:
        sys.exit(f"floorplan: found {len(macros)} {macro_master}, expected 8")
    width = macros[0]["width"]
    height = macros[0]["height"]

    # core from the scanned cell area and spares at the starting utilization
    cell_area = (facts["cell_area"] + facts["swap_gain"]) * (1 + spare)
    macro_area = sum(m["width"] * m["height"] for m in macros)
    core_area = cell_area / utilization + macro_area
    row_width = 8 * width + 4 * channel + 8 * halo
    core_width = max(math.sqrt(core_area / aspect), row_width)
    die_width = snap_up(core_width + 2 * margin, BLOCK_STEP_X)
    die_height = snap_up(core_area / (die_width - 2 * margin) + 2 * margin, BLOCK_STEP_Y)
    die = (die_width, die_height)
    plan.emit(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
              f"-core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}} "
              f"-site asap7sc7p5t")
    plan.emit("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
    print(f"floorplan: cells {facts['cells']}, cell area {facts['cell_area']:.0f} um2, "
          f"planned {cell_area:.0f} um2 with scan and spares")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, utilization "
          f"{100 * cell_area / ((die_width - 2 * margin) * (die_height - 2 * margin) - macro_area):.1f}%")

    # macro row between the north (issue, arbiter, queues) and south (slots,
    # crossbar, operand registers) bands
    core_height = die_height - 2 * margin
    south_band = (core_height - height - 2 * halo) * south_share
    row_y = snap_down(margin + south_band + halo, MACRO_STEP_Y)
    placed = facing_row(plan, pairs_of(macros), width, channel, margin, die_width - margin, row_y)

    # The read data of a bank leaves its two macros on M4 along the lower
    # part of the channel and turns south there, so that part and the
    # channel's mouth are kept sparse. The upper part keeps the write
    # queues next to the write-data pins.
    read_span = setting("READ_PIN_SPAN")
    mouth = setting("CHANNEL_MOUTH")
    for west_x, east_x in placed:
        plan.blockage(west_x + width, row_y - mouth, east_x, row_y + read_span,
                      setting("CHANNEL_DENSITY"))

    # pins
    ports = [p["name"] for p in facts["ports"]]
    # Issue and write-back come from the top's ports right above, so they
    # take the flanks. Load returns, LDS-direct values and the reset come
    # from the middle of the top and take the middle third, to keep the
    # worst of the four slices as near as the best.
    wb_data = ordered(ports, "wb_data")
    west = (["issue_accept"] + ordered(ports, "issue_op") + ["issue_stall"]
            + wb_data[:len(wb_data) // 2] + ["scan_en"]
            + interleave(ordered(ports, "scan_in"), ordered(ports, "scan_out")))
    middle = (["ld_valid"] + ordered(ports, "ld_wave") + ordered(ports, "ld_vgpr")
              + ordered(ports, "ld_quarter") + ["ld_ready"] + ordered(ports, "ld_data")
              + ["ldsd_req_valid"] + ordered(ports, "ldsd_req_addr")
              + ["ldsd_valid"] + ordered(ports, "ldsd_data") + ["rst_n", "replay_event"])
    east = (["wb_valid"] + ordered(ports, "wb_wave") + ordered(ports, "wb_vgpr")
            + ordered(ports, "wb_quarter") + wb_data[len(wb_data) // 2:])
    north = west + middle + east
    south = (["opnd_valid"] + ordered(ports, "opnd_tag")
             + interleave(ordered(ports, "opnd0_data"), ordered(ports, "opnd1_data"),
                          ordered(ports, "opnd2_data")))
    placed = set(north) | set(south) | {"clk"}
    missing = [p for p in ports if p not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing[:10])}")
    layer = setting("PIN_LAYER_NS", str)
    third = (die_width - 2 * margin) / 3
    plan.pin("clk", layer, "north", die_width / 2, die)
    plan.spread(west, layer, "north", margin, margin + third, die)
    plan.spread(middle, layer, "north", margin + third, margin + 2 * third, die, skip=die_width / 2)
    plan.spread(east, layer, "north", margin + 2 * third, die_width - margin, die)
    plan.spread(south, layer, "south", margin, die_width - margin, die)


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def plan_top(facts, plan):
    aspect = setting("DIE_ASPECT")
    margin = setting("CORE_MARGIN")
    slice_gap = setting("SLICE_GAP")
    channel = setting("MACRO_CHANNEL")
    halo = setting("MACRO_HALO")
    south_share = setting("SOUTH_SHARE")
    macro_master = setting("MACRO_MASTER", str)
    block_master = setting("BLOCK_MASTER", str)
    layer = setting("PIN_LAYER_NS", str)
    side_layer = setting("PIN_LAYER_EW", str)

    slices = sorted([m for m in facts["macros"] if m["master"] == block_master],
                    key=lambda m: natural_key(m["name"]))
    lds = [m for m in facts["macros"] if m["master"] == macro_master]
    if len(slices) != 4 or len(lds) != 16:
        sys.exit(f"floorplan: found {len(slices)} {block_master} and {len(lds)} {macro_master}")
    slice_width = slices[0]["width"]
    slice_height = slices[0]["height"]
    gap = snap_up(slice_gap, BLOCK_STEP_X)
    if gap > 10.0:
        sys.exit(f"floorplan: slice gap {gap:.3f} um is over 10 um")

    # die: four slices in a row on the south edge, three times as wide as tall
    left = snap_up(margin, BLOCK_STEP_X)
    die_width = snap_up(2 * left + 4 * slice_width + 3 * gap, BLOCK_STEP_X)
    die_height = snap_up(die_width / aspect, BLOCK_STEP_Y)
    die = (die_width, die_height)
    plan.emit(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
              f"-core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}} "
              f"-site asap7sc7p5t")
    plan.emit("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, own cells {facts['cells']}, "
          f"cell area {facts['cell_area']:.0f} um2")

    # rows under the slices hold the top's operand port buffers
    slice_y = snap_up(margin + setting("PORT_BAND"), BLOCK_STEP_Y)
    slice_x = {}
    for index, block in enumerate(slices):
        x = left + index * (slice_width + gap)
        slice_x[block["name"]] = x
        plan.macro(block["name"], x, slice_y, "R0")

    # LDS row of facing pairs, centred, crossbar band below and request band above
    lds_width = lds[0]["width"]
    lds_height = lds[0]["height"]
    free_y0 = slice_y + slice_height + halo
    free_y1 = die_height - margin
    row_y = snap_down(free_y0 + (free_y1 - free_y0 - lds_height - halo) * south_share, MACRO_STEP_Y)
    pair_pitch = 2 * lds_width + 2 * channel
    row_span = 8 * pair_pitch
    facing_row(plan, pairs_of(sorted(lds, key=lambda m: natural_key(m["name"]))), lds_width, channel,
               (die_width - row_span) / 2, (die_width + row_span) / 2, row_y)

    # ports over their slice pins
    pin_at = facts["masters"][block_master]
    ports = {p["name"]: p for p in facts["ports"]}
    placed = set()
    accept_x = {}
    shared = {}
    for block in slices:
        for net in block["pins"].values():
            shared[net] = shared.get(net, 0) + 1
    for block in slices:
        for pin, net in block["pins"].items():
            if pin == "issue_accept":
                accept_x[block["name"]] = slice_x[block["name"]] + pin_at[pin][0]
            if net not in ports or shared[net] > 1:
                continue
            x, y = pin_at[pin]
            edge = "south" if y < slice_height / 2 else "north"
            plan.pin(net, layer, edge, slice_x[block["name"]] + x, die)
            placed.add(net)

    # per-slice handshake beside that slice's issue pins
    for index, block in enumerate(slices):
        for base in ("issue_valid", "issue_ready"):
            name = f"{base}[{index}]"
            if name in ports and name not in placed:
                plan.pin(name, layer, "north", accept_x[block["name"]], die)
                placed.add(name)

    west = [n for n in ports if n.startswith("rp_") or n in ("reg_clk", "reg_rst_n")]
    west = sorted(west, key=lambda n: (n != "reg_clk", bit_key(n)[0], bit_key(n)[1]))
    plan.spread(west, side_layer, "west", margin, die_height - margin, die)
    placed |= set(west)

    # vector memory and the rest over the LDS row
    rest = [n for n in ports if n not in placed and n != "clk"]
    vmem = sorted([n for n in rest if n.startswith("vmem_")], key=lambda n: (bit_key(n)[0], bit_key(n)[1]))
    other = sorted([n for n in rest if not n.startswith("vmem_")], key=natural_key)
    plan.pin("clk", layer, "north", die_width / 2, die)
    if "rst_n" in other:
        other.remove("rst_n")
        plan.pin("rst_n", layer, "north", die_width / 2 + 1.0, die)
    plan.spread(vmem + other, layer, "north", (die_width - row_span) / 2, (die_width + row_span) / 2,
                die, skip=die_width / 2)


def main():
    facts_path, plan_path = sys.argv[1:3]
    with open(facts_path) as handle:
        facts = json.load(handle)
    plan = Plan()
    if facts["design"] == "vrf_slice":
        plan_slice(facts, plan)
    elif facts["design"] == "vrf_top":
        plan_top(facts, plan)
    else:
        sys.exit(f"floorplan: no plan for {facts['design']}")
    plan.write(plan_path)


if __name__ == "__main__":
    main()
