import re
import sys

source, target, prefix = sys.argv[1:4]
text = open(source).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
scan_input = re.compile(r"\.SCD\(([^)]*)\)")
output = re.compile(r"\.Q\(([^)]*)\)")

# The first scan flop under the prefix, and the flop whose scan input its output drives.
flop = None
for match in instance.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    if name.startswith(prefix) and scan_input.search(match.group(3)) and output.search(match.group(3)):
        flop = match
        break
if flop is None:
    sys.exit(f"{source}: no scan flop under {prefix}")
ahead = scan_input.search(flop.group(3)).group(1).strip()
own = output.search(flop.group(3)).group(1).strip()
successor = None
for match in instance.finditer(text):
    found = scan_input.search(match.group(3))
    if found and found.group(1).strip() == own:
        successor = match
        break
if successor is None:
    sys.exit(f"{source}: no scan input reads {own}")

body = successor.group(0)
changed = scan_input.sub(lambda _: f".SCD({ahead} )" if ahead.startswith("\\") else f".SCD({ahead})", body, count=1)
text = text[:successor.start()] + changed + text[successor.end():]
open(target, "w").write(text)
print(f"scan flop bypassed: {flop.group(2).strip()}, {successor.group(2).strip()} now shifts from {ahead}")
