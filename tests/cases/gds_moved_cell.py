# a copy of the block's GDS with one standard cell moved by 0.48 um, a change of the base layers
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("xpc")
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("sg13g2_inv"):
        inst.transform(kdb.Trans(480, 0))
        print(f"moved an instance of {layout.cell(inst.cell_index).name}")
        break
layout.write(sys.argv[2])
