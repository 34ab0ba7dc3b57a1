#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed tile held to its floorplan targets
# =============================================================================
"""Check a placed tile DEF against its floorplan targets.

Exits 1 on any failed check and 2 when the inputs cannot be read.
"""

import argparse
import glob
import os
import re
import sys

LINKS_LEFT_TO_RIGHT = ("load", "refl", "unload")
LINKS_RIGHT_TO_LEFT = ("ret",)
LOW_LINKS = ("load", "unload")
HIGH_LINKS = ("refl", "ret")
FOOT_PINS = re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]|tile_id\[\d+\])$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(block):
    for chunk in block.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no rows")
    x_low = min(int(row[0]) for row in rows)
    y_low = min(int(row[1]) for row in rows)
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y_high = max(int(row[1]) for row in rows)
    design["rows"] = (x_low, y_low, x_high, y_high)

    pins = {}
    for words in statements(section(text, "PINS")):
        name = unescape(words[0])
        pin = {"layers": set(), "use": "SIGNAL", "place": None, "shape": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
                if pin["shape"] is None:
                    pin["shape"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        pins[name] = pin
    design["pins"] = pins

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        components[unescape(words[0])] = words[1]
    design["components"] = components

    nets = {}
    for words in statements(section(text, "NETS")):
        name = unescape(words[0])
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[1:]))
        nets[name] = [(unescape(inst), pin) for inst, pin in connections]
    design["nets"] = nets

    special_layers = set()
    for block in (section(text, "SPECIALNETS"),):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", block))
    design["special_layers"] = special_layers
    return design


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Result:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)

    def check(self, passed, label, detail, key=None):
        """A miss whose key the pending list holds is shown but not counted."""
        if not passed and key in self.listed:
            print("%-6s %-28s %s (pending: %s)" % ("LISTED", label, detail, key))
            return
        print("%-6s %-28s %s" % ("PASS" if passed else "FAIL", label, detail))
        if not passed:
            self.failures += 1


def pending_keys(path):
    if not path:
        return set()
    with open(path) as pending:
        return {line.split()[0] for line in pending if line.split() and not line.startswith("#")}


def pin_box(pin):
    """Absolute box of the pin's first shape, turned by its orientation."""
    x, y, orient = pin["place"]
    xl, yl, xh, yh = pin["shape"]
    if orient in ("S", "FS"):
        xl, yl, xh, yh = -xh, -yh, -xl, -yl
    elif orient in ("E", "FE", "W", "FW"):
        xl, yl, xh, yh = yl, xl, yh, xh
    return (x + xl, y + yl, x + xh, y + yh)


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def link_pairs(pins, link, reverse):
    pairs = []
    for name in sorted(pins):
        if not name.startswith(link + "_in_"):
            continue
        partner = link + "_out_" + name[len(link) + 4:]
        pairs.append((partner, name) if reverse else (name, partner))
    return pairs


def check_pins(design, args, result):
    pins = design["pins"]
    die_xl, die_yl, die_xh, die_yh = design["die"]
    units = design["units"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    unplaced = [name for name, pin in signals.items() if pin["place"] is None]
    result.check(not unplaced, "pins placed", "%d unplaced %s" % (len(unplaced), unplaced[:3]))

    # Link pairs: input on one edge, output on the other, same height
    wrong_side = []
    mismatched = []
    missing = []
    heights = {}
    for links, reverse in ((LINKS_LEFT_TO_RIGHT, False), (LINKS_RIGHT_TO_LEFT, True)):
        for link in links:
            pairs = link_pairs(signals, link, reverse)
            if not pairs:
                missing.append(link)
            for left, right in pairs:
                if right not in signals:
                    missing.append(right)
                    continue
                left_place = signals[left]["place"]
                right_place = signals[right]["place"]
                if left_place is None or right_place is None:
                    continue
                if pin_box(signals[left])[0] != die_xl:
                    wrong_side.append(left)
                if pin_box(signals[right])[2] != die_xh:
                    wrong_side.append(right)
                if left_place[1] != right_place[1]:
                    mismatched.append("%s/%s %+.3f um" % (left, right, (right_place[1] - left_place[1]) / units))
                heights.setdefault(link, []).append(left_place[1])
    result.check(not missing, "link ports present", "missing %s" % missing[:3] if missing else "load, refl, unload, ret")
    result.check(not wrong_side, "link pin sides", "%d on the wrong edge %s" % (len(wrong_side), wrong_side[:3]))
    pair_count = sum(len(values) for values in heights.values())
    result.check(not mismatched, "matched left/right offsets",
                 "%d of %d pairs differ %s" % (len(mismatched), pair_count, mismatched[:3]))

    low = [y for link in LOW_LINKS for y in heights.get(link, [])]
    high = [y for link in HIGH_LINKS for y in heights.get(link, [])]
    stacked = bool(low) and bool(high) and max(low) < min(high)
    result.check(stacked, "load and unload lowest",
                 "highest low pin %.2f um, lowest high pin %.2f um" %
                 (max(low or [0]) / units, min(high or [0]) / units))

    # Bottom edge
    foot = [name for name in signals if FOOT_PINS.match(name)]
    off_foot = [name for name in foot if signals[name]["place"] and pin_box(signals[name])[1] != die_yl]
    result.check(bool(foot) and not off_foot, "bottom edge pins", "%d pins, %d off the edge %s" % (len(foot), len(off_foot), off_foot[:3]))
    others = [name for name in signals if not FOOT_PINS.match(name)
              and not any(name.startswith(link + "_") for link in LINKS_LEFT_TO_RIGHT + LINKS_RIGHT_TO_LEFT)]
    result.check(not others, "no other ports", "%s" % others[:3])

    clock = signals.get("clk", {}).get("place")
    centre = (die_xl + die_xh) / 2
    offset = abs(clock[0] - centre) / units if clock else float("inf")
    result.check(clock is not None and offset <= args.clock_tolerance, "clk at bottom centre",
                 "%.3f um from the centre" % offset)


def check_layers(design, args, result):
    top = layer_number(args.top_layer)
    high = set()
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None or number > top:
                high.add((name, layer))
    result.check(not high, "pin layers", "%d pins above %s %s" % (len(high), args.top_layer, sorted(high)[:3]))

    grid = [layer for layer in design["special_layers"] if layer.startswith("M") and layer_number(layer) > top]
    result.check(not grid, "grid layers", "grid on %s" % sorted(design["special_layers"]))

    supply = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    wrong = [name for name in supply if design["pins"][name]["layers"] != {args.top_layer}]
    result.check(len(supply) >= 2 and not wrong, "supply pins on %s" % args.top_layer,
                 "%s" % ", ".join("%s %s" % (name, sorted(design["pins"][name]["layers"])) for name in supply))


def check_utilization(design, args, result):
    sizes = read_sizes(args.lef)
    unknown = sorted({master for master in design["components"].values() if master not in sizes})
    if unknown:
        result.check(False, "cell sizes", "no LEF size for %s" % unknown[:3])
        return
    area = sum(sizes[master] for master in design["components"].values())
    x_low, y_low, x_high, y_high = design["rows"]
    units = design["units"]
    row_height = 0.27
    core = (x_high - x_low) / units * ((y_high - y_low) / units + row_height)
    utilization = area / core
    result.check(abs(utilization - args.utilization) <= args.tolerance, "utilization",
                 "%.3f against %.2f +/- %.2f" % (utilization, args.utilization, args.tolerance),
                 key=args.level + "_utilization")

    die_xl, die_yl, die_xh, die_yh = design["die"]
    ratio = (die_yh - die_yl) / (die_xh - die_xl)
    result.check(abs(ratio - args.aspect) <= 0.1 * args.aspect, "height to width",
                 "%.2f against %.1f" % (ratio, args.aspect))


BUFFER_DEPTH = 32


def check_chains(design, args, result):
    nets = design["nets"]
    components = design["components"]
    scan_flops = {inst for inst, master in components.items() if master.startswith("SDFH")}
    pins_of = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = name

    # Buffers and inverters that repair put into a chain are passed through.
    # A scan input can sit ten levels deep in the buffer tree of a register
    # output with a high fanout.
    def next_flops(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if pin == "SI" and inst in scan_flops:
                found.append(inst)
            elif depth < BUFFER_DEPTH and re.match(r"^(BUF|INV|CKINVDC|HB)", components.get(inst, "")) and pin == "A":
                found.extend(next_flops(pins_of[inst].get("Y"), depth + 1))
        return found

    def reaches(net, port, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if depth < BUFFER_DEPTH and re.match(r"^(BUF|INV|CKINVDC|HB)", components.get(inst, "")) and pin == "A":
                if reaches(pins_of[inst].get("Y"), port, depth + 1):
                    return True
        return False

    chains = []
    broken = []
    for chain in range(args.chains):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        net = pins_of.get("PIN", {}).get(start)
        length = 0
        seen = set()
        while True:
            if net is None:
                broken.append("%s stops after %d flops" % (start, length))
                break
            if length and reaches(net, end):
                chains.append(length)
                break
            following = next_flops(net)
            if len(following) != 1 or following[0] in seen:
                broken.append("%s forks or loops after %d flops" % (start, length))
                break
            seen.add(following[0])
            length += 1
            net = pins_of[following[0]].get("QN")
    result.check(not broken and len(chains) == args.chains, "scan chains",
                 "%d chains of %s flops %s" % (len(chains), chains, broken[:2]))
    result.check(sum(chains) == len(scan_flops), "every flop on a chain",
                 "%d of %d scan flops" % (sum(chains), len(scan_flops)))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_*.lef"))))
    parser.add_argument("--utilization", type=float, default=0.68)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--aspect", type=float, default=3.0)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--clock-tolerance", type=float, default=0.5)
    parser.add_argument("--pending", help="pending list whose keys turn a miss into a listed one")
    parser.add_argument("--level", default="tile", help="prefix of the pending keys")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print("ERROR  cannot read %s: %s" % (args.def_file, error))
        return 2
    if not args.lef:
        print("ERROR  no cell LEF found under %s" % platform)
        return 2

    result = Result(pending_keys(args.pending))
    check_pins(design, args, result)
    check_layers(design, args, result)
    check_utilization(design, args, result)
    check_chains(design, args, result)
    print("%s  %d checks failed" % ("FAIL" if result.failures else "PASS", result.failures))
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
