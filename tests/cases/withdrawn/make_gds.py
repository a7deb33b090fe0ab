import sys

import klayout.db as db

macro, top, output = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
boundary = layout.layer(235, 0)

memory = layout.create_cell(macro)
memory.shapes(boundary).insert(db.Box(0, 0, 16720, 42000))

design = layout.create_cell(top)
design.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Point(5000, 5000))))
design.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Point(25000, 5000))))

layout.write(output)
