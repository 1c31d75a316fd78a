"""Windows of the die that the DRC deck ran on, in one or more sign-off runs.

usage: python3 scripts/drc_windows.py WIDTH_UM HEIGHT_UM RUN_FOLDER...

Sign-off cuts the die into squares of about 10 um and runs the deck on a drawn share of them,
writing each as drc/windowN.gds with every shape that touches it. A window is found again from
the centres of its small shapes (vias, pins, cell parts), whose spread covers the window and its
margin. Prints each run's windows and the union of all runs against the die's total.
"""
import glob
import math
import sys

import klayout.db as db

SMALL_NM = 1000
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
        xs, ys = [], []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == DIE_BOUNDARY_LAYER:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if box.width() < SMALL_NM and box.height() < SMALL_NM:
                    xs.append(box.center().x * layout.dbu)
                    ys.append(box.center().y * layout.dbu)
        if not xs:
            sys.exit(f"drc_windows: {path} holds no small shapes")
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        found.add((int(x / (width / columns)), int(y / (height / rows))))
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
