# Layouts for the chip DRC self-test
# $PYTHON_EXE tests/cases/chip_drc/cases.py OUT_DIR writes bad.gds and die.gds there.
#
# bad.gds holds one fault of each kind found in the chip GDS: GatPoly fill flush with
# the Activ fill it covers (GFil.j), a Metal1 fill piece 0.6 um wide (M1Fil.a1), two Metal2 fill
# pieces 0.3 um apart (M2Fil.b), and a 3 um TopMetal2 line 4 um from a 10 um one over 100 um
# (TM2.bR). die.gds is a small die for the chip GDS scripts, with wires at odd places for the fill
# to go round, a block, the same two TopMetal2 lines 5 um apart, and on each metal two wires
# beside one fill square that leave it two parts joined by a short neck under 1 um wide.
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


# Faults
layout = db.Layout()
layout.dbu = 0.001
bad = layout.create_cell("bad")
box(bad, layout, (1, 22), 100.0, 100.0, 103.6, 103.6)
box(bad, layout, (5, 22), 100.0, 100.0, 105.0, 101.6)
box(bad, layout, (8, 22), 150.0, 100.0, 150.6, 104.0)
box(bad, layout, (10, 22), 200.0, 100.0, 204.0, 102.0)
box(bad, layout, (10, 22), 200.0, 102.3, 204.0, 104.0)
box(bad, layout, (134, 0), 100.0, 200.0, 200.0, 210.0)
box(bad, layout, (134, 0), 100.0, 214.0, 200.0, 217.0)
layout.write(str(out / "bad.gds"))

# Small die
layout = db.Layout()
layout.dbu = 0.001
die = layout.create_cell("die")
block = layout.create_cell("block")
box(block, layout, (10, 0), 0.0, 0.0, 20.0, 20.0)
die.insert(db.DCellInstArray(block.cell_index(), db.DTrans(180.0, 180.0)))
box(die, layout, (189, 4), 0.0, 0.0, 400.0, 400.0)

for layer, width in ((8, 0.3), (10, 0.3), (30, 0.3), (50, 0.3), (67, 0.3)):
    for step in range(6):
        x = 95.0 + step * 7.135 + layer * 0.01
        box(die, layout, (layer, 0), x, 90.0, x + width, 160.0)
        y = 240.0 + step * 6.375 + layer * 0.015
        box(die, layout, (layer, 0), 90.0, y, 170.0, y + width)

# The fill grids start at the die's corner, so a square starts at (x, 250). Beside the wires its
# free part is 1.3 x 1.25 um at its corner and the rest above, joined by a neck 0.8 um wide and
# 0.3 um high, which the fill's opening removes.
for index, layer in enumerate((8, 10, 30, 50, 67)):
    x = 250.0 + 20.0 * index
    box(die, layout, (layer, 0), x + 1.72, 248.0, x + 6.0, 251.13)
    box(die, layout, (layer, 0), x - 2.0, 251.67, x + 0.08, 256.0)

box(die, layout, (134, 0), 230.0, 100.0, 330.0, 110.0)
box(die, layout, (134, 0), 230.0, 115.0, 330.0, 118.0)
layout.write(str(out / "die.gds"))
