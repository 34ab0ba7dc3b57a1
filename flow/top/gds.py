# =============================================================================
# gds.py : top DEF merged with cell, tile and SRAM layouts
# =============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the top's routed DEF with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="masters that the kit ships without a layout; they keep the LEF's pins and obstructions")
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
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Cell bodies from the LEF are cleared and filled from the GDS files.
    # Via cells and black boxes keep the geometry that the reader made.
    def black_box(name):
        return any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box)

    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or black_box(cell.name):
            continue
        cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Every other cell under the top must have a body
    top = layout.cell(arguments.top)
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and not black_box(layout.cell(index).name)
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
