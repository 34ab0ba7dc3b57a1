# =============================================================================
# gds.py : routed DEF merged with the cell GDS
# =============================================================================

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the absolute paths given here. A missing LEF would cost the
    # signal vias with a warning only.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Cell bodies from the LEF are cleared and filled from the kit's GDS.
    # Via cells keep the geometry that the reader made for them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Every cell under the top must have a body
    top = layout.cell(arguments.top)
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty()
    )
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout: {', '.join(empty[:10])}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    merged.write(arguments.out)
    print(f"gds: {arguments.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
