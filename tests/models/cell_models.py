#!/usr/bin/env python3
# ===========================================================================
# cell_models.py: gate models from Liberty for netlist simulation
# ===========================================================================

import argparse
import gzip
import re
import sys

# Sequential cells map onto the own models in cells.sv, by name and pins
SEQUENTIAL = [
    (r"^SDFH", "asap7_scan_flop", ["CLK", "D", "SE", "SI", "QN"]),
    (r"^DFFHQN", "asap7_flop", ["CLK", "D", "QN"]),
    (r"^DFFASRHQN", "asap7_flop_async", ["CLK", "D", "RESETN", "SETN", "QN"]),
    (r"^ICG", "asap7_clock_gate", ["CLK", "ENA", "SE", "GCLK"]),
]

# Cells with no logic: taps, fillers and decaps
PHYSICAL = r"^(TAPCELL|FILLER|DECAP)"

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable)\s*\(")


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                name = match.group(1)
                cell = name if name in wanted else None
                if cell:
                    cells[cell] = {"pins": [], "sequential": False}
                pin = None
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match:
                pin = {"name": match.group(1), "direction": None, "function": None}
                cells[cell]["pins"].append(pin)
                continue
            if STATE.match(line):
                cells[cell]["sequential"] = True
                pin = None
                continue
            match = DIRECTION.match(line)
            if match and pin is not None and pin["direction"] is None:
                pin["direction"] = match.group(1)
                continue
            match = FUNCTION.match(line)
            if match and pin is not None:
                pin["function"] = match.group(1)


def expression(text, cell):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^&|]+", text):
        sys.exit(f"cell_models: function of {cell} not understood: {text}")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def combinational(name, cell):
    pins = [p for p in cell["pins"] if p["direction"] in ("input", "output")]
    ports = ", ".join(f"{'input ' if p['direction'] == 'input' else 'output'} logic {p['name']}" for p in pins)
    lines = [f"module {name} ({ports});"]
    for pin in pins:
        if pin["direction"] != "output":
            continue
        if pin["function"] is None:
            sys.exit(f"cell_models: output {name}/{pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(pin['function'], name)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def sequential(name, cell):
    for pattern, model, pins in SEQUENTIAL:
        if re.match(pattern, name):
            have = sorted(p["name"] for p in cell["pins"] if p["direction"] in ("input", "output"))
            if have != sorted(pins):
                sys.exit(f"cell_models: {name} has pins {have}, the model {model} takes {sorted(pins)}")
            ports = ", ".join(f"{'output' if pin in ('QN', 'GCLK') else 'input '} logic {pin}" for pin in pins)
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            return f"module {name} ({ports});\n  {model} u_cell ({connections});\nendmodule\n"
    sys.exit(f"cell_models: no model for the sequential cell {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--modeled", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    used = set()
    defined = set(args.modeled)
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    for path in args.netlist:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    used.add(match.group(1))
                elif line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
    used -= defined

    cells = {}
    for path in args.liberty:
        read_liberty(path, used, cells)

    models = []
    physical = 0
    for name in sorted(used):
        if re.match(PHYSICAL, name):
            models.append(f"module {name} ();\nendmodule\n")
            physical += 1
        elif name not in cells:
            sys.exit(f"cell_models: {name} is in no Liberty file given")
        elif cells[name]["sequential"]:
            models.append(sequential(name, cells[name]))
        else:
            models.append(combinational(name, cells[name]))

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n" + "".join(models))
    print(f"cell_models: {len(models)} cells modelled, {physical} without logic")


if __name__ == "__main__":
    main()
