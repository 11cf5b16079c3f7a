import sys

import pya

# Inputs come as klayout -rd variables: gds_file, map_file and the layer names to look for.
names = globals()["layers"].split()

# GDS numbers of the named layers, from the kit's stream map.
numbers = {}
with open(globals()["map_file"]) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] in names:
            numbers[fields[0]] = int(fields[2])
if not numbers:
    print("FAIL the stream map names none of " + " ".join(names))
    sys.exit(1)

layout = pya.Layout()
layout.read(globals()["gds_file"])
top = layout.top_cell()

# Every datatype of those layers counts, in the top cell and in every cell below it.
count = 0
for info in layout.layer_infos():
    if info.layer not in numbers.values():
        continue
    shapes = top.begin_shapes_rec(layout.layer(info))
    while not shapes.at_end():
        if count < 5:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"  {info} in {layout.cell(shapes.cell_index()).name} at {box}")
        count += 1
        shapes.next()

layer_list = ", ".join(f"{name} ({number})" for name, number in numbers.items())
verdict = "FAIL" if count else "pass"
print(f"{verdict} shapes on {layer_list} in {top.name}: {count}, limit 0")
sys.exit(1 if count else 0)
