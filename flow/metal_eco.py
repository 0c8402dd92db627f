#!/usr/bin/env python3
# ===========================================================================
# metal_eco.py: spare-cell patch from a routed design to new logic
# ===========================================================================

import argparse
import fnmatch
import gzip
import json
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

VECTORS = 32768
MASK = (1 << VECTORS) - 1


def set_vectors(count):
    global VECTORS, MASK
    VECTORS = count
    MASK = (1 << count) - 1

# A signature with fewer ones or zeros than this is too rare to prove a
# match between nets, so such nets are rebuilt rather than tapped.
RARE = 12

# Pins that only test mode reads, on cells and on hardened blocks
SCAN_PINS = {"SI", "SE"}
SCAN_BLOCK_PINS = ("scan_in*", "scan_en")
# Sequential pins compared as next state
STATE_PINS = {"D", "RESETN", "SETN", "ENA"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False

    @property
    def box(self):
        return not self.sequential and all(function is None for function in self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_library(handle, cells)
    return cells


# A bus takes its width from its type and its direction from the bus group,
# unless a pin of its own inside says otherwise.
def read_library(handle, cells):
    types = {}
    kind = bits = cell = pin = bus = None
    name_pattern = r'\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)'
    for line in handle:
        match = re.match(r"^\s*type\s*" + name_pattern, line)
        if match:
            kind, bits = match.group(1), [None, None]
            continue
        match = re.match(r"^\s*bit_(from|to)\s*:\s*(\d+)", line)
        if match and kind is not None and bus is None:
            bits[0 if match.group(1) == "from" else 1] = int(match.group(2))
            if None not in bits:
                types[kind] = tuple(bits)
            continue
        match = re.match(r"^\s*cell\s*" + name_pattern, line)
        if match:
            cell = cells.setdefault(match.group(1), LibCell(match.group(1)))
            pin = bus = kind = None
            continue
        if cell is None:
            continue
        match = re.match(r"^\s*bus\s*" + name_pattern, line)
        if match:
            bus, pin = [match.group(1), None], None
            continue
        match = re.match(r"^\s*bus_type\s*:\s*\"?([A-Za-z0-9_]+)", line)
        if match and bus is not None:
            bus[1] = types.get(match.group(1))
            continue
        match = re.match(r"^\s*pin\s*" + name_pattern, line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
            cell.sequential = True
            continue
        match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
        if match:
            if pin is not None:
                names = [pin]
            elif bus is not None and bus[1] is not None:
                high, low = bus[1]
                step = -1 if high >= low else 1
                names = [f"{bus[0]}[{bit}]" for bit in range(high, low + step, step)]
            else:
                continue
            for name in names:
                if match.group(1) == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
                elif match.group(1) == "output":
                    cell.outputs.setdefault(name, None)
            continue
        match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
        if match and pin in cell.outputs:
            cell.outputs[pin] = match.group(1).strip()
            continue
        if re.match(r"^\s*clock\s*:\s*true", line) and pin is not None:
            cell.clocks.add(pin)


FUNCTIONS = {}


def compile_function(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = build_function(text)
    return FUNCTIONS[text]


def build_function(text):
    if text == "0":
        return lambda values: 0
    if text == "1":
        return lambda values: MASK
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]+", text):
        raise Failure(f"function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for index, name in enumerate(names):
        body = re.sub(rf"\b{name}\b", f"v[{index}]", body)
    code = eval(f"lambda v: ({body}) & M", {"M": MASK})
    return lambda values: code([values[name] for name in names])


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
class Instance:
    def __init__(self, name, master, x=None, y=None):
        self.name = name
        self.master = master
        self.pins = {}
        self.x = x
        self.y = y


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.constants = {}

    def loads(self, library):
        table = defaultdict(list)
        for inst in self.instances.values():
            cell = library.get(inst.master)
            for pin, net in inst.pins.items():
                if cell is None or pin not in cell.outputs:
                    table[net].append((inst.name, pin))
        return table


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain(name))


def read_start(path):
    netlist = Netlist()
    current = None
    with open(path) as handle:
        for line in handle:
            words = tcl_words(line)
            if not words:
                continue
            if words[0] == "port":
                netlist.ports[words[1]] = (words[2].lower(), words[3])
            elif words[0] == "cell":
                current = Instance(words[1], words[2], int(words[3]), int(words[4]))
                netlist.instances[words[1]] = current
            elif words[0] == "pin" and words[3]:
                current.pins[words[1]] = words[3]
    return netlist


def tcl_words(line):
    words = []
    index = 0
    line = line.rstrip("\n")
    while index < len(line):
        if line[index] == " ":
            index += 1
        elif line[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            word = line[index:end]
            words.append(re.sub(r"\\(.)", r"\1", word))
            index = end
    return words


# Input pins of the spare kinds in the order that a form's gate lines give
FORM_PINS = {
    "INVx1": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
    "NAND4xp75": ["A", "B", "C", "D"], "NOR4xp75": ["A", "B", "C", "D"],
    "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"],
}


# A written form of a patch: 'tap NAME net:NET|pin:INST/PIN|inv:INST/PIN'
# and 'gate NAME KIND INPUTS...' lines; its output is the gate that feeds an
# SDFHx1 gate line, or else the signal of its first 'check' line. 'late
# TAP...' names taps that arrive late in the cycle. Other lines are left to
# the form's own check.
def read_form(path):
    taps, gates, output, checked, late = {}, [], None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 3 and words[0] == "tap":
                taps[words[1]] = words[2]
            elif len(words) >= 4 and words[0] == "gate":
                if words[2].startswith("SDFH"):
                    output = words[3]
                else:
                    gates.append((words[1], words[2], words[3:]))
            elif len(words) >= 2 and words[0] == "check" and checked is None:
                checked = words[1]
            elif words and words[0] == "late":
                late.extend(words[1:])
    output = output or checked
    if output is None or output not in {gate for gate, _, _ in gates}:
        raise Failure(f"form {path} has no gate that feeds a flop or is checked")
    unknown = [name for name in late if name not in taps]
    if unknown:
        raise Failure(f"form {path}: late names {' '.join(unknown)}, which are no taps")
    return {"path": path, "taps": taps, "gates": gates, "output": output, "late": late}


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")
    return pattern.findall(text)


def read_verilog(path, top):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    netlist = Netlist()
    widths = {}
    aliases = {}
    index = 0

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(position):
        # returns (list of nets, MSB first; next position)
        token = tokens[position]
        if token == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                nets.extend(part)
                if tokens[position] == ",":
                    position += 1
            return nets, position + 1
        if "'" in token:
            width, value = token.split("'")
            digits = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(digits >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        return bits(name), position + 1

    while index < len(tokens) and not (tokens[index] == "module" and tokens[index + 1] == top):
        index += 1
    if index >= len(tokens):
        raise Failure(f"module {top} is not in {path}")
    while tokens[index] != ";":
        index += 1
    index += 1
    while tokens[index] != "endmodule":
        word = tokens[index]
        if word in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = plain(tokens[index])
                    if span:
                        widths[name] = span
                    if word != "wire":
                        for bit in bits(name):
                            netlist.ports[bit] = (word, bit)
                index += 1
            index += 1
        elif word == "assign":
            left, index = expression(index + 1)
            right, index = expression(index + 1)
            for target, source in zip(left, right):
                aliases[target] = source
            index += 1
        else:
            master = word
            name = plain(tokens[index + 1])
            inst = Instance(name, master)
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        nets, index = [], index + 4
                    else:
                        nets, index = expression(index + 3)
                        index += 1
                    if len(nets) == 1:
                        inst.pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            inst.pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                else:
                    index += 1
            index += 2
            netlist.instances[name] = inst

    # An assign joins two nets: the port keeps its name
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    for inst in netlist.instances.values():
        for pin, net in inst.pins.items():
            inst.pins[pin] = resolve(net)
    for port, (direction, net) in list(netlist.ports.items()):
        netlist.ports[port] = (direction, resolve(net))
    return netlist


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Vectors come in four bands in which a bit is 1 with a chance of 1/2, 1/8,
# 1/32 and 7/8, so that terms over many registers, such as an empty count,
# are met often enough to be told apart.
def seeded(key):
    draw = random.Random(f"metal_eco:{key}").getrandbits
    band = VECTORS // 4
    low = (1 << band) - 1
    words = [draw(band) for _ in range(9)]
    sparse = words[1] & words[2] & words[3]
    sparser = words[4] & words[5] & words[6] & words[7] & words[8]
    dense = words[1] | words[2] | words[3]
    value = words[0] | (sparse << band) | (sparser << 2 * band) | (dense << 3 * band)
    return value & MASK & ~(low << 4 * band)


class Model:
    """A netlist made ready for bit-parallel simulation in functional mode."""

    def __init__(self, netlist, library, constants, excluded_ports, ignore):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.excluded = excluded_ports
        self.ignore = ignore
        self.build()

    def kind(self, inst):
        if self.ignore(inst.name) or PHYSICAL.match(inst.master):
            return "none"
        cell = self.library.get(inst.master)
        if cell is None:
            raise Failure(f"{inst.master} of {inst.name} is in no Liberty file given")
        if cell.sequential:
            return "state"
        if cell.box:
            return "box"
        return "gate"

    def build(self):
        netlist = self.netlist
        self.kinds = {name: self.kind(inst) for name, inst in netlist.instances.items()}
        self.driver = {}
        self.sources = {}
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                value = next((v for p, v in self.constants.items() if fnmatch.fnmatchcase(port, p)), None)
                self.sources[net] = MASK if value == 1 else 0 if value == 0 else seeded(f"port:{port}")
                self.driver[net] = ("port", port)
        self.gates = []
        self.endpoints = {}
        for name, inst in netlist.instances.items():
            kind = self.kinds[name]
            if kind == "none":
                continue
            cell = self.library[inst.master]
            if kind == "gate":
                self.gates.append(name)
                for pin in cell.outputs:
                    if pin in inst.pins:
                        self.driver[inst.pins[pin]] = (name, pin)
                continue
            key = register_key(name) if kind == "state" else plain(name)
            for pin, function in cell.outputs.items():
                if pin not in inst.pins:
                    continue
                net = inst.pins[pin]
                self.driver[net] = (name, pin)
                if kind == "state":
                    # a clock gate's output is a clock, which no compared pin reads
                    state = 0 if pin == "GCLK" else seeded(f"state:{key}")
                    if function == "IQN":
                        state ^= MASK
                    self.sources[net] = state
                else:
                    self.sources[net] = seeded(f"box:{key}:{pin}")
            for pin in cell.inputs:
                if pin in cell.clocks or pin.lower() == "clk" or pin in SCAN_PINS or pin not in inst.pins:
                    continue
                if kind == "box" and any(fnmatch.fnmatchcase(pin, p) for p in SCAN_BLOCK_PINS):
                    continue
                if kind == "state" and pin not in STATE_PINS:
                    continue
                self.endpoints[f"{key}/{pin}"] = (inst.pins[pin], name, pin)
        for port, (direction, net) in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in self.excluded):
                self.endpoints[f"port/{port}"] = (net, None, port)
        self.order()

    def order(self):
        netlist = self.netlist
        library = self.library
        loads = defaultdict(list)
        pending = {}
        for name in self.gates:
            inst = netlist.instances[name]
            count = 0
            for pin in library[inst.master].inputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                loads[net].append(name)
                if net in self.driver and self.kinds.get(self.driver[net][0]) == "gate":
                    count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            inst = netlist.instances[name]
            for pin in library[inst.master].outputs:
                for load in loads.get(inst.pins.get(pin), ()):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(ordered) != len(self.gates):
            raise Failure(f"{len(self.gates) - len(ordered)} gates lie on combinational loops")
        self.gates = ordered
        self.rank = {name: position for position, name in enumerate(ordered)}
        self.gate_loads = loads
        self.functions = {}
        self.inputs = {}
        for name in ordered:
            inst = netlist.instances[name]
            cell = library[inst.master]
            self.inputs[name] = [(pin, inst.pins[pin]) for pin in cell.inputs if pin in inst.pins]
            self.functions[name] = [(inst.pins[pin], compile_function(cell.outputs[pin]))
                                    for pin in cell.outputs if pin in inst.pins and cell.outputs[pin]]

    def value_of(self, values, net):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        return values.get(net, 0)

    def simulate(self, forced=None, gates=None, base=None):
        if base is None:
            values = dict(self.sources)
            get = values.get
        else:
            values = {}
            def get(net, default=0):
                value = values.get(net)
                return base.get(net, default) if value is None else value
        if forced:
            values.update(forced)
        inputs_of = self.inputs
        for name in (gates if gates is not None else self.gates):
            inputs = {pin: (MASK if net == "1'b1" else 0) if net.startswith("1'b") else get(net, 0)
                      for pin, net in inputs_of[name]}
            for net, function in self.functions[name]:
                if forced and net in forced:
                    continue
                values[net] = function(inputs)
        return values

    def fanout_gates(self, net):
        seen = set()
        stack = [net]
        while stack:
            for load in self.gate_loads.get(stack.pop(), ()):
                if load not in seen:
                    seen.add(load)
                    stack.extend(net for net, _ in self.functions[load])
        return sorted(seen, key=self.rank.get)


def popcount(value):
    return value.bit_count()


def reliable(value):
    ones = popcount(value)
    return ones >= RARE and VECTORS - ones >= RARE


# ---------------------------------------------------------------------------
# Patch search
# ---------------------------------------------------------------------------
class Planner:
    def __init__(self, start, target, library, args):
        self.start = start
        self.target = target
        self.library = library
        self.args = args
        self.spare = re.compile(args.spare_pattern)
        self.new_gates = []
        self.new_flops = []
        self.moves = []
        self.counter = 0

    def new_name(self, kind):
        self.counter += 1
        return f"{self.args.prefix}_{kind}_{self.counter}"

    def models(self):
        ignore = lambda name: bool(self.spare.match(name)) and name not in self.added
        self.start_model = Model(self.start, self.library, self.constants, self.args.exclude_ports, ignore)
        self.start_values = self.start_model.simulate()

    def run(self):
        args = self.args
        self.constants = dict((pattern, int(value)) for pattern, value in
                              (item.split("=") for item in args.constants))
        self.added = set()
        self.kinds = set()
        for name in self.start.instances:
            match = self.spare.match(name)
            if match:
                self.kinds.add(match.group("kind"))
        self.target_model = Model(self.target, self.library, self.constants, args.exclude_ports, lambda name: False)
        self.target_values = self.target_model.simulate()
        self.target_index = defaultdict(list)
        for net, value in self.target_values.items():
            self.target_index[value].append(net)
        self.models()

        start_states = {register_key(n) for n, k in self.start_model.kinds.items() if k == "state"}
        target_states = {register_key(n) for n, k in self.target_model.kinds.items() if k == "state"}
        lost = sorted(start_states - target_states)
        if lost:
            print(f"metal_eco: {len(lost)} registers of the start design are not in the new netlist, "
                  f"for example {lost[:3]}")
        for key in sorted(target_states - start_states):
            self.add_flop(key)
        if self.new_flops:
            self.models()

        original = self.start.loads(self.library)
        rounds = 0
        while True:
            changed = self.changed()
            if not changed:
                break
            rounds += 1
            if rounds > args.max_rounds:
                raise Failure(f"{len(changed)} endpoints still differ after {args.max_rounds} patches: "
                              f"{sorted(changed)[:5]}")
            self.patch(changed)
            self.models()
        if self.args.resynth:
            self.resynthesize()
        self.sweep(original)

    def changed(self):
        differ = set()
        missing = []
        for key, (net, _, _) in self.target_model.endpoints.items():
            if key not in self.start_model.endpoints:
                missing.append(key)
                continue
            start_net = self.start_model.endpoints[key][0]
            if self.start_model.value_of(self.start_values, start_net) != \
                    self.target_model.value_of(self.target_values, net):
                differ.add(key)
        if missing:
            raise Failure(f"{len(missing)} endpoints of the new netlist are not in the start design: {missing[:5]}")
        return differ

    # New registers take a spare flop, whose output gets the same random state
    def add_flop(self, key):
        target_inst = next(inst for name, inst in self.target.instances.items()
                           if register_key(name) == key)
        if not re.match(r"DFFHQN", target_inst.master):
            raise Failure(f"new register {key} is a {target_inst.master}, which no spare flop stands for")
        clock = target_inst.pins.get("CLK")
        port = self.target.ports.get(self.args.spare_clock, (None, None))[1]
        if clock != port:
            raise Failure(f"new register {key} is not clocked by the port {self.args.spare_clock}")
        register = next(name for name in self.target.instances if register_key(name) == key)
        self.new_flops.append({"key": key, "register": register, "spare": None})
        # The placeholder carries the register's name until a spare takes it
        inst = Instance(key + "$_NEW_", "DFFHQNx1_ASAP7_75t_L")
        inst.pins = {"D": self.new_name("net"), "QN": self.new_name("net")}
        self.start.instances[inst.name] = inst
        self.new_flops[-1]["instance"] = inst.name
        self.added.add(inst.name)

    def reach(self, changed):
        model = self.start_model
        index = {key: bit for bit, key in enumerate(sorted(changed))}
        reach = defaultdict(int)
        for key, bit in index.items():
            reach[model.endpoints[key][0]] |= 1 << bit
        for name in reversed(model.gates):
            inst = self.start.instances[name]
            total = 0
            for net, _ in model.functions[name]:
                total |= reach.get(net, 0)
            if total:
                for pin in self.library[inst.master].inputs:
                    if pin in inst.pins:
                        reach[inst.pins[pin]] |= total
        return reach, index

    def patch(self, changed):
        model = self.start_model
        reach, index = self.reach(changed)
        names = sorted(changed)
        loads = self.start.loads(self.library)
        port_nets = {net for direction, net in self.start.ports.values() if direction == "output"}

        # Nets that reach the most changed endpoints are tried first, and
        # only the best few feasible ones are given a form.
        candidates = sorted((-popcount(bits), net) for net, bits in reach.items()
                            if net in model.driver and net not in port_nets)
        feasible = []
        for _, net in candidates[:self.args.candidates]:
            trial = self.try_net(net, loads, index)
            if trial:
                feasible.append(trial)
        feasible.sort(key=lambda trial: -popcount(trial["covers"]))
        options = []
        for trial in feasible[:self.args.forms]:
            option = self.implement(trial)
            if option:
                options.append(option)
        for key in names:
            option = self.implement(self.try_pin(key, index))
            if option:
                options.append(option)
        if not options:
            raise Failure(f"no patch found for {names[:5]}")

        def score(option):
            covered = popcount(option["covers"])
            return ((option["cost"] + 1.0) / covered, -covered, option["cost"])
        best = min(options, key=score)
        print(f"metal_eco: patch at {best['where']}: {popcount(best['covers'])} of {len(names)} "
              f"changed endpoints, {best['cost']} cells")
        self.apply(best)

    def try_net(self, net, loads, index):
        model = self.start_model
        functional = []
        for inst, pin in loads.get(net, ()):
            kind = model.kinds.get(inst)
            if kind not in ("gate", "state", "box") or pin in SCAN_PINS:
                continue
            cell = self.library[self.start.instances[inst].master]
            if pin in cell.clocks or pin.lower() == "clk" or (kind == "state" and pin not in STATE_PINS):
                continue
            functional.append((inst, pin))
        if not functional:
            return None
        gates = model.fanout_gates(net)
        reached = {net} | {out for name in gates for out, _ in model.functions[name]}
        ends = [key for key, (end_net, _, _) in model.endpoints.items()
                if end_net in reached and key in self.target_model.endpoints]
        outcome = {}
        for value in (0, MASK):
            values = model.simulate(forced={net: value}, gates=gates, base=self.start_values)
            agree = MASK
            for key in ends:
                target_net = self.target_model.endpoints[key][0]
                end_net = model.endpoints[key][0]
                start_value = values[end_net] if end_net in values else model.value_of(self.start_values, end_net)
                agree &= ~(start_value ^ self.target_model.value_of(self.target_values, target_net)) & MASK
            outcome[value] = agree
        if (outcome[0] | outcome[MASK]) != MASK:
            return None
        covers = 0
        for key in ends:
            if key in index:
                covers |= 1 << index[key]
        if not covers:
            return None
        return {"where": f"net {net}", "required": outcome[MASK] & ~outcome[0] & MASK,
                "care": outcome[0] ^ outcome[MASK], "blocked": reached,
                "site": {"net": net, "loads": functional}, "covers": covers}

    def try_pin(self, key, index):
        end_net, inst, pin = self.start_model.endpoints[key]
        target_net = self.target_model.endpoints[key][0]
        if inst is None:
            return None
        return {"where": f"pin {inst}/{pin}", "required": self.target_model.value_of(self.target_values, target_net),
                "care": MASK, "blocked": set(), "site": {"net": end_net, "loads": [(inst, pin)]},
                "covers": 1 << index[key]}

    # Cheapest form of a required function: a start net, a cone of the new
    # netlist down to nets that the start design already has, or one or two
    # spare gates over the old net and such a cone
    def implement(self, trial):
        if trial is None:
            return None
        required, care, site = trial["required"], trial["care"], trial["site"]
        start_nets = self.start_index(trial["blocked"])
        choices = []
        for net in self.matching(required, care, trial["blocked"], start=True):
            if net != site["net"]:
                choices.append((0, {"tap": net}))
                break
        for net, invert in self.matching(required, care, trial["blocked"]):
            cone = self.cone(net, start_nets)
            if cone is not None:
                cost = cone["cost"] + int(invert)
                choices.append((cost, {"net": net, "cone": cone, "invert": invert}))
        if not choices or min(choice[0] for choice in choices) > 1:
            choices.extend(self.combinations(trial, start_nets))
        if not choices:
            return None
        cost, form = min(choices, key=lambda choice: choice[0])
        return dict(trial, form=form, cost=cost)

    def matching(self, required, care, blocked, start=False):
        values = self.start_values if start else self.target_values
        if care == MASK:
            if start:
                index = self.start_index(blocked)
                return [index[required]] if required in index else []
            return [(net, False) for net in self.target_index.get(required, ())] + \
                   [(net, True) for net in self.target_index.get(required ^ MASK, ())]
        found = []
        for net, value in values.items():
            if (start and net in blocked) or not reliable(value):
                continue
            if not (value ^ required) & care:
                found.append(net if start else (net, False))
            elif not start and not (value ^ required ^ MASK) & care:
                found.append((net, True))
            if start and found:
                break
        return found

    # The required value as a gate over the old value of the site and one
    # more net. Each of the four input regions must give one value.
    def combinations(self, trial, start_nets):
        required, care, site = trial["required"], trial["care"], trial["site"]
        old = self.start_model.value_of(self.start_values, site["net"])
        regions = {}
        for a in (0, 1):
            inside = care & (old if a else ~old & MASK)
            regions[a] = (inside & required, inside & ~required & MASK)
        forms = []
        for net, value in self.target_values.items():
            if not reliable(value):
                continue
            table = {}
            for a in (0, 1):
                ones, zeros = regions[a]
                for b in (0, 1):
                    part = value if b else ~value & MASK
                    high, low = ones & part, zeros & part
                    if high and low:
                        break
                    table[(a, b)] = 1 if high else 0 if low else None
                else:
                    continue
                break
            else:
                if all(table[(a, 0)] in (None, table[(a, 1)]) and table[(a, 1)] in (None, table[(a, 0)])
                       for a in (0, 1)):
                    continue
                for gates, recipe in self.recipes(table):
                    cone = self.cone(net, start_nets)
                    if cone is None:
                        break
                    invert_old = recipe["a"] and old ^ MASK not in start_nets
                    cost = gates + cone["cost"] + int(recipe["b"]) + int(invert_old)
                    forms.append((cost, {"combine": recipe, "net": net, "cone": cone,
                                         "old": site["net"], "old_inverted": start_nets.get(old ^ MASK)}))
                    break
            if len(forms) >= self.args.combinations:
                break
        return forms

    def recipes(self, table):
        kinds = self.kinds
        found = []
        for name, function in (("NAND2x1", lambda p, q: 1 - (p & q)), ("NOR2x1", lambda p, q: 1 - (p | q))):
            if name not in kinds:
                continue
            for invert_a in (0, 1):
                for invert_b in (0, 1):
                    for invert_out in (0, 1):
                        if invert_out and "INVx1" not in kinds:
                            continue
                        if all(known is None or
                               (function(a ^ invert_a, b ^ invert_b) ^ invert_out) == known
                               for (a, b), known in table.items()):
                            found.append((1 + invert_out, {"gate": name, "a": invert_a, "b": invert_b,
                                                           "out": invert_out}))
        found.sort(key=lambda item: item[0] + item[1]["a"] + item[1]["b"])
        return found[:1]

    def start_index(self, blocked):
        key = frozenset(blocked)
        if getattr(self, "_index_key", None) == key:
            return self._index
        index = {}
        for net, value in self.start_values.items():
            if net in blocked or not reliable(value):
                continue
            index.setdefault(value, net)
        self._index_key, self._index = key, index
        return index

    def cone(self, net, start_nets):
        model = self.target_model
        gates = []
        taps = {}
        inverted = {}
        through = {}
        seen = set()

        def visit(net):
            if net in seen:
                return True
            seen.add(net)
            value = self.target_values.get(net)
            if net.startswith("1'b"):
                taps[net] = net
                return True
            if value is not None and reliable(value):
                if value in start_nets:
                    taps[net] = start_nets[value]
                    return True
                if value ^ MASK in start_nets:
                    inverted[net] = start_nets[value ^ MASK]
                    return True
            driver = model.driver.get(net)
            if driver is None or driver[0] == "port" or model.kinds.get(driver[0]) != "gate":
                flop = self.new_flop_net(net)
                if flop:
                    taps[net] = flop
                    return True
                return False
            inst = self.target.instances[driver[0]]
            function = self.library[inst.master].outputs.get(driver[1])
            if function in ("0", "1"):
                taps[net] = "1'b" + function
                return True
            # a buffer of the new netlist is read through
            if function in inst.pins and function in self.library[inst.master].inputs:
                if not visit(inst.pins[function]):
                    return False
                through[net] = inst.pins[function]
                return True
            for pin in self.library[inst.master].inputs:
                if pin in inst.pins and not visit(inst.pins[pin]):
                    return False
            gates.append(driver[0])
            return len(gates) <= self.args.max_cone
        if not visit(net):
            return None
        return {"gates": gates, "taps": taps, "inverted": inverted, "through": through,
                "cost": len(gates) + len(inverted)}

    def new_flop_net(self, net):
        driver = self.target_model.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        key = register_key(driver[0])
        for flop in self.new_flops:
            if flop["key"] == key:
                return self.start.instances[flop["instance"]].pins[driver[1]]
        return None

    def apply(self, option):
        form = option["form"]
        site = option["site"]
        if "tap" in form:
            source = form["tap"]
        elif "combine" in form:
            recipe = form["combine"]
            other = self.build_cone(form["cone"], form["net"], recipe["b"])
            old = form["old"]
            if recipe["a"]:
                old = form["old_inverted"] or self.inverter(old)
            source = self.new_name("net")
            self.add_gate(recipe["gate"] + "_ASAP7_75t_L", {"A": old, "B": other, "Y": source})
            if recipe["out"]:
                source = self.inverter(source)
        else:
            source = self.build_cone(form["cone"], form["net"], form["invert"])
        for inst, pin in site["loads"]:
            self.start.instances[inst].pins[pin] = source
            self.moves.append((inst, pin, site["net"], source))

    def inverter(self, net):
        output = self.new_name("net")
        self.add_gate("INVx1_ASAP7_75t_L", {"A": net, "Y": output})
        return output

    # Copies a cone of the new netlist; returns the net of its root
    def build_cone(self, cone, root, invert):
        rename = dict(cone["taps"])
        for net, start_net in cone["inverted"].items():
            rename[net] = self.inverter(start_net)

        def resolve(net):
            while net in cone["through"]:
                net = cone["through"][net]
            return net
        for name in cone["gates"]:
            inst = self.target.instances[name]
            pins = {}
            for pin, net in inst.pins.items():
                net = resolve(net)
                if net not in rename:
                    rename[net] = self.new_name("net")
                pins[pin] = rename[net]
            self.add_gate(inst.master, pins, origin=name)
        source = rename[resolve(root)]
        return self.inverter(source) if invert else source

    # -----------------------------------------------------------------------
    # Each connected group of patch gates is synthesized again on its own,
    # for depth and for area. The new netlist was built for the whole level
    # with ideal wires, so its cones can be deeper than the spare cells'
    # wires allow. A form is kept if it is proved on the vectors and has
    # fewer gates plus levels.
    # -----------------------------------------------------------------------
    def resynthesize(self):
        gates = [gate["name"] for gate in self.new_gates]
        driven = {}
        for name in gates:
            inst = self.start.instances[name]
            for pin in self.library[inst.master].outputs:
                driven[inst.pins[pin]] = name
        parent = {name: name for name in gates}

        def root(name):
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name
        for name in gates:
            inst = self.start.instances[name]
            for pin in self.library[inst.master].inputs:
                source = driven.get(inst.pins.get(pin))
                if source:
                    parent[root(name)] = root(source)
        groups = defaultdict(list)
        for name in gates:
            groups[root(name)].append(name)
        os.makedirs(self.args.resynth_dir, exist_ok=True)
        self.forms_kept = set()
        self.late_nets = set()
        self.form_late_nets = {}
        for index, members in enumerate(sorted(groups.values(), key=len, reverse=True)):
            if len(members) > 2:
                self.resynthesize_group(index, members)
        unused = [form["path"] for form in self.args.form_specs if form["path"] not in self.forms_kept]
        if self.args.prefer_forms and unused:
            raise Failure(f"written forms that no patch group takes: {' '.join(unused)}")
        self.models()
        if self.changed():
            raise Failure("the patch differs from the new netlist after its groups were built again")

    def resynthesize_group(self, index, members):
        library = self.library
        member_set = set(members)
        loads = self.start.loads(library)
        outputs_of = {}
        inputs = []
        for name in members:
            inst = self.start.instances[name]
            cell = library[inst.master]
            for pin in cell.outputs:
                outputs_of[inst.pins[pin]] = name
        for name in members:
            inst = self.start.instances[name]
            for pin in library[inst.master].inputs:
                net = inst.pins[pin]
                if net not in outputs_of and net not in inputs:
                    inputs.append(net)
        outputs = [net for net in outputs_of
                   if any(load not in member_set for load, _ in loads.get(net, ()))]
        if any(net.startswith("1'b") for net in inputs):
            return

        # The group as assignments over its own net names
        names = {net: f"i{k}" for k, net in enumerate(inputs)}
        names.update({net: f"o{k}" for k, net in enumerate(outputs)})
        for net in outputs_of:
            names.setdefault(net, f"w{len(names)}")
        lines = [f"module patch ({', '.join([f'input {names[n]}' for n in inputs] + [f'output {names[n]}' for n in outputs])});"]
        lines += [f"  wire {names[net]};" for net in outputs_of if net not in outputs]
        for name in members:
            inst = self.start.instances[name]
            cell = library[inst.master]
            for pin, function in cell.outputs.items():
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: names[inst.pins[m.group(1)]], text)
                lines.append(f"  assign {names[inst.pins[pin]]} = {text};")
        lines.append("endmodule")
        source = os.path.join(self.args.resynth_dir, f"patch{index}.v")
        with open(source, "w") as out:
            out.write("\n".join(lines) + "\n")

        forms = [("as mapped", members, self.depth(members))]
        for label, extra in (("for depth", [f"period={self.args.resynth_period}"]), ("for area", [])):
            result = os.path.join(self.args.resynth_dir, f"patch{index}_{label.split()[1]}.v")
            command = shlex.split(self.args.resynth) + [f"in={source}", f"out={result}", "top=patch"] + extra
            run = subprocess.run(command, capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(result):
                print(f"metal_eco: group {index} was not built {label}: {run.stdout[-300:]}{run.stderr[-300:]}")
                continue
            built = self.proved_form(read_verilog(result, "patch"), inputs, outputs, names)
            if built is not None:
                forms.append((label, built, self.depth_of(built)))
        for written in self.args.form_specs:
            built = self.written_form(written, inputs, outputs, outputs_of)
            if built is not None:
                forms.append((f"as written in {os.path.basename(written['path'])}", built, self.depth_of(built)))
        best = min(forms, key=lambda form: (len(form[1]) + form[2], len(form[1])))
        written = [form for form in forms if form[0].startswith("as written")]
        if self.args.prefer_forms and written:
            best = written[0]
        for written_spec in self.args.form_specs:
            if best[0] == f"as written in {os.path.basename(written_spec['path'])}":
                self.forms_kept.add(written_spec["path"])
                self.late_nets |= self.form_late_nets.get(written_spec["path"], set())
        summary = ", ".join(f"{label} {len(cells)} gates in {depth} levels" for label, cells, depth in forms)
        print(f"metal_eco: group of {len(members)} gates: {summary}; {best[0]} kept")
        if best[0] == "as mapped":
            return
        for name in members:
            del self.start.instances[name]
            self.added.discard(name)
        self.new_gates = [gate for gate in self.new_gates if gate["name"] not in member_set]
        for master, pins in best[1]:
            self.add_gate(master, pins)

    # A written form of a one-output group, with its taps on start nets. None
    # where a tap is not found, lies behind the group or is one of its own
    # nets, or where the form's output differs from the group's on a vector.
    def written_form(self, form, inputs, outputs, outputs_of):
        if len(outputs) != 1:
            return None
        name = os.path.basename(form["path"])
        behind = {outputs[0]} | {net for gate in self.start_model.fanout_gates(outputs[0])
                                 for net, _ in self.start_model.functions[gate]}
        nets = {}
        for tap, spec in form["taps"].items():
            kind, _, where = spec.partition(":")
            net = None
            if kind == "net":
                net = where if where in self.start_values else None
            elif kind in ("pin", "inv"):
                inst_name, _, pin = where.rpartition("/")
                if not hasattr(self, "_plain_names"):
                    self._plain_names = {plain(key): key for key in self.start.instances}
                inst = self.start.instances.get(self._plain_names.get(plain(inst_name), inst_name))
                net = inst.pins.get(pin) if inst else None
                if net is not None and kind == "inv":
                    net = next((other.pins.get("Y") for other in self.start.instances.values()
                                if other.master.startswith("INV") and other.pins.get("A") == net
                                and other.name not in self.added), None)
            if net is None or net not in self.start_values or net in behind or net in outputs_of:
                print(f"metal_eco: form {name}: tap {tap} ({spec}) is not usable")
                return None
            nets[tap] = net
        self.form_late_nets[form["path"]] = {nets[tap] for tap in form["late"]}
        cells = []
        for gate, kind, gate_inputs in form["gates"]:
            if kind not in self.kinds or kind not in FORM_PINS or len(gate_inputs) != len(FORM_PINS[kind]):
                print(f"metal_eco: form {name}: gate {gate} is no spare kind with {len(gate_inputs)} inputs")
                return None
            pins = {}
            for pin, signal in zip(FORM_PINS[kind], gate_inputs):
                pins[pin] = nets.setdefault(signal, self.new_name("net"))
            pins["Y"] = outputs[0] if gate == form["output"] else nets.setdefault(gate, self.new_name("net"))
            cells.append((kind + "_ASAP7_75t_L", pins))
        ordered = self.ordered(cells)
        if ordered is None or any(master not in self.library for master, _ in ordered):
            print(f"metal_eco: form {name} has a loop or an unknown cell")
            return None
        values = self.values_with(ordered)
        if values.get(outputs[0]) != self.start_values.get(outputs[0]):
            print(f"metal_eco: form {name} differs from the group on the vectors")
            return None
        return ordered

    # The built netlist on the start nets: inputs and outputs keep their nets
    # and inner nets get new names. None where it is not proved or not made
    # of spare kinds alone.
    def proved_form(self, built, inputs, outputs, names):
        port_net = {f"i{k}": net for k, net in enumerate(inputs)}
        port_net.update({f"o{k}": net for k, net in enumerate(outputs)})
        for port, (direction, net) in built.ports.items():
            if direction == "output" and net != port:
                return None
        inner = {}
        cells = []
        for inst in built.instances.values():
            kind = inst.master.split("_ASAP7")[0]
            if kind not in self.kinds or kind.startswith("TIE") or inst.master not in self.library:
                return None
            pins = {}
            for pin, net in inst.pins.items():
                if net in port_net:
                    pins[pin] = port_net[net]
                else:
                    pins[pin] = inner.setdefault(net, self.new_name("net"))
            cells.append((inst.master, pins))

        # same values on every vector as the gates that it replaces
        ordered = self.ordered(cells)
        if ordered is None:
            return None
        values = self.values_with(ordered)
        for net in outputs:
            if values.get(net) != self.start_values.get(net):
                return None
        return ordered

    # The start values with the given cells simulated over them in order
    def values_with(self, ordered):
        values = dict(self.start_values)
        for master, pins in ordered:
            cell = self.library[master]
            inputs_now = {pin: values.get(pins[pin], 0) for pin in cell.inputs if pin in pins}
            for pin, function in cell.outputs.items():
                values[pins[pin]] = compile_function(function)(inputs_now)
        return values

    def ordered(self, cells):
        produced = {pins[pin] for master, pins in cells for pin in self.library[master].outputs}
        done = set()
        result = []
        remaining = list(cells)
        while remaining:
            ready = [(master, pins) for master, pins in remaining
                     if all(pins[pin] not in produced or pins[pin] in done
                            for pin in self.library[master].inputs if pin in pins)]
            if not ready:
                return None
            for master, pins in ready:
                result.append((master, pins))
                done.update(pins[pin] for pin in self.library[master].outputs)
                remaining.remove((master, pins))
        return result

    def depth(self, members):
        return self.depth_of([(self.start.instances[name].master, self.start.instances[name].pins)
                              for name in members])

    def depth_of(self, cells):
        level = {}
        ordered = self.ordered(cells) or cells
        for master, pins in ordered:
            cell = self.library[master]
            height = 1 + max((level.get(pins[pin], 0) for pin in cell.inputs if pin in pins), default=0)
            for pin in cell.outputs:
                level[pins[pin]] = height
        return max(level.values(), default=0)

    def add_gate(self, master, pins, origin=None):
        name = self.new_name("gate")
        inst = Instance(name, master)
        inst.pins = dict(pins)
        self.start.instances[name] = inst
        self.new_gates.append({"name": name, "master": master, "origin": origin})
        self.added.add(name)

    # Gates whose loads all moved are cut off, and their inputs tied low
    def sweep(self, original):
        self.swept = []
        loads = self.start.loads(self.library)
        ports = {net for direction, net in self.start.ports.values()}
        lost = {net for net, pins in original.items() if pins and not loads.get(net)}
        while lost:
            net = lost.pop()
            if net in ports:
                continue
            driver = next((name for name, inst in self.start.instances.items()
                           if self.start_model.kinds.get(name) == "gate" and name not in self.added
                           and net in [inst.pins.get(pin) for pin in self.library[inst.master].outputs]), None)
            if driver is None or driver in self.swept:
                continue
            inst = self.start.instances[driver]
            cell = self.library[inst.master]
            if any(loads.get(inst.pins.get(pin)) for pin in cell.outputs if pin in inst.pins):
                continue
            self.swept.append(driver)
            for pin in cell.inputs:
                source = inst.pins.get(pin)
                if source in loads:
                    loads[source] = [load for load in loads[source] if load != (driver, pin)]
                    if not loads[source]:
                        lost.add(source)


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Weight of a wire on the late part of a patch in the choice of spares
LATE_WEIGHT = 4

def assign_spares(planner, start_cells):
    pattern = re.compile(planner.args.spare_pattern)
    free = defaultdict(list)
    group_tie = {}
    for name, inst in start_cells.items():
        match = pattern.match(name)
        if not match:
            continue
        if match.group("kind").startswith("TIELO"):
            group_tie[match.group("group")] = (inst.pins.get("L"), inst.x, inst.y)
        else:
            free[match.group("kind")].append(name)

    # A patch cell is drawn to the driver of each input and the loads of
    # its output, and the nearest free spare of its kind takes it. A new flop
    # is drawn to the driver of its D input alone: its output has the whole
    # cycle to reach its loads, while its input has what the cone leaves.
    netlist = planner.start
    library = planner.library
    flops = {flop["instance"] for flop in planner.new_flops}
    movable = [gate["name"] for gate in planner.new_gates] + sorted(flops)
    drivers = {}
    loads = defaultdict(list)
    for name, inst in netlist.instances.items():
        cell = library.get(inst.master)
        for pin, net in inst.pins.items():
            if cell and pin in cell.outputs:
                drivers[net] = name
            elif name in start_cells or name in movable:
                loads[net].append(name)
    # The cells that a patch cell connects to: the drivers of its inputs and
    # the loads of its output, and for a new flop the driver of D alone
    def connected(name):
        inst = netlist.instances[name]
        cell = library[inst.master]
        others = []
        for pin, net in inst.pins.items():
            if name in flops and pin != "D":
                continue
            if pin in cell.outputs:
                others.extend(load for load in loads.get(net, ()) if load != name)
            elif net in drivers:
                others.append(drivers[net])
        return others

    # A gate that reads only nets of the start design is drawn to their
    # drivers alone, so that the tap adds little wire to nets that the start
    # design was timed with.
    neighbours = {}
    for name in movable:
        inst = netlist.instances[name]
        cell = library[inst.master]
        sources = [drivers[net] for pin, net in inst.pins.items()
                   if pin in cell.inputs and net in drivers]
        if name not in flops and sources and all(source not in movable for source in sources):
            neighbours[name] = sources
            continue
        neighbours[name] = connected(name)

    placed = {name: (inst.x, inst.y) for name, inst in start_cells.items()}
    position = {}
    for _ in range(30):
        for name in movable:
            points = [placed[other] if other in placed else position[other]
                      for other in neighbours[name] if other in placed or other in position]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points),
                                  sum(p[1] for p in points) / len(points))

    chosen = {}
    fixed = sorted(movable, key=lambda name: -sum(other in placed for other in neighbours[name]))
    for name in fixed:
        kind = "SDFHx1" if name in flops else netlist.instances[name].master.split("_ASAP7")[0]
        if name not in position:
            raise Failure(f"patch cell {name} has no connection to place it by")
        if not free.get(kind):
            raise Failure(f"no free spare {kind} is left")
        x, y = position[name]
        best = min(free[kind], key=lambda spare: (abs(placed[spare][0] - x) + abs(placed[spare][1] - y), spare))
        free[kind].remove(best)
        chosen[name] = best
        placed[name] = placed[best]
        for other in movable:
            if other not in chosen and name in neighbours[other]:
                points = [placed.get(n, position.get(n)) for n in neighbours[other]
                          if n in placed or n in position]
                position[other] = (sum(p[0] for p in points) / len(points),
                                   sum(p[1] for p in points) / len(points))

    # The spares are taken in turn, so a gate taken early can hold the spare
    # that a later gate of its kind needed. With --swap-spares a gate then
    # moves to a free spare of its kind, or swaps spares with another gate of
    # its kind, while that shortens the wire to the cells that it connects
    # to. On the mended top the flag's set term gained 54.7 ps by it, and the
    # slice's bank priority lost 8.8 ps of slice setup, so only the top asks.
    if not planner.args.swap_spares:
        return chosen, group_tie

    # A wire on the late part of a patch weighs LATE_WEIGHT times as much:
    # the nets of the taps that a kept written form names late, and every
    # net that a patch gate drives from them, up to the new flops. Their
    # gates then gather, and the early part of the patch takes the long runs.
    late_nets = set(planner.late_nets)
    changed = True
    while changed:
        changed = False
        for name in movable:
            if name in flops:
                continue
            inst = netlist.instances[name]
            cell = library[inst.master]
            outputs = {net for pin, net in inst.pins.items() if pin in cell.outputs}
            if outputs <= late_nets:
                continue
            if any(net in late_nets for pin, net in inst.pins.items() if pin in cell.inputs):
                late_nets |= outputs
                changed = True

    def weighted_links(name):
        inst = netlist.instances[name]
        cell = library[inst.master]
        pairs = []
        for pin, net in inst.pins.items():
            if name in flops and pin != "D":
                continue
            weight = LATE_WEIGHT if net in late_nets else 1
            if pin in cell.outputs:
                pairs.extend((load, weight) for load in loads.get(net, ()) if load != name)
            elif net in drivers:
                pairs.append((drivers[net], weight))
        return pairs

    links = {name: [(other, weight) for other, weight in weighted_links(name) if other in placed]
             for name in movable}

    # A new flop follows the patch gate that drives its D: it takes no part
    # in the moves, that gate's wire leaves it out, and it takes the free
    # spare flop nearest that gate once the moves have ended.
    followers = {}
    for name in sorted(flops):
        source = drivers.get(netlist.instances[name].pins.get("D"))
        if source in movable and source not in flops:
            followers[name] = source
            links[source] = [(other, weight) for other, weight in links[source] if other != name]

    def wire(name, spot):
        return sum(weight * (abs(spot[0] - placed[other][0]) + abs(spot[1] - placed[other][1]))
                   for other, weight in links[name] if other != name)

    def kind_of_gate(name):
        return "SDFHx1" if name in flops else netlist.instances[name].master.split("_ASAP7")[0]

    for _ in range(20):
        moved = False
        for name in movable:
            if name in followers:
                continue
            kind = kind_of_gate(name)
            here = placed[chosen[name]]
            best_gain, best_move = 0.5, None
            for spare in free.get(kind, []):
                gain = wire(name, here) - wire(name, placed[spare])
                if gain > best_gain:
                    best_gain, best_move = gain, ("free", spare)
            for other in movable:
                if other == name or other in followers or kind_of_gate(other) != kind:
                    continue
                there = placed[chosen[other]]
                gain = wire(name, here) + wire(other, there) - wire(name, there) - wire(other, here)
                if gain > best_gain:
                    best_gain, best_move = gain, ("swap", other)
            if best_move is None:
                continue
            moved = True
            if best_move[0] == "free":
                spare = best_move[1]
                free[kind].remove(spare)
                free[kind].append(chosen[name])
                chosen[name] = spare
                placed[name] = placed[spare]
            else:
                other = best_move[1]
                chosen[name], chosen[other] = chosen[other], chosen[name]
                placed[name], placed[other] = placed[chosen[name]], placed[chosen[other]]
        if not moved:
            break
    for name, source in followers.items():
        spot = placed[source]
        free["SDFHx1"].append(chosen[name])
        best = min(free["SDFHx1"], key=lambda spare: (abs(placed[spare][0] - spot[0]) + abs(placed[spare][1] - spot[1]), spare))
        free["SDFHx1"].remove(best)
        chosen[name] = best
        placed[name] = placed[best]
    return chosen, group_tie


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def brace(text):
    return "{" + text + "}"


def kind_of(planner, name):
    if name in {flop["instance"] for flop in planner.new_flops}:
        return "SDFHx1"
    return planner.start.instances[name].master.split("_ASAP7")[0]


def write_outputs(planner, start_cells, chosen, group_tie):
    args = planner.args
    netlist = planner.start
    edits = []
    patch_pins = []

    # A new register's output is the net that its spare flop already drives
    # into the scan chain, so that net keeps its name. The flop takes the
    # register's name, by which equivalence checks pair registers.
    rename = {}
    renames = []
    final_name = {}
    for flop in planner.new_flops:
        spare = chosen[flop["instance"]]
        rename[netlist.instances[flop["instance"]].pins["QN"]] = start_cells[spare].pins.get("QN")
        flop["spare"] = spare
        register = flop["register"].replace("[", "\\[").replace("]", "\\]")
        renames.append((spare, register))
        final_name[spare] = register

    # Constant inputs go to the tie net of the nearest spare group
    def net_name(net, near):
        if net == "1'b0":
            return min(group_tie.values(), key=lambda tie: abs(tie[1] - near[0]) + abs(tie[2] - near[1]))[0]
        if net.startswith("1'b"):
            raise Failure("the patch needs a constant 1, which no spare group gives")
        return rename.get(net, net)

    for name, spare in sorted(chosen.items(), key=lambda item: item[1]):
        inst = netlist.instances[name]
        near = (start_cells[spare].x, start_cells[spare].y)
        for pin, net in sorted(inst.pins.items()):
            if kind_of(planner, name) == "SDFHx1" and pin == "QN":
                continue
            edits.append(("connect", spare, pin, net_name(net, near)))
            patch_pins.append(f"{final_name.get(spare, spare)}/{pin}")
    moved = []
    for inst, pin, old, new in planner.moves:
        if inst in chosen:
            continue
        near = (start_cells[inst].x, start_cells[inst].y)
        edits.append(("connect", inst, pin, net_name(new, near)))
        moved.append((inst, pin, old, net_name(new, near)))

    for name in planner.swept:
        inst = netlist.instances[name]
        cell = planner.library[inst.master]
        near = (start_cells[name].x, start_cells[name].y)
        for pin in cell.outputs:
            if pin in inst.pins:
                edits.append(("disconnect", name, pin, ""))
        for pin in cell.inputs:
            edits.append(("connect", name, pin, net_name("1'b0", near)))

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/metal_eco.py\n")
        out.write("set eco_edits {\n")
        for action, inst, pin, net in edits:
            out.write(f"  {{{action} {brace(inst)} {brace(pin)} {brace(net)}}}\n")
        out.write("}\n")
        out.write("set eco_renames {\n")
        for old, new in renames:
            out.write(f"  {{{brace(old)} {brace(new)}}}\n")
        out.write("}\n")
        out.write("set eco_patch_pins {\n")
        for pin in patch_pins:
            out.write(f"  {brace(pin)}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for name in chosen:
        kinds[kind_of(planner, name)] += 1
    gates = sum(count for kind, count in kinds.items() if kind != "SDFHx1")
    flops = kinds.get("SDFHx1", 0)
    pattern = re.compile(args.spare_pattern)
    groups = sorted({pattern.match(spare).group("group") for spare in chosen.values()}, key=int)
    spread = max((abs(start_cells[a].x - start_cells[b].x) + abs(start_cells[a].y - start_cells[b].y)) / args.dbu
                 for a in chosen.values() for b in chosen.values()) if chosen else 0.0
    summary = {
        "gates": gates,
        "flops": flops,
        "kinds": dict(sorted(kinds.items())),
        "groups": groups,
        "spread_um": round(spread, 2),
        "loads_moved": len(moved),
        "swept": sorted(planner.swept),
        "new_registers": {flop["key"]: flop["spare"] for flop in planner.new_flops},
        "cells": {spare: kind_of(planner, name) for name, spare in sorted(chosen.items(), key=lambda i: i[1])},
        "pin_edits": len(edits),
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    with open(args.report, "w") as out:
        out.write(f"spare gates      {gates}\n")
        out.write(f"spare flops      {flops}\n")
        for kind, count in sorted(kinds.items()):
            out.write(f"  {kind:<14} {count}\n")
        out.write(f"spare groups     {len(groups)} ({', '.join(groups)}), {spread:.1f} um apart at most\n")
        out.write(f"loads moved      {len(moved)}\n")
        out.write(f"gates swept      {len(planner.swept)}\n")
        for flop in planner.new_flops:
            out.write(f"new register     {flop['key']} on {flop['spare']}, renamed {flop['register']}\n")
        out.write("\ncells\n")
        for name, spare in sorted(chosen.items(), key=lambda item: item[1]):
            inst = netlist.instances[name]
            near = (start_cells[spare].x, start_cells[spare].y)
            pins = " ".join(f"{pin}={net_name(net, near)}" for pin, net in sorted(inst.pins.items()))
            out.write(f"  {spare:<26} {pins}\n")
        out.write("\nmoved loads\n")
        for inst, pin, old, new in moved:
            out.write(f"  {inst}/{pin}: {old} to {new}\n")
        for name in planner.swept:
            out.write(f"swept            {name}\n")
    print(f"metal_eco: {gates} gates and {flops} flops in {len(groups)} spare groups, "
          f"{len(moved)} loads moved, {len(planner.swept)} gates swept, {len(edits)} pin edits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="connectivity and places of the routed design")
    parser.add_argument("--netlist", required=True, help="the new logic, synthesized from spare kinds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="PORT=0|1 in functional mode")
    parser.add_argument("--exclude-ports", nargs="*", default=[])
    parser.add_argument("--spare-pattern", default=r"^spare_(?P<group>\d+)_(?P<index>\d+)_(?P<kind>\w+)$")
    parser.add_argument("--spare-clock", default="clk")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--candidates", type=int, default=300)
    parser.add_argument("--forms", type=int, default=12)
    parser.add_argument("--combinations", type=int, default=400)
    parser.add_argument("--max-cone", type=int, default=200)
    parser.add_argument("--max-rounds", type=int, default=20)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--vectors", type=int, default=VECTORS)
    parser.add_argument("--resynth", help="command that builds a patch: in=, out=, top= and period= are added")
    parser.add_argument("--resynth-dir", default="patches")
    parser.add_argument("--form", action="append", default=[],
                        help="a written form that a one-output group may take, proved on the vectors")
    parser.add_argument("--prefer-forms", action="store_true",
                        help="keep a proved written form even where a built one is smaller, and fail where no group takes a form")
    parser.add_argument("--resynth-period", type=int, default=200, help="period in ps of the build for depth")
    parser.add_argument("--swap-spares", action="store_true",
                        help="after the first choice, move or swap gates among spares of their kind while wire shortens")
    args = parser.parse_args()
    set_vectors(args.vectors)

    try:
        args.form_specs = [read_form(path) for path in args.form]
        library = read_liberty(args.liberty)
        start = read_start(args.start)
        start_cells = {name: Instance(inst.name, inst.master, inst.x, inst.y) for name, inst in start.instances.items()}
        for name, inst in start.instances.items():
            start_cells[name].pins = dict(inst.pins)
        target = read_verilog(args.netlist, args.top)
        planner = Planner(start, target, library, args)
        planner.run()
        chosen, group_tie = assign_spares(planner, start_cells)
        write_outputs(planner, start_cells, chosen, group_tie)
    except Failure as failure:
        print(f"metal_eco: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
