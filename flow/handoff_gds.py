"""GDS of a routed level for hand-off: one top cell, each hardened block's layout once inside."""

import argparse
import re
import sys

import klayout.db as db

from gds import copy_block


def signature(layout, cell):
    """Outline, instance count and shapes per layer of the cell and each cell below it, by name."""
    result = {}
    for index in list(cell.called_cells()) + [cell.cell_index()]:
        member = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = member.shapes(layer).size()
            if count:
                shapes[str(layout.get_info(layer))] = count
        result[member.name] = (str(member.bbox()), member.child_instances(), shapes)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS of the routed level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block placed in the level")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {tops}, not {args.top} alone")

    # A block's cell that holds no layout yet takes its own GDS. One that does must match it.
    for path in args.block:
        block_layout = db.Layout()
        block_layout.read(path)
        block_top = block_layout.top_cell()
        target = layout.cell(block_top.name)
        if target is None or target.parent_cells() == 0:
            sys.exit(f"{args.gds} does not place {block_top.name}")
        if target.is_empty():
            copy_block(layout, target, block_top)
            print(f"{block_top.name}: merged from {path}")
        elif signature(layout, target) != signature(block_layout, block_top):
            sys.exit(f"{args.gds}: {block_top.name} differs from {path}")
        else:
            print(f"{block_top.name}: already in {args.gds}, as in {path}")
        print(f"{block_top.name}: placed {len(list(target.each_parent_inst()))} times")

    allowed = re.compile(args.allow_empty or "$^")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty)}")
    layout.write(args.output)
    print(f"{args.output}: {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
