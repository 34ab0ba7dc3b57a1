#!/usr/bin/env python3
# =============================================================================
# run_cases.py : small good and bad blocks for the block checks
# =============================================================================
"""Write small blocks of three tiles, run the block checks on each through
make, and compare each verdict with the one that the case expects.

Exits 1 when any check gives another verdict than its case expects.
"""

import argparse
import os
import re
import subprocess
import sys

LINKS = ("load", "refl", "unload", "ret")
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
ROOT = "BUFx4_ASAP7_75t_L"
TILES = 3


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def tile_netlist(slow_link=None, chain=40):
    """One register per link bit, its output straight to the next tile or through a chain."""
    ports = ["clk"] + [f"{link}_{way}_valid" for link in LINKS for way in ("in", "out")]
    lines = [f"module qrd_tile ({', '.join(ports)});", "  input clk;"]
    for link in LINKS:
        lines += [f"  input {link}_in_valid;", f"  output {link}_out_valid;"]
    lines += ["  wire clock_leaf;", f"  {ROOT} clock_root (.A(clk), .Y(clock_leaf));"]
    for link in LINKS:
        lines.append(f"  wire {link}_stage_0;")
        lines.append(f"  {FLOP} {link}_register (.CLK(clock_leaf), .D({link}_in_valid), .QN({link}_stage_0));")
        stages = chain if link == slow_link else 0
        for stage in range(stages):
            lines.append(f"  wire {link}_stage_{stage + 1};")
            lines.append(f"  {BUFFER} {link}_delay_{stage} (.A({link}_stage_{stage}), .Y({link}_stage_{stage + 1}));")
        lines.append(f"  assign {link}_out_valid = {link}_stage_{stages};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(crossed=False, late_tile=None, chain=16):
    """Three tiles in a row. The end tiles' outer links come from and go to ports."""
    ins = [f"{link}_valid_in" for link in LINKS]
    outs = [f"{link}_valid_out" for link in LINKS]
    lines = [f"module cardoon_qrd (clk, {', '.join(ins + outs)});", "  input clk;"]
    lines += [f"  input {name};" for name in ins] + [f"  output {name};" for name in outs]

    def wire(link, left):
        return f"{link}_{left}_{left + 1}"

    for left in range(TILES - 1):
        lines += [f"  wire {wire(link, left)};" for link in LINKS]

    clock = {tile: "clk" for tile in range(TILES)}
    if late_tile is not None:
        previous = "clk"
        for stage in range(chain):
            lines.append(f"  wire late_clock_{stage};")
            lines.append(f"  {BUFFER} late_clock_buffer_{stage} (.A({previous}), .Y(late_clock_{stage}));")
            previous = f"late_clock_{stage}"
        clock[late_tile] = previous

    # A crossed block feeds tile 1's load input from tile 0's unload output and
    # the other way round.
    swapped = {"load": "unload", "unload": "load"} if crossed else {}
    for tile in range(TILES):
        pins = [f".clk({clock[tile]})"]
        for link in ("load", "refl", "unload"):
            source = f"{link}_valid_in" if tile == 0 else wire(swapped.get(link, link) if tile == 1 else link, tile - 1)
            target = f"{link}_valid_out" if tile == TILES - 1 else wire(link, tile)
            pins += [f".{link}_in_valid({source})", f".{link}_out_valid({target})"]
        source = "ret_valid_in" if tile == TILES - 1 else wire("ret", tile)
        target = "ret_valid_out" if tile == 0 else wire("ret", tile - 1)
        pins += [f".ret_in_valid({source})", f".ret_out_valid({target})"]
        lines.append(f"  qrd_tile u_tile{tile} ({', '.join(pins)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "run_cases.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

# One lumped net in each file, since an empty SPEF does not read
TOP_NET = """
*D_NET load_0_1 0.001
*CONN
*I u_tile0:load_out_valid O
*I u_tile1:load_in_valid I
*CAP
1 load_0_1 0.001
*END
"""

TILE_NET = """
*D_NET clock_leaf 0.002
*CONN
*I clock_root:Y O
""" + "".join(f"*I {link}_register:CLK I\n" for link in LINKS) + """*CAP
1 clock_leaf 0.002
*END
"""

SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
"""


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
TILE_WIDTH, TILE_HEIGHT, CHANNEL = 10.0, 30.0, 2.0
PIN_HEIGHTS = {"load": 2.0, "unload": 4.0, "refl": 6.0, "ret": 8.0}


def tile_lef(shift=0.0):
    """Link pins on M4 at both edges. A shift moves load_out_valid off its input's height."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO qrd_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {TILE_WIDTH:.3f} BY {TILE_HEIGHT:.3f} ;"]
    for link, height in PIN_HEIGHTS.items():
        for way in ("in", "out"):
            left = (way == "in") == (link != "ret")
            y = height + (shift if (link, way) == ("load", "out") else 0.0)
            x0, x1 = (0.0, 0.084) if left else (TILE_WIDTH - 0.084, TILE_WIDTH)
            direction = "INPUT" if way == "in" else "OUTPUT"
            lines += [f"  PIN {link}_{way}_valid", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M4 ;", f"        RECT {x0:.3f} {y - 0.012:.3f} {x1:.3f} {y + 0.012:.3f} ;",
                      "    END", f"  END {link}_{way}_valid"]
    lines += ["END qrd_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top_def(cells):
    """Three tiles above a strip, with the given top cells (name, master, x, y)."""
    units = 1000
    width = 3 * TILE_WIDTH + 2 * CHANNEL + 20.0
    height = TILE_HEIGHT + 20.0
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cardoon_qrd ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {int(width * units)} {int(height * units)} ) ;",
             f"COMPONENTS {TILES + len(cells)} ;"]
    for tile in range(TILES):
        x = 10.0 + tile * (TILE_WIDTH + CHANNEL)
        lines.append(f"    - u_tile{tile} qrd_tile + FIXED ( {int(x * units)} {int(10.0 * units)} ) N ;")
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + PLACED ( {int(x * units)} {int(y * units)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def tile_def():
    """A tile core of four rows, half of it filled with one LVT and one SLVT inverter."""
    units = 1000
    lines = ["VERSION 5.8 ;", "DESIGN qrd_tile ;", f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {int(TILE_WIDTH * units)} {int(TILE_HEIGHT * units)} ) ;"]
    for row in range(4):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 540 {540 + 270 * row} N DO 10 BY 1 STEP 54 0 ;")
    lines += ["COMPONENTS 2 ;",
              "    - lvt_cell INVx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;",
              "    - slvt_cell INVx1_ASAP7_75t_SL + PLACED ( 540 810 ) N ;",
              "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# Each case: files, then (make target, expected status, line the output must hold)
STRIP_CELL = ("u_strip_inverter", "INVx1_ASAP7_75t_R", 12.0, 2.0)
CHANNEL_CELL = ("u_channel_inverter", "INVx1_ASAP7_75t_R", 10.0 + TILE_WIDTH + 0.5, 20.0)
SLVT_CELL = ("u_strip_fast", "INVx1_ASAP7_75t_SL", 20.0, 2.0)

CASES = {
    "clean": ({"top.v": top_netlist(), "tile.v": tile_netlist()},
              [("flat-timing", 0, r"^FLAT TIMING PASS"), ("clock-report", 0, r"^CLOCK TREE PASS")]),
    "slow_hop": ({"top.v": top_netlist(), "tile.v": tile_netlist(slow_link="refl")},
                 [("flat-timing", 2, r"^miss: u_tile1/refl_in_valid setup -")]),
    "crossed_link": ({"top.v": top_netlist(crossed=True), "tile.v": tile_netlist()},
                     [("flat-timing", 2, r"^miss: u_tile1/load_in_valid is not driven by u_tile0/load_out_valid")]),
    "late_tile_clock": ({"top.v": top_netlist(late_tile=2), "tile.v": tile_netlist()},
                        [("clock-report", 2, r"^miss: u_tile1 and u_tile2 clock pins")]),
    "clean_layout": ({"top.def": top_def([STRIP_CELL]), "tile.lef": tile_lef()},
                     [("block-geometry", None, r"^tile pins .* 0 off height, 0 off their edge"),
                      ("block-geometry", None, r"^channels +2, 0 cells in them"),
                      ("block-geometry", None, r"^SLVT block +3 of 7 cells")]),
    "shifted_pin": ({"top.def": top_def([STRIP_CELL]), "tile.lef": tile_lef(shift=0.048)},
                    [("block-geometry", 2, r"^FAIL 3 link bits enter and leave a tile at different heights")]),
    "cell_in_channel": ({"top.def": top_def([CHANNEL_CELL]), "tile.lef": tile_lef()},
                        [("block-geometry", 2, r"^FAIL 1 top cells in channels")]),
    "slvt_top": ({"top.def": top_def([SLVT_CELL]), "tile.lef": tile_lef()},
                 [("block-geometry", 2, r"^FAIL SLVT share of the top 100.0 %")]),
}


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    common = {"func.sdc": SDC.format(period=709), "shift.sdc": SDC.format(period=10000),
              "top.spef": SPEF_HEADER.format(design="cardoon_qrd") + TOP_NET,
              "tile.spef": SPEF_HEADER.format(design="qrd_tile") + TILE_NET,
              "tile.def": tile_def()}
    for name, text in {**common, **files}.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def make_arguments(folder, name, platform):
    lefs = [os.path.join(platform, "lef", file) for file in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    return [f"FLAT_STAGE=cases/{name}", "FLAT_CORNERS=slow", "FLAT_PARASITICS=extracted",
            f"FLAT_TOP_NETLIST={folder}/top.v", f"FLAT_TILE_NETLIST={folder}/tile.v",
            f"FLAT_TOP_SPEF={folder}/top.spef", f"FLAT_TILE_SPEF={folder}/tile.spef",
            f"FLAT_SDC=func={folder}/func.sdc shift={folder}/shift.sdc",
            f"BLOCK_TOP_DEF={folder}/top.def", f"BLOCK_TILE_DEF={folder}/tile.def",
            f"TOP_LEFS={' '.join(lefs + [os.path.join(folder, 'tile.lef')])}"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the make BUILD folder")
    parser.add_argument("--threads", default="2")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    failures = 0
    for name in args.cases:
        files, expectations = CASES[name]
        folder = os.path.abspath(os.path.join(args.build, "block_checks", "cases", name, "inputs"))
        write_case(folder, files)
        outputs = {}
        for target, status, pattern in expectations:
            if target not in outputs:
                command = ["make", "--no-print-directory", f"BUILD={args.build}", f"THREADS={args.threads}", target]
                run = subprocess.run(command + make_arguments(folder, name, platform),
                                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                outputs[target] = (run.returncode, run.stdout)
            code, text = outputs[target]
            found = any(re.search(pattern, line) for line in text.splitlines())
            passed = found and (status is None or code == status)
            print("%-5s %-16s %-15s exit %d, %s" % ("PASS" if passed else "FAIL", name, target, code,
                                                   "line found" if found else "no line " + pattern))
            if not passed:
                failures += 1
                print("\n".join("      " + line for line in text.splitlines()[-15:]))
    print("CHECK CASES %s: %d of %d expectations missed" %
          ("FAIL" if failures else "PASS", failures, sum(len(CASES[name][1]) for name in args.cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
