import re
import sys

source, target, prefix = sys.argv[1:4]
text = open(source).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
scan_input = re.compile(r"\.SCD\(([^)]*)\)")
output = re.compile(r"\.Q\(([^)]*)\)")

# The first scan flop under the prefix whose output goes straight to the next scan input. Repair
# puts hold buffers between some flops of a chain, and those flops are passed over.
readers = {}
for match in instance.finditer(text):
    found = scan_input.search(match.group(3))
    if found:
        readers.setdefault(found.group(1).strip(), match)
flop = None
successor = None
for match in instance.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    if not name.startswith(prefix) or not scan_input.search(match.group(3)) or not output.search(match.group(3)):
        continue
    own = output.search(match.group(3)).group(1).strip()
    if own in readers:
        flop = match
        successor = readers[own]
        break
if flop is None:
    sys.exit(f"{source}: no scan flop under {prefix} drives a scan input directly")
ahead = scan_input.search(flop.group(3)).group(1).strip()

body = successor.group(0)
changed = scan_input.sub(lambda _: f".SCD({ahead} )" if ahead.startswith("\\") else f".SCD({ahead})", body, count=1)
text = text[:successor.start()] + changed + text[successor.end():]
open(target, "w").write(text)
print(f"scan flop bypassed: {flop.group(2).strip()}, {successor.group(2).strip()} now shifts from {ahead}")
