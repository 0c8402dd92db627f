#!/usr/bin/env python3
# ===========================================================================
# chain_plan.py: expected length and inversion of every scan chain
# ===========================================================================

import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
STATEMENT_SKIP = ("input", "output", "wire", "inout", "reg", "endmodule", "module", "//")


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}

    def add_load(self, net, inst, pin):
        self.loads.setdefault(net, []).append((inst, pin))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_nets(text):
    """Nets of one pin, most significant bit first for a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])]
    return [net_name(text)] if text else []


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    for body in re.findall(r"^module\s+(.*?)^endmodule", text, re.S | re.M):
        name = body.split("(")[0].split()[0]
        module = Module(name)
        modules[name] = module
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.startswith(STATEMENT_SKIP):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                module.add_load(net_name(source), None, net_name(target))
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"chain_plan: {path}: statement not understood: {statement[:80]}")
            cell, inst, pins = match.groups()
            connections = {pin: split_nets(nets) for pin, nets in pin_pattern.findall(pins)}
            module.instances[inst] = (cell, connections)
            for pin, nets in connections.items():
                for bit, net in enumerate(reversed(nets)):
                    module.add_load(net, inst, pin if len(nets) == 1 else f"{pin}[{bit}]")
    return modules


def trace(modules, module_name, index, memo):
    """Flops and inverters from scan_in[index] to scan_out[index]."""
    key = (module_name, index)
    if key in memo:
        return memo[key]
    module = modules[module_name]
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    flops = 0
    inverters = 0
    seen = set()
    while True:
        found = []
        front = [(net, 0)]
        visited = set()
        while front:
            current, parity = front.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("end", None, parity))
                continue
            for inst, pin in module.loads.get(current, []):
                if inst is None:
                    front.append((pin, parity))
                    continue
                cell, connections = module.instances[inst]
                if REPEATER.match(cell):
                    front.append((connections["Y"][0], parity ^ bool(INVERTER.match(cell))))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif cell in modules and pin.startswith("scan_in["):
                    found.append(("block", (inst, int(pin[8:-1])), parity))
        if len(found) != 1:
            where = ", ".join(str(item[1]) for item in found) or "nothing"
            sys.exit(f"chain_plan: {module_name} chain {index} reaches {where} from net {net}")
        kind, target, parity = found[0]
        inverters += parity
        if kind == "end":
            break
        if target in seen:
            sys.exit(f"chain_plan: {module_name} chain {index} loops at {target}")
        seen.add(target)
        if kind == "flop":
            flops += 1
            net = module.instances[target][1]["QN"][0]
        else:
            inst, sub_index = target
            cell, connections = module.instances[inst]
            sub_flops, sub_inverters = trace(modules, cell, sub_index, memo)
            flops += sub_flops
            inverters += sub_inverters
            outputs = connections["scan_out"]
            net = outputs[len(outputs) - 1 - sub_index]
    memo[key] = (flops, inverters)
    return memo[key]


def read_chains(path):
    chains = {}
    index = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) (\S+)$", line.strip())
            if match:
                index = int(match.group(1))
                chains[index] = {"domain": match.group(2), "flops": []}
            elif line.strip():
                chains[index]["flops"].append(line.strip())
    if not chains:
        sys.exit(f"chain_plan: no chains in {path}")
    return chains


def break_chain(netlist, chains, index, output):
    """Copy of the netlist with the scan inputs of two neighbours swapped."""
    names = chains[index]["flops"]
    middle = len(names) // 2
    with open(netlist) as handle:
        text = handle.read()
    spans = []
    for name in names[middle:middle + 2]:
        plain = name.replace("\\", "")
        written = re.escape(plain) + r"\s*\(" if re.fullmatch(r"\w+", plain) else re.escape("\\" + plain) + r"\s+\("
        match = re.search(r"SDFH\w*\s+" + written + r"[^;]*?\.SI\(([^)]*)\)", text, re.S)
        if not match:
            sys.exit(f"chain_plan: flop {plain} not found in {netlist}")
        spans.append(match.span(1))
        print(f"chain {index}: scan input of {plain} was {match.group(1).strip()}")
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    with open(output, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="MODULE=FILE")
    parser.add_argument("--block", default="vrf_slice", help="module whose chains a top passes on")
    parser.add_argument("--chains-per-block", type=int, default=8)
    parser.add_argument("--output")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken-netlist")
    args = parser.parse_args()

    plans = {}
    for entry in args.chains:
        module, path = entry.split("=", 1)
        plans[module] = read_chains(path)

    if args.break_chain is not None:
        break_chain(args.netlist[0], plans[args.top], args.break_chain, args.broken_netlist)
        return

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"chain_plan: module {args.top} is in no netlist given")
    scan_in = sorted(int(m.group(1)) for net in modules[args.top].loads
                     for m in [re.fullmatch(r"scan_in\[(\d+)\]", net)] if m)
    if not scan_in:
        sys.exit(f"chain_plan: {args.top} has no scan inputs")

    # A top chain missing from the top's own list runs through a block: chain
    # n is chain n mod 8 of block n div 8.
    rows = []
    memo = {}
    for index in range(max(scan_in) + 1):
        expected = len(plans[args.top].get(index, {"flops": []})["flops"])
        domain = plans[args.top].get(index, {"domain": "clk"})["domain"]
        if args.top != args.block and index not in plans[args.top]:
            block_plan = plans[args.block][index % args.chains_per_block]
            expected += len(block_plan["flops"])
            domain = block_plan["domain"]
        if expected == 0:
            sys.exit(f"chain_plan: chain {index} is in no chain list")
        flops, inverters = trace(modules, args.top, index, memo)
        note = "" if flops == expected else f", traced {flops} flops"
        print(f"chain {index}: {domain}, {expected} flops, {inverters} odd inverter runs{note}")
        rows.append((index, expected, (expected + inverters) % 2, domain))

    with open(args.output, "w") as out:
        out.write(f"localparam int CHAINS = {len(rows)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(r[1]) for r in rows) + "};\n")
        out.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(r[2]) for r in rows) + "};\n")
        out.write("localparam bit ON_REG_CLK [CHAINS] = '{"
                  + ", ".join("1" if r[3] == "reg_clk" else "0" for r in rows) + "};\n")


if __name__ == "__main__":
    main()
