#!/usr/bin/env python3
# =============================================================================
# pin_order.py : pin order file of a routed level
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("left", "right", "bottom", "top")

# DEF orientation -> (x, y) of a pin shape point after the turn
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

TRACE_CHAIN = re.compile(r"^chain (\d+): (\d+) flops, .*, on (\S+)$")
TRACE_BROKEN = re.compile(r"^chain (\d+): broken")
TRACE_TOTAL = re.compile(r"^scan flops in (\S+): (\d+), on chains: (\d+)$")


class PinOrderError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    """Design name, units per um, die box and the PINS statements."""
    design = units = die = None
    statements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise PinOrderError(f"{path}: DIEAREA is not a rectangle")
                die = tuple(points)
            elif words[0] == "PINS":
                text = []
                for inner in handle:
                    if inner.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(inner)
                else:
                    raise PinOrderError(f"{path}: PINS section has no END PINS")
                statements = [part.split() for part in "".join(text).split(";") if part.strip()]
                break
    for name, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", die)):
        if value is None:
            raise PinOrderError(f"{path}: no {name} ahead of the PINS section")
    if not statements:
        raise PinOrderError(f"{path}: no PINS section")
    return design, units, die, statements


def read_points(tokens, start):
    """Coordinates in brackets from tokens[start] on, and the index after them."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points, index


def parse_pin(tokens):
    """Name, net use, direction and the ports, each a list of (layer, box)."""
    if tokens[0] != "-":
        raise PinOrderError(f"unexpected pin statement '{' '.join(tokens[:4])}'")
    name = tokens[1]
    use, direction = "SIGNAL", None
    ports, shapes = [], []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            direction = tokens[index + 1]
            index += 2
        elif word == "USE":
            use = tokens[index + 1]
            index += 2
        elif word == "PORT":
            if shapes:
                raise PinOrderError(f"pin {name}: a port has shapes but no placement")
            index += 1
        elif word in ("LAYER", "POLYGON"):
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(tokens, index)
            if len(points) < 2:
                raise PinOrderError(f"pin {name}: shape on {layer} has {len(points)} points")
            shapes.append((layer, points))
        elif word in ("PLACED", "FIXED", "COVER"):
            (origin,), index = read_points(tokens, index + 1)
            orientation = tokens[index]
            index += 1
            if orientation not in TURNS:
                raise PinOrderError(f"pin {name}: orientation {orientation}")
            if not shapes:
                raise PinOrderError(f"pin {name}: placed without a shape")
            turn = TURNS[orientation]
            for layer, points in shapes:
                moved = [turn(x, y) for x, y in points]
                xs = [origin[0] + x for x, _ in moved]
                ys = [origin[1] + y for _, y in moved]
                ports.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            shapes = []
        elif word == "VIA":
            raise PinOrderError(f"pin {name}: via shapes are not read")
        else:
            index += 1
    if shapes:
        raise PinOrderError(f"pin {name}: not placed")
    return name, use, direction, ports


def edge_of(name, box, die):
    """Edge that a pin shape touches, and the offset of its centre along it."""
    die_left, die_bottom, die_right, die_top = die
    left, bottom, right, top = box
    touched = []
    if left == die_left:
        touched.append(("left", (bottom + top) / 2 - die_bottom))
    if right == die_right:
        touched.append(("right", (bottom + top) / 2 - die_bottom))
    if bottom == die_bottom:
        touched.append(("bottom", (left + right) / 2 - die_left))
    if top == die_top:
        touched.append(("top", (left + right) / 2 - die_left))
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(edge for edge, _ in touched)
        raise PinOrderError(f"pin {name} at ({left} {bottom}) ({right} {top}) lies on {where} "
                            f"of the die ({die_left} {die_bottom}) ({die_right} {die_top})")
    if left < die_left or bottom < die_bottom or right > die_right or top > die_top:
        raise PinOrderError(f"pin {name} reaches outside the die")
    return touched[0]


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
def read_lef(path, macro):
    """Size in um and {signal pin: direction} of one macro."""
    size, pins = None, {}
    inside, pin, use, direction = False, None, "SIGNAL", None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words == ["END", pin]:
                if use == "SIGNAL":
                    pins[pin] = direction
                pin = None
            elif words == ["END", macro]:
                break
    if size is None:
        raise PinOrderError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins


# -----------------------------------------------------------------------------
# Scan trace
# -----------------------------------------------------------------------------
def read_trace(path, top, chains):
    """{chain: (length, clock)} from the printed lines of the scan trace."""
    found, total = {}, None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if TRACE_BROKEN.match(line) or line == "SCAN SHIFT FAIL":
                raise PinOrderError(f"{path}: the trace failed ({line})")
            match = TRACE_CHAIN.match(line)
            if match:
                chain = int(match.group(1))
                if chain in found:
                    raise PinOrderError(f"{path}: chain {chain} is listed twice")
                found[chain] = (int(match.group(2)), match.group(3))
            match = TRACE_TOTAL.match(line)
            if match and match.group(1) == top:
                total = (int(match.group(2)), int(match.group(3)))
    if sorted(found) != list(range(chains)):
        raise PinOrderError(f"{path}: traced chains {sorted(found)}, expected 0 to {chains - 1}")
    if total is None:
        raise PinOrderError(f"{path}: no flop count of {top}")
    if total[0] != total[1] or total[1] != sum(length for length, _ in found.values()):
        raise PinOrderError(f"{path}: {total[0]} scan flops, {total[1]} on chains, "
                            f"{sum(length for length, _ in found.values())} in the chain lines")
    return found


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, (int, float)) or cell.replace(".", "").isdigit()
                 else str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin order file of a routed level.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level, for the die and pins")
    parser.add_argument("--trace", required=True, help="printed output of tests/scan/scan_shift.py")
    parser.add_argument("--netlist", required=True, help="netlist that the trace read, for the file header")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--level", required=True, help="level name for the file header")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    design, units, die, statements = read_def(args.def_file)
    size, lef_pins = read_lef(args.lef, design)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if abs(size[0] - width) > 1 / units or abs(size[1] - height) > 1 / units:
        raise PinOrderError(f"{args.lef}: SIZE {size[0]} BY {size[1]} differs from the DEF die "
                            f"{width} by {height}")

    # Signal pins and their edges
    rows, directions = [], {}
    for tokens in statements:
        name, use, direction, ports = parse_pin(tokens)
        if use != "SIGNAL":
            continue
        if not ports:
            raise PinOrderError(f"pin {name}: no shape")
        directions[name] = direction
        for layer, box in ports:
            edge, offset = edge_of(name, box, die)
            rows.append((EDGES.index(edge), offset, name, edge, layer, direction.lower()))

    # Same pins and directions in both views
    missing = sorted(set(lef_pins) - set(directions))
    extra = sorted(set(directions) - set(lef_pins))
    if missing or extra:
        raise PinOrderError(f"signal pins differ between DEF and LEF: only in LEF {missing[:5]}, "
                            f"only in DEF {extra[:5]}")
    turned = sorted(name for name in directions if directions[name] != lef_pins[name])
    if turned:
        raise PinOrderError(f"pin directions differ between DEF and LEF: {turned[:5]}")

    chains = read_trace(args.trace, design, args.chains)
    for chain in range(args.chains):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in directions:
                raise PinOrderError(f"chain {chain}: no pin {port}")

    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    pin_rows = [(name, edge, f"{offset / units:.3f}", layer, direction)
                for _, offset, name, edge, layer, direction in rows]
    chain_rows = [(chain, length, clock, f"scan_in[{chain}]", f"scan_out[{chain}]")
                  for chain, (length, clock) in sorted(chains.items())]

    lines = [
        f"# Pin order file of {design}, {args.level} level",
        f"# Pins from {args.def_file}, die and pins checked against {args.lef}",
        f"# Chain lengths traced in {args.netlist}",
        f"# Die {width:.3f} um by {height:.3f} um, {len(directions)} signal pins, {args.chains} scan chains",
        "# Offsets are in um to the pin centre, from the bottom end of the left and right",
        "# edges and from the left end of the bottom and top edges.",
        "",
    ]
    lines += table(("pin", "edge", "offset_um", "layer", "direction"), pin_rows)
    lines += ["", "# Scan chains, lengths in flops", ""]
    lines += table(("chain", "length", "clock", "input", "output"), chain_rows)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"pin_order: {len(pin_rows)} pins and {len(chain_rows)} chains of {design} written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinOrderError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        print("PIN ORDER FAIL", file=sys.stderr)
        sys.exit(1)
