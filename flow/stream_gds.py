"""Stream a routed DEF to GDS with the kit's cell layouts and any partition GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--block-gds", nargs="*", default=[], help="hardened partitions")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the kit
    # The LEF paths are given in full, because the technology file names
    # them relative to the DEF's folder and vias would go missing.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Empty the abstracts
    # Each cell that the DEF reader made from a LEF macro becomes a ghost
    # cell, so that the first library that defines it fills it. A partition's
    # GDS brings its own copies of the kit's cells, which are skipped.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = True

    for path in args.gds:
        layout.read(path)

    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.block_gds:
        layout.read(path, block_options)

    # Only the design's tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed is not None and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
                print(f"stream_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} faults, no GDS written")

    result.write(args.out)
    print(f"stream_gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
