"""GDS of a routed level: its DEF streamed with the platform's layer map, cells from their libraries."""

import argparse
import os
import re
import sys

import klayout.db as db


def copy_block(layout, target, source):
    source_layout = source.layout()
    if source_layout.dbu != layout.dbu:
        sys.exit(f"{source.name}: database unit {source_layout.dbu}, not {layout.dbu}")
    for index in source_layout.layer_indexes():
        target.shapes(layout.layer(source_layout.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = layout.cell(instance.cell.name)
        if child is None:
            child = layout.create_cell(instance.cell.name)
            child.copy_tree(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        properties = layout.properties_id(source_layout.properties(instance.prop_id)) if instance.prop_id else 0
        target.insert(array, properties)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS libraries of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block placed in this level")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The reader takes LEF paths relative to the DEF's folder, so they are given in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells come from the libraries: drop what the LEF drew for them, and keep the DEF's vias.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in args.cells:
        layout.read(library)

    # A block's cell takes the shapes and instances of its own GDS, and its children are ours by name.
    for path in args.block:
        block_layout = db.Layout()
        block_layout.read(path)
        for block_top in block_layout.top_cells():
            target = layout.cell(block_top.name)
            if target is None:
                sys.exit(f"{path} holds {block_top.name}, which {args.def_file} does not place")
            copy_block(layout, target, block_top)

    # Only what the top cell uses is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout, as allowed")
            else:
                print(f"{cell.name}: no layout", file=sys.stderr)
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"{cell.name}: placed nowhere", file=sys.stderr)
            errors += 1
    if errors:
        sys.exit(f"{errors} cells without layout or place")
    result.write(args.output)
    print(f"{args.output}: {result.cells()} cells")


if __name__ == "__main__":
    main()
