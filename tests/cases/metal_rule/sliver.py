"""Writes the GDS that the Metal2 rule probe must fail on.

Usage: $PYTHON_EXE tests/cases/metal_rule/sliver.py OUT.gds

Metal2 (10/0) in one cell, sliver: at 10,10 a wire 0.2 um wide whose
0.005 x 0.13 um notch a patch fills, so that the merged wire is plain; at
20,10 the same wire shifted by 0.005 um, without the pieces beside the
notch, so that the patch sticks out of it, as in a copy that keeps the
patch and drops the via metal beside it. The probe passes the first point
alone and fails whenever the second is asked for.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("sliver")
metal2 = layout.layer(10, 0)
cell.shapes(metal2).insert(db.DBox(10.005, 9.0, 10.2, 11.0))
cell.shapes(metal2).insert(db.DBox(10.0, 9.0, 10.005, 9.935))
cell.shapes(metal2).insert(db.DBox(10.0, 10.065, 10.005, 11.0))
cell.shapes(metal2).insert(db.DBox(10.0, 9.935, 10.005, 10.065))
cell.shapes(metal2).insert(db.DBox(20.005, 9.0, 20.205, 11.0))
cell.shapes(metal2).insert(db.DBox(20.0, 9.935, 20.005, 10.065))
layout.write(sys.argv[1])
