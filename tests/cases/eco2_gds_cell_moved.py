"""Writes a copy of a top's GDS with one standard cell moved by one site, for the GDS comparison."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith('SDFHx1_ASAP7'):
        inst.transform(db.ICplxTrans(1.0, 0, False, 0.054 / layout.dbu, 0))
        print('moved: %s by one site' % layout.cell(inst.cell_index).name)
        break
layout.write(sys.argv[2])
