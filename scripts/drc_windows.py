"""Windows of the die that the DRC deck ran on, in one or more sign-off runs.

usage: python3 scripts/drc_windows.py WIDTH_UM HEIGHT_UM RUN_FOLDER...

Sign-off cuts the die into squares of about 10 um and runs the deck on a drawn share of them,
writing each as drc/windowN.gds with every shape that touches it, and the nearest tap cell. A
window is found again from the centres of its small shapes (vias, pins, cell parts): of the
squares that hold most of them, it is the one whose box, with the margin, leaves fewest outside,
since only the few shapes of that tap lie beyond it. Prints each run's windows and the union of all runs against the die's total.
"""
import collections
import glob
import math
import sys

import klayout.db as db

SMALL_NM = 1000
MARGIN_UM = 0.6
DIE_BOUNDARY_LAYER = 235


def windows(folder, width, height):
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}/drc")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        step_x, step_y = width / columns, height / rows
        centres = []
        squares = collections.Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == DIE_BOUNDARY_LAYER:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if box.width() < SMALL_NM and box.height() < SMALL_NM:
                    x, y = box.center().x * layout.dbu, box.center().y * layout.dbu
                    centres.append((x, y))
                    squares[int(x / step_x), int(y / step_y)] += 1
        if not centres:
            sys.exit(f"drc_windows: {path} holds no small shapes")

        def outside(square):
            reach = MARGIN_UM + SMALL_NM / 2000
            x1, y1 = square[0] * step_x - reach, square[1] * step_y - reach
            x2, y2 = x1 + step_x + 2 * reach, y1 + step_y + 2 * reach
            return sum(1 for x, y in centres if not (x1 <= x <= x2 and y1 <= y <= y2))

        found.add(min((square for square, _ in squares.most_common(4)), key=outside))
    if len(found) != len(files):
        sys.exit(f"drc_windows: {len(files)} files in {folder} but {len(found)} distinct windows")
    return found, columns * rows


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    union = set()
    for folder in sys.argv[3:]:
        found, total = windows(folder, width, height)
        union |= found
        print(f"{folder}: {len(found)} of {total} windows")
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
