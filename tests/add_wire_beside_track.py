import pya

# A Metal5 wire 0.15 um from the reserved track at y = 16.80 um, off the track itself, added to a copy
# of a level's GDS.
layout = pya.Layout()
layout.read(globals()["gds_file"])
top = layout.top_cell()
wire = pya.DBox(20.0, 17.05, 60.0, 17.25).to_itype(layout.dbu)
top.shapes(layout.layer(67, 0)).insert(wire)
layout.write(globals()["out_file"])
