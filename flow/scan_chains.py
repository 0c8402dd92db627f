#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py: scan chain order by location
# ===========================================================================

import json
import math
import os
import sys


def serpentine(flops, rows):
    """Order flops row by row, west to east and back."""
    flops = sorted(flops, key=lambda flop: flop["y"])
    size = math.ceil(len(flops) / rows)
    order = []
    for row in range(rows):
        band = sorted(flops[row * size:(row + 1) * size], key=lambda flop: flop["x"])
        order.extend(band if row % 2 == 0 else band[::-1])
    return order


def split(flops, count):
    """Cut a domain into count chains of equal length by columns."""
    flops = sorted(flops, key=lambda flop: flop["x"])
    chains = []
    for index in range(count):
        start = index * len(flops) // count
        end = (index + 1) * len(flops) // count
        column = flops[start:end]
        chains.append(serpentine(column, max(1, round(math.sqrt(len(column) / 8)))))
    return chains


def main():
    flops_path, chains_path = sys.argv[1:3]
    with open(flops_path) as handle:
        flops = json.load(handle)

    plan = {}
    for entry in os.environ["SCAN_CHAINS"].split():
        domain, indices = entry.split(":")
        plan[domain] = [int(index) for index in indices.split(",")]

    by_domain = {}
    for flop in flops:
        by_domain.setdefault(flop["domain"], []).append(flop)
    unknown = sorted(set(by_domain) - set(plan))
    if unknown:
        sys.exit(f"scan_chains: flops in domains without chains: {' '.join(unknown)}")

    chains = []
    for domain, indices in plan.items():
        members = by_domain.get(domain, [])
        if len(members) < len(indices):
            sys.exit(f"scan_chains: {len(members)} flops in {domain} for {len(indices)} chains")
        for index, order in zip(indices, split(members, len(indices))):
            # A chain must not end on a synchronizer's first stage, whose
            # output is the one the crossing check treats as metastable.
            for last in range(len(order) - 1, -1, -1):
                if not order[last]["sync_first"]:
                    order.append(order.pop(last))
                    break
            else:
                sys.exit(f"scan_chains: chain {index} holds only synchronizer first stages")
            chains.append({"index": index, "domain": domain, "flops": [flop["name"] for flop in order]})
            print(f"scan chain {index}: {domain}, {len(order)} flops")

    # plain lines, since the layout scripts read them without a JSON parser
    with open(chains_path, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['index']} {chain['domain']}\n")
            out.write("".join(f"{name}\n" for name in chain["flops"]))


if __name__ == "__main__":
    main()
