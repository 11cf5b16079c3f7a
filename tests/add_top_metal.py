import pya

# One TopMetal2 box (GDS layer 134/0), added to a copy of a level's GDS.
layout = pya.Layout()
layout.read(globals()["gds_file"])
top = layout.top_cell()
box = pya.DBox(100.0, 100.0, 110.0, 110.0).to_itype(layout.dbu)
top.shapes(layout.layer(134, 0)).insert(box)
layout.write(globals()["out_file"])
