#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py: placed level against floorplan and scan targets
# ===========================================================================

import json
import os
import re
import sys
import tomllib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SLVT_LIMIT = 28.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_TOLERANCE = 0.6
SLICE_GAP_LIMIT = 10.0
SOUTH_EDGE_LIMIT = 10.0
SPARE_SHARE = 2.5
SPARE_REACH = 25.0
SAMPLE_STEP = 2.0


class Checks:
    def __init__(self):
        self.rows = []

    def judge(self, name, passed, figure):
        self.rows.append((name, "pass" if passed else "FAIL", figure))

    def report(self, path):
        width = max(len(name) for name, _, _ in self.rows)
        lines = [f"{name:<{width}}  {verdict:<4}  {figure}" for name, verdict, figure in self.rows]
        failed = sum(verdict == "FAIL" for _, verdict, _ in self.rows)
        lines.append(f"{len(self.rows) - failed} passed, {failed} failed")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return failed


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def expected_edge(design, name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("opnd"):
        return "south"
    if design == "vrf_top" and (base.startswith("rp_") or base in ("reg_clk", "reg_rst_n")):
        return "west"
    return "north"


def check_pairs(checks, macros, master, channel):
    row = sorted([m for m in macros if m["master"] == master], key=lambda m: m["x0"])
    orients = sorted({m["orient"] for m in row})
    checks.judge(f"{master} orientation", set(orients) <= {"R0", "MY"}, " ".join(orients))
    checks.judge(f"{master} in one row", len({m["y0"] for m in row}) == 1,
                 f"{len(row)} macros at y {sorted({m['y0'] for m in row})}")
    faults = []
    for west, east in zip(row[0::2], row[1::2]):
        gap = east["x0"] - west["x1"]
        if west["orient"] != "MY" or east["orient"] != "R0" or abs(gap - channel) > CHANNEL_TOLERANCE:
            faults.append(f"{west['name']}/{east['name']} {west['orient']}-{east['orient']} {gap:.2f} um")
    if len(row) % 2:
        faults.append("odd count")
    checks.judge(f"{master} facing pairs", not faults,
                 "; ".join(faults) if faults else f"{len(row) // 2} pairs, channel {channel} um")


def main():
    plan_path, facts_path, report_path = sys.argv[1:4]
    with open(plan_path) as handle:
        plan = json.load(handle)
    with open(facts_path) as handle:
        facts = json.load(handle)
    design = facts["design"]
    env = os.environ
    checks = Checks()

    for failure in facts["failures"]:
        checks.judge("placement check", False, failure)

    # utilization and outline
    x0, y0, x1, y1 = facts["core"]
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = sum((m["x1"] - m["x0"]) * (m["y1"] - m["y0"]) for m in facts["macros"])
    placed = 100 * facts["cell_area"] / (core_area - macro_area)
    if design == "vrf_slice":
        target = float(env["CORE_UTILIZATION"])
        planned = (100 * (plan["cell_area"] + plan["swap_gain"]) * (1 + float(env["SPARE_SHARE"]) / 100)
                   / (core_area - macro_area))
        checks.judge("starting utilization", abs(planned - target) <= UTILIZATION_TOLERANCE,
                     f"{planned:.1f}% planned for {target:.0f}%, {placed:.1f}% placed")
    else:
        dx0, dy0, dx1, dy1 = facts["die"]
        aspect = (dx1 - dx0) / (dy1 - dy0)
        checks.judge("die aspect", abs(aspect - float(env["DIE_ASPECT"])) <= 0.3,
                     f"{dx1 - dx0:.1f} x {dy1 - dy0:.1f} um, {aspect:.2f}, {placed:.1f}% placed")
    checks.judge("keep-outs", facts["keepout_intruders"] == 0,
                 f"{facts['keepout_intruders']} cells within {env['MACRO_HALO']} um of a macro")
    share = 100 * facts["slvt"] / facts["cells"]
    checks.judge("SLVT share", share <= SLVT_LIMIT, f"{share:.1f}% of {facts['cells']} cells")

    # macros
    check_pairs(checks, facts["macros"], env["MACRO_MASTER"], float(env["MACRO_CHANNEL"]))
    if design == "vrf_top":
        blocks = sorted([m for m in facts["macros"] if m["master"] == env["BLOCK_MASTER"]],
                        key=lambda m: m["x0"])
        gaps = [b["x0"] - a["x1"] for a, b in zip(blocks, blocks[1:])]
        on_south = len({b["y0"] for b in blocks}) == 1 and blocks[0]["y0"] - facts["die"][1] < SOUTH_EDGE_LIMIT
        checks.judge("slices in a row on the south edge",
                     len(blocks) == 4 and on_south and all(0 <= g <= SLICE_GAP_LIMIT for g in gaps)
                     and all(b["orient"] == "R0" for b in blocks),
                     f"{len(blocks)} slices, gaps {' '.join(f'{g:.2f}' for g in gaps)} um")

    # pins
    misplaced = [p["name"] for p in facts["pins"]
                 if edge_of(p, facts["die"]) != expected_edge(design, p["name"])]
    checks.judge("pin sides", not misplaced,
                 f"{len(misplaced)} of {len(facts['pins'])} off their side {' '.join(misplaced[:5])}")
    clock = next(p for p in facts["pins"] if p["name"] == "clk")
    middle = (facts["die"][0] + facts["die"][2]) / 2
    checks.judge("clock at the middle of the north edge",
                 edge_of(clock, facts["die"]) == "north" and abs(clock["x"] - middle) < 2.0,
                 f"x {clock['x']:.2f} um, middle {middle:.2f} um")

    # Spare reach is the Manhattan distance from every point of the rows, where
    # logic can stand, to the nearest group. Points inside the SRAMs and their
    # keep-outs hold no logic and are reported but not held to the limit.
    share = 100 * facts["spare_area"] / facts["cell_area"]
    # The flow places more than the specification's share, because the
    # clock tree and hold repair add cells afterwards.
    checks.judge("spare share", share >= SPARE_SHARE,
                 f"{share:.2f}% of the cell area in {len(facts['spares'])} groups")
    blocks = [m for m in facts["macros"] if m["master"] == env.get("BLOCK_MASTER")]
    rows_reach = 0.0
    core_reach = 0.0
    y = y0
    while y <= y1:
        x = x0
        while x <= x1:
            if not any(b["x0"] <= x <= b["x1"] and b["y0"] <= y <= b["y1"] for b in blocks):
                nearest = min((abs(x - sx) + abs(y - sy) for sx, sy in facts["spares"]), default=1e9)
                core_reach = max(core_reach, nearest)
                if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in facts["rows"]):
                    rows_reach = max(rows_reach, nearest)
            x += SAMPLE_STEP
        y += SAMPLE_STEP
    checks.judge("spare reach", rows_reach <= SPARE_REACH,
                 f"farthest row point {rows_reach:.1f} um from a group, limit {SPARE_REACH:.0f} um, "
                 f"farthest core point {core_reach:.1f} um")

    # routing layers
    limits_path = f"signoff/{design}.limits.toml"
    with open(limits_path, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    top = routing.get("top_layer")
    checks.judge("top routing layer", env["MAX_ROUTING_LAYER"] == top,
                 f"flow {env['MAX_ROUTING_LAYER']}, specification {top}")
    high_pins = [p["name"] for p in facts["pins"] if LAYERS.index(p["layer"]) > LAYERS.index(top)]
    checks.judge("pin layers", not high_pins, f"{len(high_pins)} pins above {top}")
    supply_top = routing.get("top_supply_layer")
    grid_top = max(facts["grid_layers"], key=LAYERS.index)
    if supply_top:
        checks.judge("top supply layer", grid_top == supply_top, f"grid up to {grid_top}, specification {supply_top}")
    else:
        checks.judge("top supply layer", grid_top == "M9", f"grid up to {grid_top}")

    # scan
    planned_chains = {}
    for entry in env["SCAN_CHAINS"].split():
        domain, indices = entry.split(":")
        for index in indices.split(","):
            planned_chains[int(index)] = domain
    found = {chain["index"]: chain for chain in facts["chains"] if chain["index"] in planned_chains}
    missing = sorted(set(planned_chains) - {i for i, c in found.items() if c["length"] > 0})
    checks.judge("scan chain count", not missing,
                 f"{len(found) - len(missing)} of {len(planned_chains)}, missing {missing}")
    mixed = [i for i, c in found.items() if c["domains"] != [planned_chains[i]]]
    checks.judge("scan chain domains", not mixed, f"chains off their domain: {mixed}")
    on_sync = [i for i, c in found.items() if c["ends_on_sync"]]
    checks.judge("scan chain ends", not on_sync, f"chains ending on a synchronizer: {on_sync}")
    for domain in sorted(set(planned_chains.values())):
        lengths = [found[i]["length"] for i in found if planned_chains[i] == domain]
        if lengths:
            checks.judge(f"scan chain lengths {domain}", max(lengths) - min(lengths) <= 1,
                         f"{min(lengths)} to {max(lengths)} flops")

    sys.exit(1 if checks.report(report_path) else 0)


if __name__ == "__main__":
    main()
