#!/usr/bin/env python3
# =============================================================================
# check_top.py : floorplan rules of a placed top DEF
# =============================================================================
import argparse
import re
import sys

# DEF orientations that keep an SRAM upright (R0, R180, MY, MX)
UPRIGHT = {"N", "S", "FN", "FS"}
# where the LEF's left edge ends up after each orientation
LEFT_EDGE_TO = {"N": "left", "FS": "left", "S": "right", "FN": "right"}
MAX_CHANNEL = 10.0
CORNER_REACH = 5.0
# free width in front of an SRAM's pin edge
MIN_FRONT = 10.0

LEFT_PORTS = re.compile(r"^child[01]_")
RIGHT_PORTS = re.compile(r"^parent_")
BOTTOM_PORTS = re.compile(r"^(ahb_|irq$|hclk$|hresetn$|scan_|test_mode$)")
CORNER_PORTS = re.compile(r"^(clk|rst_n)$")

# links that enter a tile on its left edge, and the one that enters on its right
LINKS_RIGHTWARD = ("load", "refl", "unload")
LINKS_LEFTWARD = ("ret",)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Fill counts in no utilization, taps do
FILL_ONLY = re.compile(r"^(FILLER|DECAP)")
SLVT_CAP = 0.35
PIN_TOLERANCE = 0.001
ROW_HEIGHT = 0.27


# -----------------------------------------------------------------------------
# LEF and DEF reading
# -----------------------------------------------------------------------------
def read_lefs(paths):
    masters, layers = {}, []
    for path in paths:
        name, pin, klass = None, None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and name is None:
                    layers.append(words[1])
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pin_x": [], "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    pin = "supply"
                elif words[0] == "RECT" and pin not in (None, "supply"):
                    masters[name]["pin_x"].append(float(words[1]))
                    masters[name]["pins"].setdefault(pin, tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin or (pin == "supply" and words[1] in ("VDD", "VSS")):
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, layers


def def_statements(path):
    """Statements end with a semicolon, except the END lines of sections."""
    pending = []
    with open(path) as deffile:
        for line in deffile:
            stripped = line.strip()
            if re.fullmatch(r"END \w+", stripped):
                if pending:
                    yield " ".join(pending)
                    pending = []
                yield stripped
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(pending)[:-1]
                pending = []


def read_def(path):
    design = {"components": [], "pins": [], "wires": [], "rows": [], "nets": {}, "dbu": 1000.0}
    section = None
    pin = None
    for statement in def_statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "ROW" and len(words) >= 12:
            x, y, count, step = (float(words[3]), float(words[4]), int(words[7]), float(words[11]))
            design["rows"].append((x / design["dbu"], y / design["dbu"], count * step / design["dbu"]))
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = [n / design["dbu"] for n in numbers[:4]]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[3:] if len(words) > 3 else []
            if not words:
                continue
        elif words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                design["components"].append({
                    "name": words[1].replace("\\", ""), "master": words[2],
                    "x": float(words[at + 2]) / design["dbu"],
                    "y": float(words[at + 3]) / design["dbu"],
                    "orient": words[at + 5]})
        elif section == "PINS" and words[0] == "-":
            pin = {"name": words[1], "layer": None, "x": None, "y": None, "supply": "POWER" in words
                   or "GROUND" in words}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    pin["x"] = float(words[at + 2]) / design["dbu"]
                    pin["y"] = float(words[at + 3]) / design["dbu"]
            design["pins"].append(pin)
        elif section == "NETS" and words[0] == "-":
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["wires"].append((words[1], match.group(1)))
            head = statement.split("+")[0]
            design["nets"][words[1]] = [(name.replace("\\", ""), pin)
                                        for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


# -----------------------------------------------------------------------------
# Tile pins and cell shares
# -----------------------------------------------------------------------------
def placed_rect(component, master, rect):
    """A LEF rectangle of a master in block coordinates, for upright orientations."""
    width, height = master["size"]
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def link_pins(tile, master):
    """Each link bit of a tile: (link, bit, input box, output box)."""
    pins = master["pins"]
    for name in sorted(pins):
        match = re.match(r"^(\w+?)_in_(.+)$", name)
        if not match or match.group(1) not in LINKS_RIGHTWARD + LINKS_LEFTWARD:
            continue
        link, bit = match.groups()
        output = f"{link}_out_{bit}"
        yield link, bit, placed_rect(tile, master, pins[name]), \
            placed_rect(tile, master, pins[output]) if output in pins else None


def check_tile_pins(tiles, masters, failures):
    """Every link bit enters and leaves a tile at one height, on the edges that its direction needs."""
    bits = off_height = off_edge = unmatched = 0
    heights = {}
    for tile in tiles:
        master = masters[tile["master"]]
        if tile["orient"] not in ("N", "S", "FN", "FS"):
            failures.append(f"tile {tile['name']} is turned ({tile['orient']})")
            continue
        left, _, right, _ = placed_rect(tile, master, (0.0, 0.0) + master["size"])
        found = 0
        for link, bit, inside, outside in link_pins(tile, master):
            if outside is None:
                unmatched += 1
                continue
            found += 1
            height = (inside[1] + inside[3]) / 2
            heights[(tile["name"], link, bit)] = height
            if abs((outside[1] + outside[3]) / 2 - height) > PIN_TOLERANCE:
                off_height += 1
            if link in LINKS_RIGHTWARD:
                on_edges = abs(inside[0] - left) <= PIN_TOLERANCE and abs(outside[2] - right) <= PIN_TOLERANCE
            else:
                on_edges = abs(inside[2] - right) <= PIN_TOLERANCE and abs(outside[0] - left) <= PIN_TOLERANCE
            if not on_edges:
                off_edge += 1
        if not found:
            failures.append(f"tile {tile['name']} has no link pins in its LEF")
        bits += found
    if off_height:
        failures.append(f"{off_height} link bits enter and leave a tile at different heights")
    if off_edge:
        failures.append(f"{off_edge} link bits have a pin off the edge that their direction needs")
    if unmatched:
        failures.append(f"{unmatched} link inputs have no matching output")

    # A hop runs straight when the bit stands at one height in both tiles.
    hops = crooked = 0
    for left, right in zip(tiles, tiles[1:]):
        for (name, link, bit), height in heights.items():
            if name == right["name"] and (left["name"], link, bit) in heights:
                hops += 1
                if abs(heights[(left["name"], link, bit)] - height) > PIN_TOLERANCE:
                    crooked += 1
    if crooked:
        failures.append(f"{crooked} of {hops} hops between neighbouring tiles are not straight")
    print(f"tile pins    {bits} link bits on {len(tiles)} tiles, {off_height} off height, {off_edge} off their edge")
    print(f"hops         {hops} between neighbouring tiles, {crooked} not straight")


def signal_partners(nets, instance):
    """Other instances on the nets of an instance's pins, its clock left out."""
    partners = set()
    for terms in nets.values():
        if any(name == instance and pin != "clk" for name, pin in terms):
            partners.update(name for name, _ in terms if name != instance)
    return partners


def slvt_share(components):
    """SLVT cells and all cells, taps and fillers left out."""
    cells = [c for c in components if not PHYSICAL_ONLY.match(c["master"])]
    return sum(1 for c in cells if c["master"].endswith("_ASAP7_75t_SL")), len(cells)


def check_tile_level(tile_def, masters, tile_count, top_cells, failures):
    """Utilization and SLVT share of the tile, and the SLVT share of the block."""
    design = read_def(tile_def)
    missing = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if missing or not design["rows"]:
        failures.append(f"tile DEF {tile_def} cannot be measured: "
                        + (f"no LEF for {' '.join(missing[:3])}" if missing else "no rows"))
        return
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in design["components"]
               if not FILL_ONLY.match(c["master"]))
    x_low = min(row[0] for row in design["rows"])
    x_high = max(row[0] + row[2] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    y_high = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    utilization = area / ((x_high - x_low) * (y_high - y_low))

    tile_slvt, tile_cells = slvt_share(design["components"])
    top_slvt, top_count = slvt_share(top_cells)
    block_slvt = tile_count * tile_slvt + top_slvt
    block_cells = tile_count * tile_cells + top_count
    print(f"tile util    {100 * utilization:.1f} % (cells over core)")
    for level, slvt, cells in (("tile", tile_slvt, tile_cells), ("block", block_slvt, block_cells)):
        share = slvt / cells if cells else 1.0
        print(f"SLVT {level:<7} {slvt} of {cells} cells ({100 * share:.1f} %)")
        if share > SLVT_CAP:
            failures.append(f"SLVT share of the {level} {100 * share:.1f} % over {100 * SLVT_CAP:.0f} %")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed top DEF against its floorplan rules.")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--tile-def", help="placed or routed tile DEF, for the tile and block figures")
    args = parser.parse_args()

    masters, layers = read_lefs(args.lef_files)
    design = read_def(args.def_file)
    failures = []

    def size(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    def box(component):
        width, height = size(component)
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    missing = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if missing:
        print("FAIL no LEF for masters: " + " ".join(missing))
        return 1
    if "die" not in design:
        print("FAIL no DIEAREA in the DEF")
        return 1

    # tile row and channels
    tiles = sorted((c for c in design["components"] if c["master"] == "qrd_tile"),
                   key=lambda c: int(re.search(r"tile(\d+)", c["name"]).group(1)))
    if len(tiles) != 8:
        failures.append(f"expected 8 tiles, found {len(tiles)}")
    if tiles and len({round(t["y"], 3) for t in tiles}) != 1:
        failures.append("tiles are not in one row")
    channels = []
    for left, right in zip(tiles, tiles[1:]):
        x0, y0, x1, y1 = box(left)
        gap = right["x"] - x1
        if gap <= 0 or gap > MAX_CHANNEL:
            failures.append(f"channel {left['name']} to {right['name']} is {gap:.3f} um")
        channels.append((x1, y0, right["x"], y1))

    cells = [c for c in design["components"]
             if masters[c["master"]]["class"] == "CORE" and not FILL_ONLY.match(c["master"])]
    in_channels = []
    for cell in cells:
        cx0, cy0, cx1, cy1 = box(cell)
        for x0, y0, x1, y1 in channels:
            if cx0 < x1 and cx1 > x0 and cy0 < y1 and cy1 > y0:
                in_channels.append(cell["name"])
                break
    if in_channels:
        failures.append(f"{len(in_channels)} top cells in channels, first {in_channels[0]}")

    # SRAMs: upright in the strip, under their tiles, pins facing their logic
    rams = [c for c in design["components"] if c["master"].startswith("fakeram")]
    if len(rams) != 6:
        failures.append(f"expected 6 SRAMs, found {len(rams)}")
    tile_boxes = [box(t) for t in tiles]
    row_bottom = min((b[1] for b in tile_boxes), default=design["die"][3])
    macros = [box(c) for c in design["components"] if masters[c["master"]]["class"] == "BLOCK"]
    centres = {c["name"]: (box(c)[0] + box(c)[2]) / 2 for c in design["components"]}
    macro_names = {c["name"] for c in design["components"] if masters[c["master"]]["class"] == "BLOCK"}
    for ram in rams:
        x0, y0, x1, y1 = box(ram)
        if ram["orient"] not in UPRIGHT:
            failures.append(f"SRAM {ram['name']} is turned ({ram['orient']})")
            continue
        if y1 > row_bottom or y0 < design["die"][1]:
            failures.append(f"SRAM {ram['name']} not in the strip below the tile row")
        if re.search(r"c[01]_ram", ram["name"]):
            under = tile_boxes[:2]
        elif re.search(r"res_ram", ram["name"]):
            under = tile_boxes[-1:]
        else:
            failures.append(f"SRAM {ram['name']} has no known role")
            continue
        if len(tile_boxes) == 8 and not (under[0][0] - PIN_TOLERANCE <= x0 and x1 <= under[-1][2] + PIN_TOLERANCE):
            failures.append(f"SRAM {ram['name']} not under tile{'s 0 and 1' if len(under) == 2 else ' 7'}")

        pin_x = masters[ram["master"]]["pin_x"]
        width = masters[ram["master"]]["size"][0]
        pins_left = bool(pin_x) and max(pin_x) < width / 2
        facing = LEFT_EDGE_TO[ram["orient"]] if pins_left else \
            {"left": "right", "right": "left"}[LEFT_EDGE_TO[ram["orient"]]]
        edge_x = x0 if facing == "left" else x1
        front = (edge_x - MIN_FRONT, y0, edge_x, y1) if facing == "left" else (edge_x, y0, edge_x + MIN_FRONT, y1)
        if any(mx0 < front[2] and mx1 > front[0] and my0 < front[3] and my1 > front[1]
               for mx0, my0, mx1, my1 in macros if (mx0, my0, mx1, my1) != (x0, y0, x1, y1)):
            failures.append(f"SRAM {ram['name']} has a macro within {MIN_FRONT:.0f} um of its pins")

        # The cells on the SRAM's signal nets show where its logic lies. Their
        # median may fall level with the SRAM, but never behind it.
        partners = sorted(centres[name] for name in signal_partners(design["nets"], ram["name"])
                          if name in centres and name not in macro_names)
        if not partners:
            failures.append(f"SRAM {ram['name']} has no cells on its pins")
            continue
        logic_x = partners[len(partners) // 2]
        beside = logic_x < x1 if facing == "left" else logic_x > x0
        print(f"SRAM         {ram['name']} {ram['orient']}, pins {facing} at x = {edge_x:.1f} um, "
              f"its logic at x = {logic_x:.1f} um")
        if not beside:
            failures.append(f"SRAM {ram['name']} faces {facing}, away from its logic at x = {logic_x:.1f} um")

    # ports
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    middle = (die_x0 + die_x1) / 2
    third = (die_x1 - die_x0) / 3

    def edge(pin):
        distances = {"left": pin["x"] - die_x0, "right": die_x1 - pin["x"],
                     "bottom": pin["y"] - die_y0, "top": die_y1 - pin["y"]}
        return min(distances, key=distances.get)

    for pin in design["pins"]:
        name = pin["name"]
        if pin["supply"]:
            continue
        if pin["x"] is None:
            failures.append(f"port {name} is not placed")
            continue
        side = edge(pin)
        if LEFT_PORTS.match(name) and (side != "left" or pin["y"] > row_bottom):
            failures.append(f"port {name} not on the left edge below the tile row")
        elif RIGHT_PORTS.match(name) and (side != "right" or pin["y"] > row_bottom):
            failures.append(f"port {name} not on the right edge below the tile row")
        elif BOTTOM_PORTS.match(name) and (side != "bottom" or abs(pin["x"] - middle) > third / 2):
            failures.append(f"port {name} not in the middle of the bottom edge")
        elif CORNER_PORTS.match(name) and (pin["x"] - die_x0 > CORNER_REACH
                                           or pin["y"] - die_y0 > CORNER_REACH):
            failures.append(f"port {name} not at the lower-left corner")

    # routing layer limit
    if args.top_layer in layers:
        allowed = set(layers[:layers.index(args.top_layer) + 1])
        high_pins = [p["name"] for p in design["pins"]
                     if not p["supply"] and p["layer"] and p["layer"] not in allowed]
        if high_pins:
            failures.append(f"{len(high_pins)} ports above {args.top_layer}, first {high_pins[0]}")
        high_wires = [net for net, layer in design["wires"] if layer not in allowed]
        if high_wires:
            failures.append(f"{len(high_wires)} signal wires above {args.top_layer}, first on {high_wires[0]}")
    else:
        failures.append(f"layer {args.top_layer} not in the technology LEF")

    # figures
    die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    tile_area = sum(size(t)[0] * size(t)[1] for t in tiles)
    channel_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in channels)
    cell_area = sum(size(c)[0] * size(c)[1] for c in cells)
    ram_area = sum(size(r)[0] * size(r)[1] for r in rams)
    top_area = die_area - tile_area - channel_area
    print(f"outline      {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um")
    print(f"aspect       {(die_x1 - die_x0) / (die_y1 - die_y0):.2f}")
    print(f"top area     {top_area:.0f} um2")
    print(f"cells        {len(cells)} ({cell_area:.0f} um2)")
    print(f"SRAMs        {len(rams)} ({ram_area:.0f} um2)")
    print(f"utilization  {100 * (cell_area + ram_area) / top_area:.1f} %")
    print(f"channels     {len(channels)}, {len(in_channels)} cells in them")
    check_tile_pins(tiles, masters, failures)
    top_slvt, top_cells = slvt_share(cells)
    print(f"SLVT top     {top_slvt} of {top_cells} cells ({100 * top_slvt / max(top_cells, 1):.1f} %)")
    if top_cells and top_slvt / top_cells > SLVT_CAP:
        failures.append(f"SLVT share of the top {100 * top_slvt / top_cells:.1f} % over {100 * SLVT_CAP:.0f} %")
    if args.tile_def:
        check_tile_level(args.tile_def, masters, len(tiles), cells, failures)

    for failure in failures:
        print("FAIL " + failure)
    print("check_top: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
