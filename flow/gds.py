"""Final GDS of a routed block"""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def parse_arguments():
    """Read the command line."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed and filled DEF")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    return parser.parse_args()


def read_def(args):
    """Read the DEF with the kit's layer map and the given LEF files only."""
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"gds: read {args.def_file}, {layout.cells()} cells")
    return layout


def merge_cells(layout, args):
    """Replace the cells' LEF views by their layouts and return a layout of the top cell's tree."""

    # Empty every cell but the top and the vias, which the DEF reader drew from the LEF
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts over them; cells of the same name merge
    for name in args.gds:
        layout.read(name)
        print(f"gds: merged {name}")

    # Keep the top cell's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    return merged, merged_top


def copy_pins(layout, top):
    """Copy the block's pin shapes to the drawn metal of their layers, so that wires reach them."""
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        top.shapes(metal).insert(shapes)
        copied += shapes.size()
    print(f"gds: copied {copied} pin shapes to drawn metal")


def check_cells(layout, top, allow_empty):
    """Count cells without layout, other than allowed ones, and cells outside the top's tree."""
    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: cell {cell.name} is placed nowhere")
            errors += 1
        if cell.is_empty() and cell.cell_index() != top.cell_index():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: error: cell {cell.name} has no layout")
                errors += 1
    return errors


def main():
    args = parse_arguments()
    layout = read_def(args)
    merged, top = merge_cells(layout, args)
    copy_pins(merged, top)
    errors = check_cells(merged, top, args.allow_empty)
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")
    merged.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
