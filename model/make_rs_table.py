#!/usr/bin/env python3
# =============================================================================
# make_rs_table.py : writes the RS seed table as SystemVerilog
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qrd_arith as qa


def render(name):
    rule = "// " + "=" * 77
    lines = [
        rule,
        f"// {name} : reciprocal square root seeds, generated",
        rule,
        "",
        "// Written by model/make_rs_table.py from the reference model; do not edit.",
        "function automatic logic [15:0] rs_seed(input logic [7:0] index);",
        "  case (index)",
    ]
    for index, seed in enumerate(qa.RS_TABLE):
        lines.append(f"    8'd{index:<3d}: rs_seed = 16'h{seed:04x};")
    lines += [
        "  endcase",
        "endfunction",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="file to write, standard output if omitted")
    args = parser.parse_args()

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(render(os.path.basename(args.out)))
    else:
        sys.stdout.write(render("qrd_tile_rs_seed.svh"))


if __name__ == "__main__":
    main()
