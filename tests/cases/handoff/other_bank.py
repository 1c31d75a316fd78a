"""A bank GDS other than the routed bank's: a cell btb_bank with a single box."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("btb_bank")
cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 4000, 4000))
layout.write(sys.argv[1])
