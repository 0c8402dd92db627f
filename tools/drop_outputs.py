#!/usr/bin/env python3
# ===========================================================================
# drop_outputs.py: netlist copy without named outputs, for eqcheck
# ===========================================================================
"""Copy a flat Verilog netlist, turning the named output ports of its top
module into plain wires. eqcheck compares every output, so the scan outputs
that layout stitches are taken off both the reference and this copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {', '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in names if name not in args.ports]
    new_header = header.group(0).replace(header.group(1), ", ".join(kept))

    body = text[header.end():body_end]
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port} in {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
