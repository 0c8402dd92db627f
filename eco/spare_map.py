#!/usr/bin/env python3
# ===========================================================================
# spare_map.py: map an ECO onto placed spare cells
# ===========================================================================

"""Map a spare-cell change onto a routed netlist and estimate its wires."""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

# Wire per micrometre on the signal layers, from the platform's RC table, and
# a detour factor over the Manhattan length for a route among placed cells.
WIRE_OHM_PER_UM = 32.3
WIRE_FF_PER_UM = 0.173
DETOUR = 1.3

GATE_PINS = {
    "INVx1": ["A"],
    "NAND2x1": ["A", "B"],
    "NOR2x1": ["A", "B"],
    "NAND4xp75": ["A", "B", "C", "D"],
    "NOR4xp75": ["A", "B", "C", "D"],
    "AOI22x1": ["A1", "A2", "B1", "B2"],
    "OAI22x1": ["A1", "A2", "B1", "B2"],
    "SDFHx1": ["D"],
}

GATE_FUNCTIONS = {
    "INVx1": lambda v: not v[0],
    "NAND2x1": lambda v: not (v[0] and v[1]),
    "NOR2x1": lambda v: not (v[0] or v[1]),
    "NAND4xp75": lambda v: not all(v),
    "NOR4xp75": lambda v: not any(v),
    "AOI22x1": lambda v: not ((v[0] and v[1]) or (v[2] and v[3])),
    "OAI22x1": lambda v: not ((v[0] or v[1]) and (v[2] or v[3])),
}


def plain(name):
    return name.lstrip("\\").strip().replace("\\", "")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.net_pins = defaultdict(list)
        self.spans = {}
        body = self.text[self.text.index(");") + 2:]
        offset = self.text.index(");") + 2
        for match in INSTANCE.finditer(body):
            master, raw_name, connections = match.groups()
            if master in ("input", "output", "wire", "inout", "module"):
                continue
            name = plain(raw_name)
            self.cells[name] = master
            self.spans[name] = (offset + match.start(), offset + match.end())
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = plain(net)
                    self.net_pins[plain(net)].append((name, pin))
            self.pins[name] = pins

    def driver(self, net):
        for name, pin in self.net_pins[net]:
            if pin in ("Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"):
                return name, pin
        return None

    def base(self, name):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.cells[name])


def read_placement(path, names):
    found = {}
    wanted = {name.replace("\\", "") for name in names}
    component = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if wanted is None or name in wanted:
                    found[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif line.startswith("END COMPONENTS"):
                break
    return found


# ---------------------------------------------------------------------------
# Map file
# ---------------------------------------------------------------------------

# One statement a line, # starts a comment:
#   tap NAME pin:INSTANCE/PIN | inv:INSTANCE/PIN | net:NET | fn:DESCRIPTION
#   gate NAME CELL INPUT...        inputs in the cell's pin order
#   load INSTANCE/PIN NAME         moves an A0 input onto a signal
#   near INSTANCE                  places every gate by that cell
#   late TAP...                    taps that arrive late in the cycle
#   assume EXPRESSION              limits the vectors of the logic check
#   check NAME = EXPRESSION        reference of a signal, in Python
# An inv: tap is the output of an inverter on the named pin's net. An fn: tap
# is a function still to be found in the netlist, so only --check-only runs.

class Map:
    def __init__(self, path):
        self.taps = {}
        self.gates = []
        self.loads = []
        self.checks = []
        self.assumes = []
        self.near = []
        self.late = []
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind = words[0]
            if kind == "tap":
                self.taps[words[1]] = words[2]
            elif kind == "gate":
                self.gates.append((words[1], words[2], words[3:]))
            elif kind == "load":
                self.loads.append((words[1], words[2]))
            elif kind == "check":
                self.checks.append((words[1], " ".join(words[3:])))
            elif kind == "assume":
                self.assumes.append(" ".join(words[1:]))
            elif kind == "near":
                self.near.append(words[1])
            elif kind == "late":
                self.late.extend(words[1:])
            else:
                sys.exit(f"{path}:{number}: unknown line kind {kind}")
        for name in self.late:
            if name not in self.taps:
                sys.exit(f"{path}: late names {name}, which is no tap")


def resolve_tap(netlist, spec):
    kind, _, where = spec.partition(":")
    if kind == "net":
        if where not in netlist.net_pins:
            sys.exit(f"tap {spec}: no such net")
        return where
    instance, _, pin = where.rpartition("/")
    if instance not in netlist.pins or pin not in netlist.pins[instance]:
        sys.exit(f"tap {spec}: no such pin")
    net = netlist.pins[instance][pin]
    if kind == "pin":
        return net
    if kind == "inv":
        for name, load_pin in netlist.net_pins[net]:
            if netlist.base(name).startswith("INV") and load_pin == "A":
                return netlist.pins[name]["Y"]
        sys.exit(f"tap {spec}: no inverter on the net")
    sys.exit(f"tap {spec}: unknown kind")


# ---------------------------------------------------------------------------
# Logic check
# ---------------------------------------------------------------------------

def check_logic(spare_map, limit):
    """Compare the mapped gates with the map's reference expressions.

    Taps and the outputs of spare flops, which hold state, are the free
    inputs. Up to 20 of them are tried exhaustively, more with random
    vectors of random density, so that sparse and dense patterns both occur.
    Returns the number of vectors that met the assumptions and the number
    tried.
    """
    derived = derived_taps(spare_map)
    used = {signal for _, _, inputs in spare_map.gates for signal in inputs}
    flops = [name for name, cell, _ in spare_map.gates if cell == "SDFHx1" and name in used]
    leaves = sorted([name for name in spare_map.taps if name not in derived] + flops)
    gates = topological(spare_map.gates, set(leaves) | set(derived))

    if len(leaves) <= 20:
        vectors = itertools.product([False, True], repeat=len(leaves))
        total = 2 ** len(leaves)
    else:
        rng = random.Random(1)

        def random_vector():
            density = rng.random()
            return [rng.random() < density for _ in leaves]

        vectors = (random_vector() for _ in range(limit))
        total = limit
    passed = 0
    for vector in vectors:
        values = dict(zip(leaves, vector))
        for tap, source in derived.items():
            values[tap] = not values[source]
        if not all(eval(rule, {}, values) for rule in spare_map.assumes):
            continue
        passed += 1
        for name, cell, inputs in gates:
            operands = [values[signal] for signal in inputs]
            if cell == "SDFHx1":
                values[name + "_D"] = operands[0]
            else:
                values[name] = GATE_FUNCTIONS[cell](operands)
        for signal, expression in spare_map.checks:
            if bool(values[signal]) != bool(eval(expression, {}, values)):
                bad = {leaf: int(values[leaf]) for leaf in leaves}
                sys.exit(f"check {signal} fails for {bad}")
    return passed, total


def topological(gates, known):
    ordered = []
    pending = list(gates)
    known = set(known)
    while pending:
        ready = [gate for gate in pending if all(signal in known for signal in gate[2])]
        if not ready:
            sys.exit("map: a loop without a flop, or an input that nothing drives: "
                     + ", ".join(gate[0] for gate in pending))
        for gate in ready:
            pending.remove(gate)
            ordered.append(gate)
            if gate[1] != "SDFHx1":
                known.add(gate[0])
    return ordered


def derived_taps(spare_map):
    derived = {}
    by_spec = {spec: name for name, spec in spare_map.taps.items()}
    for name, spec in spare_map.taps.items():
        kind, _, where = spec.partition(":")
        if kind == "inv" and "pin:" + where in by_spec:
            derived[name] = by_spec["pin:" + where]
    return derived


# ---------------------------------------------------------------------------
# Spare cell choice
# ---------------------------------------------------------------------------

def choose_spares(netlist, places, spare_map, tap_nets):
    free = defaultdict(list)
    for name, master in netlist.cells.items():
        if name.startswith("spare_"):
            cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if cell in GATE_PINS and name in places:
                free[cell].append(name)

    def pin_place(signal):
        if signal in position:
            return [position[signal]]
        if signal not in tap_nets:
            return []
        driver = netlist.driver(tap_nets[signal])
        if driver and driver[0] in places:
            return [places[driver[0]]]
        return [places[name] for name, _ in netlist.net_pins[tap_nets[signal]] if name in places][:1]

    users = defaultdict(list)
    for name, cell, inputs in spare_map.gates:
        for signal in inputs:
            users[signal].append(name)
    for pin, signal in spare_map.loads:
        users[signal].append(pin.rsplit("/", 1)[0])

    # Gates take spares in map order, each nearest the centre of the pins it
    # already knows: its inputs and the A0 loads it drives. A map that names
    # cells to stand near puts every gate by them instead.
    chosen = {}
    position = {}
    anchors = [places[anchor] for anchor in spare_map.near if anchor in places]
    for name, cell, inputs in spare_map.gates:
        points = list(anchors)
        if not points:
            for signal in inputs:
                points += pin_place(signal)
            points += [places[user] for user in users[name] if user in places]
        if not points:
            sys.exit(f"gate {name}: nothing to place it by")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        pool = free[cell]
        if not pool:
            sys.exit(f"gate {name}: no free {cell}")
        best = min(pool, key=lambda spare: abs(places[spare][0] - centre[0]) + abs(places[spare][1] - centre[1]))
        pool.remove(best)
        chosen[name] = best
        position[name] = places[best]
    return chosen


# ---------------------------------------------------------------------------
# Edited netlist
# ---------------------------------------------------------------------------

def edit_netlist(netlist, spare_map, chosen, tap_nets, new_net):
    edits = {}

    def signal_net(signal):
        return tap_nets[signal] if signal in tap_nets else new_net[signal]

    for name, cell, inputs in spare_map.gates:
        instance = chosen[name]
        pins = dict(netlist.pins[instance])
        for pin, signal in zip(GATE_PINS[cell], inputs):
            pins[pin] = signal_net(signal)
        pins["QN" if cell == "SDFHx1" else "Y"] = new_net[name]
        edits[instance] = pins
    for pin_path, signal in spare_map.loads:
        instance, _, pin = pin_path.rpartition("/")
        pins = dict(edits.get(instance, netlist.pins[instance]))
        pins[pin] = signal_net(signal)
        edits[instance] = pins

    pieces = []
    last = 0
    for instance in sorted(edits, key=lambda name: netlist.spans[name][0]):
        start, end = netlist.spans[instance]
        pieces.append(netlist.text[last:start])
        connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in edits[instance].items())
        pieces.append(f" {netlist.cells[instance]} {escape(instance)} ({connections});")
        last = end
    pieces.append(netlist.text[last:])
    text = "".join(pieces)
    declarations = "".join(f" wire {net};\n" for net in sorted(new_net.values()) if net not in netlist.net_pins)
    first_wire = text.index(" wire ")
    return text[:first_wire] + declarations + text[first_wire:], edits


def escape(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


# ---------------------------------------------------------------------------
# Parasitics of the touched nets
# ---------------------------------------------------------------------------

def wire(source, target):
    length = DETOUR * (abs(source[0] - target[0]) + abs(source[1] - target[1]))
    return length * WIRE_OHM_PER_UM, length * WIRE_FF_PER_UM * 1e-3


def is_output(pin):
    return pin in ("Y", "QN")


def edit_spef(path, out_path, netlist, edits, places):
    text = open(path).read()
    header, _, rest = text.partition("*NAME_MAP\n")
    map_text, _, rest = rest.partition("*PORTS\n")
    ports_text, _, nets_text = rest.partition("*D_NET")
    nets_text = "*D_NET" + nets_text
    key_of = {}
    highest = 0
    for line in map_text.splitlines():
        if line.startswith("*"):
            key, _, value = line.partition(" ")
            key_of[value.replace("\\", "")] = key
            highest = max(highest, int(key[1:]))
    name_of = {key: name for name, key in key_of.items()}
    added_map = []

    def key(name):
        nonlocal highest
        if name not in key_of:
            highest += 1
            key_of[name] = f"*{highest}"
            added_map.append(f"*{highest} {name}\n")
        return key_of[name]

    # connectivity after the edit
    moved_in = defaultdict(list)
    moved_out = defaultdict(list)
    for instance, pins in edits.items():
        for pin, net in pins.items():
            old = netlist.pins[instance].get(pin)
            if old != net:
                moved_in[net].append((instance, pin))
                if old:
                    moved_out[old].append((instance, pin))

    blocks = re.split(r"(?m)^(?=\*D_NET )", nets_text)
    out = []
    present = set()
    for block in blocks:
        if not block.startswith("*D_NET"):
            out.append(block)
            continue
        net = name_of.get(block.split()[1], "")
        present.add(net)
        if net in moved_in or net in moved_out:
            block = rewrite_net(block, net, moved_in[net], moved_out[net], netlist, places, key)
        out.append(block)
    for net in sorted(set(moved_in) - present):
        out.append(star_net(net, key(net), moved_in[net], netlist, places, key))
    with open(out_path, "w") as handle:
        handle.write(header + "*NAME_MAP\n" + map_text + "".join(added_map) + "\n*PORTS\n" + ports_text + "".join(out))


def attach(net_key, connected, added):
    """Wire each added pin to the nearest point already on the net.

    connected and added hold (SPEF node, (x, y)) pairs. The wires form a
    spanning tree, which stands for the ECO route at about Steiner length.
    Each wire's capacitance sits at its far end.
    """
    caps, res = [], []
    connected = list(connected)
    pending = list(added)
    step = 0
    while pending:
        best = None
        for index, (node, point) in enumerate(pending):
            for anchor, place in connected:
                distance = abs(point[0] - place[0]) + abs(point[1] - place[1])
                if best is None or distance < best[0]:
                    best = (distance, index, anchor)
        distance, index, anchor = best
        node, point = pending.pop(index)
        ohm, farad = wire((0, 0), (distance, 0))
        if distance > 0:
            middle = f"{net_key}:7{step:03d}"
            caps.append((middle, farad))
            res.append((anchor, middle, max(ohm, 1.0)))
            res.append((middle, node, 1.0))
        else:
            res.append((anchor, node, 1.0))
        step += 1
        connected.append((node, point))
    return caps, res


def rewrite_net(block, net, added, removed, netlist, places, key):
    net_key = key(net)
    lines = block.rstrip("\n").splitlines()
    removed_refs = {f"{key(i)}:{p}": f"{net_key}:9{n:03d}" for n, (i, p) in enumerate(removed)}
    kept = []
    for line in lines:
        words = line.split()
        if len(words) > 1 and words[0] == "*I" and words[1] in removed_refs:
            continue
        for old, new in removed_refs.items():
            line = re.sub(re.escape(old) + r"(?=\s|$)", new, line)
        kept.append(line)
    conn = kept.index("*CAP")
    if "*RES" not in kept:
        kept.insert(kept.index("*END"), "*RES")
    cap_end = kept.index("*RES")
    res_end = kept.index("*END")
    cap_next = 1 + max([int(line.split()[0]) for line in kept[conn + 1:cap_end]] or [0])
    res_next = 1 + max([int(line.split()[0]) for line in kept[cap_end + 1:res_end]] or [0])
    present = [(f"{key(i)}:{p}", places[i]) for i, p in netlist.net_pins.get(net, [])
               if (i, p) not in removed and i in places]
    new_pins = [(f"{key(i)}:{p}", places[i]) for i, p in added if i in places]
    caps, res = attach(net_key, present, new_pins)
    new_conn = [f"*I {key(i)}:{p} {'O' if is_output(p) else 'I'} *D {netlist.cells[i]}" for i, p in added]
    new_cap = [f"{cap_next + n} {node} {farad:.6g}" for n, (node, farad) in enumerate(caps)]
    new_res = [f"{res_next + n} {a} {b} {ohm:.4g}" for n, (a, b, ohm) in enumerate(res)]
    kept = kept[:conn] + new_conn + kept[conn:cap_end] + new_cap + kept[cap_end:res_end] + new_res + kept[res_end:]
    words = kept[0].split()
    kept[0] = f"*D_NET {words[1]} {float(words[2]) + sum(farad for _, farad in caps):.6g}"
    return "\n".join(kept) + "\n\n"


def star_net(net, net_key, pins, netlist, places, key):
    driver = next(pair for pair in pins if is_output(pair[1]))
    loads = [pair for pair in pins if not is_output(pair[1])]
    conn = [f"*I {key(i)}:{p} {'O' if is_output(p) else 'I'} *D {netlist.cells[i]}" for i, p in pins]
    caps, res = attach(net_key, [(f"{key(driver[0])}:{driver[1]}", places[driver[0]])],
                       [(f"{key(i)}:{p}", places[i]) for i, p in loads])
    cap_lines = [f"{n + 1} {node} {farad:.6g}" for n, (node, farad) in enumerate(caps)]
    res_lines = [f"{n + 1} {a} {b} {ohm:.4g}" for n, (a, b, ohm) in enumerate(res)]
    total = sum(farad for _, farad in caps)
    return "\n".join([f"*D_NET {net_key} {total:.6g}", "*CONN"] + conn + ["*CAP"] + cap_lines
                     + ["*RES"] + res_lines + ["*END"]) + "\n\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out-netlist")
    parser.add_argument("--out-spef")
    parser.add_argument("--report")
    parser.add_argument("--vectors", type=int, default=200000)
    parser.add_argument("--check-only", action="store_true",
                        help="check the logic alone, without a netlist")
    args = parser.parse_args()
    if not args.check_only and not (args.netlist and args.def_file):
        parser.error("--netlist and --def are needed unless --check-only is given")

    spare_map = Map(args.map)

    tried, total = check_logic(spare_map, args.vectors)
    if args.check_only:
        print(f"map {args.map}: {len(spare_map.gates)} spare cells, "
              f"logic checked on {tried} of {total} input vectors")
        return

    netlist = Netlist(args.netlist)
    tap_nets = {name: resolve_tap(netlist, spec) for name, spec in spare_map.taps.items()}
    wanted = set(netlist.cells)
    places = read_placement(args.def_file, wanted)
    chosen = choose_spares(netlist, places, spare_map, tap_nets)
    # A spare flop's output already feeds the next flop of its scan chain,
    # so that net is kept and gains the new loads.
    new_net = {}
    for name, cell, _ in spare_map.gates:
        output = "QN" if cell == "SDFHx1" else "Y"
        new_net[name] = netlist.pins[chosen[name]].get(output, f"eco_{name}")

    lines = [f"map {args.map}: {len(spare_map.gates)} spare cells, "
             f"logic checked on {tried} of {total} input vectors"]
    counts = defaultdict(int)
    for name, cell, inputs in spare_map.gates:
        counts[cell] += 1
        x, y = places[chosen[name]]
        lines.append(f"  {name:<14} {cell:<10} {chosen[name]:<28} ({x:7.2f}, {y:7.2f})  "
                     + " ".join(inputs))
    lines.append("cells: " + ", ".join(f"{counts[cell]} {cell}" for cell in sorted(counts)))
    groups = {re.match(r"spare_(\d+)_", chosen[name]).group(1) for name, _, _ in spare_map.gates}
    lines.append(f"groups used: {len(groups)}")
    for name, spec in spare_map.taps.items():
        lines.append(f"  tap {name:<10} {spec:<60} net {tap_nets[name]}")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        open(args.report, "w").write(report)

    if args.out_netlist:
        text, edits = edit_netlist(netlist, spare_map, chosen, tap_nets, new_net)
        open(args.out_netlist, "w").write(text)
        if args.spef and args.out_spef:
            edit_spef(args.spef, args.out_spef, netlist, edits, places)


if __name__ == "__main__":
    main()
