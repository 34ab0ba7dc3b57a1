#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : netlist copy with some output ports made wires
# =============================================================================
"""Copy a flat Verilog netlist, turning the named output ports into wires.

The equivalence proof compares the functional ports only, so the scan outputs
leave both the reference and this copy of the netlist.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        print("drop_ports: no module %s in %s" % (args.top, args.netlist))
        return 2
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(kept) != len(ports) - len(args.port):
        print("drop_ports: %s not all among the ports of %s" % (args.port, args.top))
        return 2
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            print("drop_ports: no output declaration of %s" % port)
            return 2

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
