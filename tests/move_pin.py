import re
import sys

# The first signal pin of a DEF is mirrored through the die centre, which puts it on the opposite
# edge ("across"), or along its own edge only ("along").
source, target, how = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
width, height = (int(value) for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M).groups())
pin = re.search(r"^    - (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\n(?:.*\n)*?.*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;$", text, re.M)
name, x, y = pin.group(1), int(pin.group(2)), int(pin.group(3))
on_side_edge = x < 10000 or x > width - 10000
if how == "across":
    moved = (width - x, height - y)
elif on_side_edge:
    moved = (x, height - y)
else:
    moved = (width - x, y)
start, end = pin.span()
block = pin.group(0)
block = block[:block.rindex("(")] + f"( {moved[0]} {moved[1]} ) N ;"
with open(target, "w") as stream:
    stream.write(text[:start] + block + text[end:])
print(f"pin {name} moved from ({x} {y}) to ({moved[0]} {moved[1]})")
