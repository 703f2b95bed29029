"""Writes the GDS that the Metal3 area probe must fail on.

Usage: $PYTHON_EXE tests/cases/metal_area/patches.py OUT.gds

Two Metal3 (30/0) shapes in one cell, patches: at 10,10 a via landing of
0.29 x 0.21 um (0.0609 um2, under the kit's 0.144), and at 20,10 a landing
of 0.71 x 0.21 um (0.1491 um2). The probe passes the second point alone and
fails whenever the first is asked for.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("patches")
metal3 = layout.layer(30, 0)
cell.shapes(metal3).insert(db.DBox(9.855, 9.895, 10.145, 10.105))
cell.shapes(metal3).insert(db.DBox(19.855, 9.895, 20.565, 10.105))
layout.write(sys.argv[1])
