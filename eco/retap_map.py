#!/usr/bin/env python3
# ===========================================================================
# retap_map.py: carry spare-map taps onto a new netlist
# ===========================================================================

"""Move the taps of a spare-cell map onto the nets of a new netlist by function."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import metal_eco as eco  # noqa: E402

KIT_LIBRARIES = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LINE_KINDS = ("tap", "gate", "check", "load", "near", "assume", "late")
TAP = re.compile(r"^(\s*tap\s+)(\S+)(\s+)(\S+)(.*)$", re.S)

# A register that the ECO adds is named after its register with this
# suffix, so it is in neither netlist and its taps stay as written.
NEW_REGISTER = "$_NEW_"


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

def read_map(path):
    lines = open(path).read().splitlines(keepends=True)
    taps, gates, checks = [], [], []
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in LINE_KINDS:
            raise Failure(f"{path}:{number + 1}: unknown line kind {words[0]}")
        if words[0] == "gate" and len(words) >= 4:
            gates.append((words[1], words[2], words[3:]))
        elif words[0] == "check" and len(words) >= 4 and words[2] == "=":
            checks.append(words[1])
        elif words[0] in ("gate", "check"):
            raise Failure(f"{path}:{number + 1}: {words[0]} line not understood")
        if words[0] != "tap":
            continue
        match = TAP.match(line)
        if len(words) != 3 or not match:
            raise Failure(f"{path}:{number + 1}: a tap line takes a name and one place")
        kind, _, where = words[2].partition(":")
        if kind not in ("net", "pin", "inv") or not where:
            raise Failure(f"{path}:{number + 1}: tap {words[1]} has no net:, pin: or inv: place")
        if kind != "net" and "/" not in where:
            raise Failure(f"{path}:{number + 1}: tap {words[1]} names no INSTANCE/PIN")
        taps.append({"line": number, "name": words[1], "spec": words[2], "kind": kind, "where": where})
    if not checks:
        raise Failure(f"{path}: no check line names the output of the map")
    return lines, taps, gates, checks


# ---------------------------------------------------------------------------
# Netlist with signatures
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, path, top, library):
        self.path = path
        self.netlist = eco.read_verilog(path, top)
        self.library = library
        self.model = eco.Model(self.netlist, library, {}, [], lambda name: False)
        self.values = self.model.simulate()
        self.loads = self.netlist.loads(library)
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)
        self.plain_names = {eco.plain(name): name for name in self.netlist.instances}

    def instance(self, name):
        return self.netlist.instances.get(self.plain_names.get(eco.plain(name), name))

    def signature(self, net):
        if net.startswith("1'b"):
            return eco.MASK if net.endswith("1") else 0
        return self.values.get(net)

    def driver_cell(self, net):
        source = self.model.driver.get(net)
        if source is None:
            return "none"
        if source[0] == "port":
            return "port"
        master = self.netlist.instances[source[0]].master
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    # Buffers and hold buffers make a copy, which is told apart from the
    # gate, flop, macro or port that makes the value.
    def driver_kind(self, net):
        cell = self.driver_cell(net)
        if cell.startswith(("BUF", "HB")):
            return "copy"
        source = self.model.driver.get(net)
        if cell == "port":
            return "port"
        if source is not None and self.model.kinds.get(source[0]) in ("state", "box"):
            return "source"
        return "logic"

    def load_count(self, net):
        return len(self.loads.get(net, ()))

    def describe(self, net):
        return f"{net} ({self.driver_cell(net)}, {self.load_count(net)} loads)"

    def tap_net(self, kind, where):
        if kind == "net":
            return where if where in self.values else None
        instance_name, _, pin = where.rpartition("/")
        inst = self.instance(instance_name)
        if inst is None or pin not in inst.pins:
            return None
        net = inst.pins[pin]
        if kind == "inv":
            for load, load_pin in self.loads.get(net, ()):
                inverter = self.netlist.instances[load]
                if inverter.master.startswith("INV") and load_pin == "A" and "Y" in inverter.pins:
                    return inverter.pins["Y"]
            return None
        return net


def check_signature(tap, value, minimum):
    if value in (0, eco.MASK):
        raise Failure(f"tap {tap['name']} ({tap['spec']}) is constant {int(value != 0)} on every vector")
    ones = eco.popcount(value)
    if ones < minimum or eco.VECTORS - ones < minimum:
        raise Failure(f"tap {tap['name']} ({tap['spec']}) is {ones} of {eco.VECTORS} vectors high, "
                      f"too rare to tell nets apart")


# ---------------------------------------------------------------------------
# Tap moves
# ---------------------------------------------------------------------------

# A tap with a care signal is compared only where that signal is high. A
# net equal to it everywhere still goes ahead of one equal only there.
def move_net_tap(tap, old, new, minimum, care=None):
    net = tap["where"]
    if net not in old.values:
        raise Failure(f"tap {tap['name']}: net {net} is not driven in {old.path}")
    value = old.values[net]
    check_signature(tap, value, minimum)
    exact = set(new.by_value.get(value, []))
    candidates = list(exact)
    if care is not None:
        candidates += [other for other, other_value in new.values.items()
                       if other not in exact and not (other_value ^ value) & care[1]]
    if not candidates:
        complements = len(new.by_value.get(value ^ eco.MASK, []))
        raise Failure(f"tap {tap['name']} ({tap['spec']}): no net of {new.path} has its function "
                      f"({complements} carry its complement)")
    kind = old.driver_kind(net)
    ranked = sorted(candidates, key=lambda other: (other not in exact, new.driver_kind(other) != kind,
                                                   new.load_count(other), other))

    def label(other):
        notes = [] if new.driver_kind(other) == kind else ["other kind"]
        if other not in exact:
            notes.append(f"equal only where {care[0]} is high")
        return new.describe(other) + "".join(f", {note}" for note in notes)
    note = "" if ranked[0] in exact else f" (equal where {care[0]} is high)"
    return {"spec": f"net:{ranked[0]}", "was": old.describe(net), "kind": kind, "note": note,
            "candidates": [label(other) for other in ranked]}


def move_pin_tap(tap, old, new, minimum):
    old_net = old.tap_net(tap["kind"], tap["where"])
    instance_name, _, pin = tap["where"].rpartition("/")
    if old_net is None and instance_name.endswith(NEW_REGISTER) and old.instance(instance_name) is None:
        if new.instance(instance_name) is not None:
            raise Failure(f"tap {tap['name']}: {instance_name} is an ECO register but the new netlist has it")
        return {"spec": tap["spec"], "was": "ECO register", "kind": "new",
                "candidates": ["kept, in neither netlist (not checked)"]}
    if old_net is None:
        raise Failure(f"tap {tap['name']} ({tap['spec']}) is not found in {old.path}")
    value = old.values[old_net]
    check_signature(tap, value, minimum)

    # A register whose cell changed keeps its name ahead of the suffix
    spec = tap["spec"]
    new_net = new.tap_net(tap["kind"], tap["where"])
    if new_net is None:
        key = eco.register_key(instance_name)
        same = [name for name in new.netlist.instances if eco.register_key(name) == key
                and pin in new.netlist.instances[name].pins]
        if len(same) != 1:
            raise Failure(f"tap {tap['name']} ({tap['spec']}): no such pin in {new.path}")
        spec = f"{tap['kind']}:{eco.plain(same[0])}/{pin}"
        new_net = new.tap_net(tap["kind"], spec.partition(":")[2])
    if new.values.get(new_net) != value:
        raise Failure(f"tap {tap['name']} ({spec}): net {new_net} differs in function from {old_net}")
    return {"spec": spec, "was": old.describe(old_net), "kind": "pin",
            "candidates": [new.describe(new_net)]}


# ---------------------------------------------------------------------------
# Form outputs
# ---------------------------------------------------------------------------

# The map's gates on the tap signatures of one netlist. An ECO register
# takes the same state on both sides, as any register does.
def form_outputs(path, design, library):
    _, taps, gates, checks = read_map(path)
    values = {}
    for tap in taps:
        instance_name = tap["where"].rpartition("/")[0]
        if tap["kind"] == "pin" and instance_name.endswith(NEW_REGISTER):
            values[tap["name"]] = eco.seeded("state:" + eco.register_key(instance_name)) ^ eco.MASK
            continue
        net = design.tap_net(tap["kind"], tap["where"])
        if net is None:
            raise Failure(f"{path}: tap {tap['name']} ({tap['spec']}) is not found in {design.path}")
        values[tap["name"]] = design.signature(net)
    pending = [gate for gate in gates if not gate[1].startswith("SDFH")]
    while pending:
        ready = [gate for gate in pending if all(signal in values for signal in gate[2])]
        if not ready:
            raise Failure(f"{path}: gates {', '.join(gate[0] for gate in pending)} have undriven inputs")
        for name, kind, inputs in ready:
            cell = library.get(kind + "_ASAP7_75t_L")
            if cell is None or kind not in eco.FORM_PINS or len(inputs) != len(eco.FORM_PINS[kind]):
                raise Failure(f"{path}: gate {name} is no spare kind with {len(inputs)} inputs")
            function = eco.compile_function(cell.outputs["Y"])
            values[name] = function(dict(zip(eco.FORM_PINS[kind], (values[signal] for signal in inputs))))
            pending.remove((name, kind, inputs))
    return {name: values[name] for name in checks if name in values}


def compare_forms(old_map, old, new_map, new, library):
    before = form_outputs(old_map, old, library)
    after = form_outputs(new_map, new, library)
    if set(before) != set(after) or not before:
        raise Failure(f"{old_map} and {new_map} check different outputs")
    lines = []
    for name in sorted(before):
        differ = eco.popcount(before[name] ^ after[name])
        if differ:
            raise Failure(f"{name} of {new_map} on {new.path} differs from {old_map} on {old.path} "
                          f"on {differ} of {eco.VECTORS} vectors")
        lines.append(f"{name} of the new map equals the old on all {eco.VECTORS} vectors "
                     f"({eco.popcount(before[name])} high)")
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the map's taps name")
    parser.add_argument("--new", required=True, help="netlist to move the taps onto")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", help="map with the moved taps")
    parser.add_argument("--against", help="a map of the new netlist to compare with, instead of moving taps")
    parser.add_argument("--report")
    parser.add_argument("--top", default="vrf_top")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro and block views beside the kit's cells")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--minimum", type=int, default=16, help="fewest ones or zeros of a usable signature")
    parser.add_argument("--care", action="append", default=[], metavar="TAP=SIGNAL",
                        help="compare TAP only where the tap SIGNAL is high, as the map's gates read it")
    args = parser.parse_args()
    if bool(args.out) == bool(args.against):
        parser.error("give exactly one of --out and --against")
    eco.set_vectors(args.vectors)

    try:
        lines, taps, _, _ = read_map(args.map)
        kit = sorted(path for path in glob.glob(f"{KIT_LIBRARIES}/asap7sc7p5t_*_{args.corner}_nldm_*.lib*")
                     if re.search(r"_(LVT|RVT|SLVT)_", path))
        if not kit:
            raise Failure(f"no cell library of corner {args.corner} in {KIT_LIBRARIES}")
        library = eco.read_liberty(kit + args.liberty)
        old = Design(args.old, args.top, library)
        new = Design(args.new, args.top, library)

        cares = {}
        by_name = {tap["name"]: tap for tap in taps}
        for item in args.care:
            name, _, signal = item.partition("=")
            if name not in by_name or signal not in by_name or by_name[name]["kind"] != "net":
                raise Failure(f"--care {item}: both must be taps of the map, the first a net: tap")
            signal_net = old.tap_net(by_name[signal]["kind"], by_name[signal]["where"])
            if signal_net is None:
                raise Failure(f"--care {item}: tap {signal} is not found in {old.path}")
            cares[name] = (signal, old.values[signal_net])

        # A map written by hand for the new netlist is held to the old one
        if args.against:
            _, new_taps, _, _ = read_map(args.against)
            for tap in new_taps:
                net = new.tap_net(tap["kind"], tap["where"])
                if net is not None:
                    check_signature(tap, new.values[net], args.minimum)
            text = "\n".join(compare_forms(args.map, old, args.against, new, library)) + "\n"
            sys.stdout.write(text)
            if args.report:
                with open(args.report, "w") as out:
                    out.write(text)
            return 0
    except (Failure, eco.Failure) as failure:
        print(f"retap_map: {failure}", file=sys.stderr)
        return 1

    # Every tap is tried, so that one run names all that fail
    moves = []
    failures = []
    for tap in taps:
        try:
            if tap["kind"] == "net":
                moves.append((tap, move_net_tap(tap, old, new, args.minimum, cares.get(tap["name"]))))
            else:
                moves.append((tap, move_pin_tap(tap, old, new, args.minimum)))
        except Failure as failure:
            failures.append(str(failure))

    # New map, then its outputs against the old map's
    if not failures:
        for tap, moved in moves:
            match = TAP.match(lines[tap["line"]])
            lines[tap["line"]] = match.group(1) + match.group(2) + match.group(3) + moved["spec"] + match.group(5)
        with open(args.out, "w") as out:
            out.write("".join(lines))
        try:
            compared = compare_forms(args.map, old, args.out, new, library)
        except Failure as failure:
            failures.append(str(failure))
    for failure in failures:
        print(f"retap_map: {failure}", file=sys.stderr)
    if failures:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"retap_map: {len(failures)} faults, no map written", file=sys.stderr)
        return 1

    # Report
    report = [f"map {args.map}: {len(taps)} taps moved from {args.old} to {args.new} "
              f"on {eco.VECTORS} vectors", ""]
    report.append(f"{'tap':<6} {'kind':<7} {'nets':>4}  {'was':<20} now")
    for tap, moved in moves:
        now = "kept" if moved["spec"] == tap["spec"] and tap["kind"] != "net" else moved["spec"]
        report.append(f"{tap['name']:<6} {moved['kind']:<7} {len(moved['candidates']):>4}  "
                      f"{tap['spec']:<20} {now}{moved.get('note', '')}")
    report += [""] + compared + [""]
    for tap, moved in moves:
        report.append(f"tap {tap['name']}: was {tap['spec']}, {moved['was']}")
        for candidate in moved["candidates"]:
            report.append(f"    {candidate}")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
