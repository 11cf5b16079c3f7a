import pya

# One TopMetal1 box (GDS layer 126/0) between the first VDD and VSS straps, added to a copy of a
# level's GDS.
layout = pya.Layout()
layout.read(globals()["gds_file"])
top = layout.top_cell()
box = pya.DBox(20.0, 100.0, 30.0, 110.0).to_itype(layout.dbu)
top.shapes(layout.layer(126, 0)).insert(box)
layout.write(globals()["out_file"])
