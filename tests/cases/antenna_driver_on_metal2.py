import os
import sys

import klayout.db as db

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layout = db.Layout()
layout.read(kit)
top = layout.create_cell("antenna_case")
buffer = layout.cell("sg13g2_buf_1").cell_index()
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def rectangle(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# a buffer input on 60 um2 of Metal1 (ratio 333) and nothing else
top.insert(db.DCellInstArray(buffer, db.DTrans(db.DVector(0, 0))))
rectangle(metal1, -200.0, 2.0, 0.5, 2.3)

# the same input wire, joined to a driver's output only on Metal2
top.insert(db.DCellInstArray(buffer, db.DTrans(db.DVector(0, 20))))
rectangle(metal1, -200.0, 22.0, 0.5, 22.3)
top.insert(db.DCellInstArray(buffer, db.DTrans(db.DVector(-230, 20))))
rectangle(metal1, -228.7, 22.0, -228.3, 22.3)
rectangle(via1, -228.6, 22.05, -228.41, 22.24)
rectangle(via1, -199.9, 22.05, -199.71, 22.24)
rectangle(metal2, -228.7, 21.95, -199.6, 22.35)

layout.write(sys.argv[1])
