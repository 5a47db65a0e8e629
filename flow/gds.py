"""Stream the routed DEF to GDS, with the kit's cell and bank layouts as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the DEF reader")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's DEF settings, with the LEF and map paths given in full,
    # because the technology file names them relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # LEF geometry first, so that every cell exists; each is then emptied and
    # filled from the kit's GDS below.
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Every cell that the top places must now have a layout
    allow_empty = re.compile(args.allow_empty)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allow_empty.search(cell.name):
            missing.append(cell.name)
    if missing:
        print(f"GDS: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        sys.exit(1)

    # Only the design's own hierarchy is written
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"GDS: {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    main()
