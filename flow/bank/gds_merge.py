# Bank GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files that hold the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may stay empty")
    args = parser.parse_args()

    # Read the routed design with the platform's layer map
    # The LEF files are given with full paths, because the technology file
    # names its own relative to the DEF's folder and vias go missing with
    # only a warning when that path does not hold.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}", flush=True)

    # Fill the cells from the kit's layouts
    # Each placed cell is an empty placeholder of the DEF's master, and the
    # kit's cell of the same name is added to it, so every cell stays an
    # instance of its library cell.
    for path in args.cells:
        layout.read(path)
        print(f"gds: merged {path}", flush=True)

    # Check that every placed cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    used = set(top.called_cells())
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays empty, as allowed")
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")
        return 1

    # Write the design's own cell tree alone
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file} with {len(used)} cells below {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
