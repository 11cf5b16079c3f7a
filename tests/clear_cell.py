import pya

# The named cell of a level's GDS loses its layout and children, as a reference without a layout.
layout = pya.Layout()
layout.read(globals()["gds_file"])
cell = layout.cell(globals()["cell"])
cell.clear()
cell.clear_insts()
layout.write(globals()["out_file"])
