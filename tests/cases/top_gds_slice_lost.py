# Fault: a copy of the top's GDS loses the placement of slice 5, as a merge that dropped a
# block would leave it. Run as klayout -zz -r FILE -rd gds=IN -rd out=OUT.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
slices = sorted((instance for instance in top.each_inst() if instance.cell.name == "qu_slice"),
                key=lambda instance: instance.dbbox().left)
slices[5].delete()
layout.write(out)
