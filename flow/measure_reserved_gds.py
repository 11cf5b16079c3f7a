import sys

import pya

# Inputs come as klayout -rd variables: gds_file, map_file, layer, period and width (um).
layer_name = globals()["layer"]
period = float(globals()["period"])
width = float(globals()["width"])

# GDS numbers of the layer, every datatype but the abstract's obstructions
numbers = set()
with open(globals()["map_file"]) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] == layer_name and "LEFOBS" not in fields[1]:
            numbers.add((int(fields[2]), int(fields[3])))
if not numbers:
    print(f"FAIL the stream map has no {layer_name}")
    sys.exit(1)

layout = pya.Layout()
layout.read(globals()["gds_file"])
top = layout.top_cell()
dbu = layout.dbu

# ASSEMBLED SHAPES
# Every cell below the top is read in its placed orientation, so a partition's own wiring counts
# where its mirrored copies put it.
shapes = pya.Region()
for info in layout.layer_infos():
    if (info.layer, info.datatype) in numbers:
        shapes += pya.Region(top.begin_shapes_rec(layout.layer(info)))

# RESERVED TRACKS
# A minimum-width wire on every multiple of the period over the top cell's extent.
extent = top.bbox()
step = round(period / dbu)
half = round(width / dbu / 2)
tracks = pya.Region()
first = -(-(extent.bottom - half) // step)
for index in range(first, (extent.top + half) // step + 1):
    tracks.insert(pya.Box(extent.left, index * step - half, extent.right, index * step + half))

hits = shapes.overlapping(tracks)
count = hits.count()
for polygon in list(hits.each())[:5]:
    print(f"  {layer_name} shape at {polygon.bbox().to_dtype(dbu)}")
verdict = "FAIL" if count else "pass"
print(f"{layer_name} tracks every {period} um reserved, {tracks.count()} tracks over {top.name}")
print(f"{verdict} shapes on reserved {layer_name} tracks in the assembled {top.name}: {count}, limit 0")
sys.exit(1 if count else 0)
