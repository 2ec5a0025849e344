#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_check_bad_layout.py : writes a GDS with two off-list cells
# ---------------------------------------------------------------------------
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cell_check_bad")
for index, name in enumerate(["sky130_fd_sc_hd__buf_12", "sky130_fd_sc_hd__fa_1", "sky130_fd_sc_hd__buf_8"]):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 460, 2720))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 10000, 0)))
layout.write(sys.argv[1])
