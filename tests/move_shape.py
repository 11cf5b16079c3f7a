import argparse
import struct

BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
BOUNDARY = 0x08
LAYER = 0x0D
XY = 0x10

# A copy of a GDS in which the first polygon on one layer of the named structure moves east by a
# few database units, and with --dates every library and structure header gets the date given.
# Every other byte stays as it was.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--structure", required=True)
parser.add_argument("--layer", type=int, default=10, help="GDS layer number, Metal2 by default")
parser.add_argument("--shift", type=int, default=5, help="database units, 0 to leave the shapes alone")
parser.add_argument("--dates", help="YEAR,MONTH,DAY,HOUR,MINUTE,SECOND for both dates of every header")
arguments = parser.parse_args()

with open(arguments.gds, "rb") as stream:
    data = bytearray(stream.read())
dates = [int(field) for field in arguments.dates.split(",")] * 2 if arguments.dates else None

offset = 0
inside = False
polygon = False
moved = None
while offset < len(data):
    length, kind = struct.unpack_from(">HB", data, offset)
    if kind in (BGNLIB, BGNSTR) and dates:
        struct.pack_into(">12h", data, offset + 4, *dates)
    elif kind == STRNAME:
        inside = data[offset + 4:offset + length].rstrip(b"\0").decode() == arguments.structure
    elif inside and kind == BOUNDARY and moved is None:
        polygon = True
    elif polygon and kind == LAYER:
        polygon = struct.unpack_from(">h", data, offset + 4)[0] == arguments.layer
    elif polygon and kind == XY and arguments.shift:
        for point in range(offset + 4, offset + length, 8):
            x = struct.unpack_from(">i", data, point)[0]
            struct.pack_into(">i", data, point, x + arguments.shift)
        moved = offset
    if kind == XY:
        polygon = False
    offset += length

if arguments.shift and moved is None:
    raise SystemExit(f"no layer {arguments.layer} polygon in structure {arguments.structure} of {arguments.gds}")
with open(arguments.output, "wb") as stream:
    stream.write(data)
if moved is not None:
    print(f"moved the layer {arguments.layer} polygon at byte {moved} of {arguments.structure} by {arguments.shift} database units")
if dates:
    print(f"dated every header {arguments.dates}")
