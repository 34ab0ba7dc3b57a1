#!/usr/bin/env python3
# =============================================================================
# check_sram_drc.py : kit deck around each SRAM abstract
# =============================================================================
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the kit's deck around each SRAM and set apart the abstract's own markers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="clip beyond the SRAM, um")
    parser.add_argument("--inner", type=float, default=1.0, help="judged beyond the SRAM, um")
    return parser.parse_args()


# The black box holds the LEF's pins on the pin datatype, which the deck does
# not read. They are drawn as metal here, as they would be in the SRAM's own
# layout, so that the top's wires are checked against them.
def draw_pins(source_cell, target_cell, target_layout, transform):
    source_layout = source_cell.layout()
    drawn = 0
    for layer in METAL_LAYERS:
        index = source_layout.find_layer(layer, PIN_DATATYPE)
        if index is None:
            continue
        target = target_cell.shapes(target_layout.layer(layer, DRAWING_DATATYPE))
        for shape in source_cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                target.insert(shape.dpolygon.transformed(transform))
                drawn += 1
    if not drawn:
        sys.exit(f"SRAM DRC FAIL: {source_cell.name} has no pin shapes on datatype {PIN_DATATYPE}")


def run_deck(arguments, gds, report):
    log = report.with_suffix(".log")
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", arguments.deck,
                                 "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        sys.exit(f"SRAM DRC FAIL: the deck stopped on {gds} (exit {status}), see {log}")
    database = rdb.ReportDatabase("")
    database.load(str(report))
    rules = {category.name() for category in database.each_category()}
    if not any(rule.startswith("M4.") for rule in rules):
        sys.exit(f"SRAM DRC FAIL: the deck ran no M4 rule on {gds}")
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            markers.append((rule, marker_box(value)))
    return markers


def marker_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    sys.exit(f"SRAM DRC FAIL: marker of unknown kind: {value}")


def key(rule, box, dbu):
    return (rule,) + tuple(round(coordinate / dbu) for coordinate in (box.left, box.bottom, box.right, box.top))


def main():
    arguments = parse_arguments()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    macro = layout.cell(arguments.macro)
    if top is None or macro is None:
        sys.exit(f"SRAM DRC FAIL: no cell {arguments.top if top is None else arguments.macro} in {arguments.gds}")
    instances = [instance for instance in top.each_inst() if instance.cell_index == macro.cell_index()]
    if not instances:
        sys.exit(f"SRAM DRC FAIL: no {arguments.macro} under {arguments.top}")

    # Abstract alone
    alone = db.Layout()
    alone.dbu = layout.dbu
    alone_cell = alone.create_cell(arguments.top)
    draw_pins(macro, alone_cell, alone, db.DCplxTrans())
    alone.write(str(work / "abstract.gds"))
    own = run_deck(arguments, work / "abstract.gds", work / "abstract.lyrdb")
    print(f"abstract {arguments.macro}: {len(own)} markers of its own pins")

    # Each SRAM in its surroundings
    failed = 0
    for number, instance in enumerate(sorted(instances, key=lambda each: (each.dbbox().left, each.dbbox().bottom))):
        area = instance.dbbox()
        clip_box = area.enlarged(arguments.margin, arguments.margin)
        judged = area.enlarged(arguments.inner, arguments.inner)
        clip = layout.clip(top.cell_index(), clip_box)

        # The same window with and without the pins: the markers that come
        # only with them are the top's shapes against the SRAM, or the
        # abstract's own.
        markers = {}
        for drawn in (False, True):
            around = db.Layout()
            around.dbu = layout.dbu
            cell = around.create_cell(arguments.top)
            cell.copy_tree(layout.cell(clip))
            cell.flatten(True)
            if drawn:
                draw_pins(macro, cell, around, instance.dcplx_trans)
            gds = work / f"sram{number}_{'pins' if drawn else 'bare'}.gds"
            around.write(str(gds))
            markers[drawn] = {key(rule, box, layout.dbu): (rule, box)
                              for rule, box in run_deck(arguments, gds, gds.with_suffix(".lyrdb"))
                              if box.inside(judged)}

        expected = {key(rule, box.transformed(instance.dcplx_trans), layout.dbu) for rule, box in own}
        added = [marker for name, marker in markers[True].items() if name not in markers[False]]
        others = [(rule, box) for rule, box in added if key(rule, box, layout.dbu) not in expected]
        print(f"{arguments.macro} at ({area.left:.3f}, {area.bottom:.3f}): {len(added)} markers within "
              f"{arguments.inner} um come with its pins, {len(added) - len(others)} of them the abstract's own, "
              f"{len(others)} others")
        for rule, box in others[:20]:
            print(f"  {rule} {box}")
        failed += bool(others)

    if failed:
        print(f"SRAM DRC FAIL: markers beyond the abstract's own around {failed} of {len(instances)} SRAMs")
        return 1
    print(f"SRAM DRC PASS: {len(instances)} SRAMs, no marker beyond the abstract's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
