# Write a block GDS for the GDS merge's bad-input run: a cell esc_engine
# that places INVx1_ASAP7_75t_R, drawn here as a single M1 box, unlike the
# kit's cell of that name. The merge must stop on it.
#
# Run by KLayout: klayout -zz -r merge_gds_bad_block.py -rd out=GDS

import pya

out_file = globals().get("out")
layout = pya.Layout()
layout.dbu = 0.00025
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
m1 = layout.layer(19, 0)
inverter.shapes(m1).insert(pya.Box(0, 0, 288, 4320))
block = layout.create_cell("esc_engine")
block.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
layout.write(out_file)
print(f"wrote {out_file}")
