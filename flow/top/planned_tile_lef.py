#!/usr/bin/env python3
# =============================================================================
# planned_tile_lef.py : tile abstract at the planned size
# =============================================================================
import argparse

LOAD = ["valid", "first", "start", "tag"] + [f"data[{i}]" for i in range(128)]
UNLOAD = ["valid"] + [f"addr[{i}]" for i in range(8)] + [f"data[{i}]" for i in range(64)] + ["sat"]
REFLECTOR = ["valid", "head", "tag"] + [f"index[{i}]" for i in range(4)] + \
            [f"data[{i}]" for i in range(128)]
BOTTOM = ["clk", "rst_n", "scan_en", "test_mode"] + [f"scan_in[{i}]" for i in range(4)] + \
         [f"scan_out[{i}]" for i in range(4)] + [f"tile_id[{i}]" for i in range(3)]

# Edge pins stand on the tile's M4 tracks (0.012 um plus a multiple of 0.048),
# or the router finds no access point to them
EDGE_PITCH = 0.336
EDGE_START = 2.028
BOTTOM_PITCH = 0.96
STRAP_PITCH = 5.4
STRAP_WIDTH = 0.288


def edge_rows():
    """Pin pairs from the bottom of the edges: load, unload, then reflector and return bit by bit."""
    rows = [(f"load_in_{f}", f"load_out_{f}") for f in LOAD]
    rows += [(f"unload_in_{f}", f"unload_out_{f}") for f in UNLOAD]
    for f in REFLECTOR:
        rows += [(f"refl_in_{f}", f"refl_out_{f}"), (f"ret_out_{f}", f"ret_in_{f}")]
    return rows


def pin(name, direction, layer, rect):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
            f"      LAYER {layer} ;\n        RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;\n"
            f"    END\n  END {name}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the tile abstract at its planned size.")
    parser.add_argument("output")
    parser.add_argument("--width", type=float, default=92.1)
    parser.add_argument("--height", type=float, default=274.3)
    args = parser.parse_args()
    width, height = args.width, args.height

    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO qrd_tile",
            "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
            "  SYMMETRY X Y ;"]
    body = []

    # link pins
    for i, (left, right) in enumerate(edge_rows()):
        y = EDGE_START + i * EDGE_PITCH
        body.append(pin(left, "INPUT" if "_in_" in left else "OUTPUT", "M4",
                        (0.0, y - 0.012, 0.240, y + 0.012)))
        body.append(pin(right, "INPUT" if "_in_" in right else "OUTPUT", "M4",
                        (width - 0.240, y - 0.012, width, y + 0.012)))

    # clock in the middle of the bottom edge, the rest alternating beside it
    for i, name in enumerate(BOTTOM):
        offset = (i + 1) // 2 * (1 if i % 2 else -1) * BOTTOM_PITCH
        x = round((width / 2 + offset) / 0.048) * 0.048 + 0.012
        body.append(pin(name, "OUTPUT" if name.startswith("scan_out") else "INPUT", "M5",
                        (x - 0.012, 0.0, x + 0.012, 0.240)))

    # supply straps
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 0.384)):
        shapes = []
        y = 0.513 + shift
        while y + STRAP_WIDTH < height:
            shapes.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        body.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n"
                    + "\n".join(shapes) + f"\n    END\n  END {net}\n")

    text.append("".join(body).rstrip("\n"))
    text += ["  OBS"]
    for layer, rect in (("M1", (0, 0, width, height)), ("M2", (0, 0, width, height)),
                        ("M3", (0, 0, width, height)), ("M4", (0.4, 0, width - 0.4, height)),
                        ("M5", (0, 0.4, width, height))):
        text += [f"    LAYER {layer} ;",
                 f"      RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;"]
    text += ["  END", "END qrd_tile", "", "END LIBRARY", ""]
    with open(args.output, "w") as lef:
        lef.write("\n".join(text))


if __name__ == "__main__":
    main()
