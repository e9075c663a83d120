# Top GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def read_design(def_file, tech, lefs, layouts):
    """The routed DEF with each placed master taken from the given layouts."""
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which
    # loses the vias with only a warning, so every path is given in full.
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def join_copies(layout, top):
    """Point every instance of a renamed copy (NAME$1) at the cell NAME.

    A bank's layout brings its own copies of the kit's cells and vias, which
    the reader keeps apart from the top's under new names. The kit's rules
    hold a cell to its library cell by name, so each copy is joined with the
    top's cell of the same name and bounding box, and removed."""
    joined = 0
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or not layout.has_cell(match.group(1)):
            continue
        original = layout.cell(match.group(1))
        if original.bbox() != cell.bbox():
            raise ValueError(f"{cell.name} differs from {original.name}")
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = original.cell_index()
        layout.delete_cell(index)
        joined += 1
    return joined


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top with its cells and blocks into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--layout", action="append", default=[], help="GDS of cells or hardened blocks")
    parser.add_argument("--black-box", default="", help="regular expression for masters left without a layout")
    args = parser.parse_args()

    # Read the design with every master's layout
    layouts = [path for path in args.layout if os.path.exists(path)]
    for path in sorted(set(args.layout) - set(layouts)):
        print(f"gds: {path} does not exist, its master keeps the LEF view")
    layout = read_design(args.def_file, args.tech, args.lef, layouts)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}", flush=True)
    print(f"gds: joined {join_copies(layout, top)} copies of the kit's cells and vias")

    # Check that every master has a layout
    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty() or cell.child_cells():
            continue
        if black_box and black_box.fullmatch(cell.name):
            print(f"gds: {cell.name} is a black box")
        else:
            missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} masters: {', '.join(sorted(missing)[:20])}")
        return 1

    # Write the top's cell tree alone
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file}, {len(top.called_cells())} cells below {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
