import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
scan_inputs = [number for number, line in enumerate(lines) if re.search(r"\.SCD\(", line)]
if len(scan_inputs) < 2:
    sys.exit(f"{source}: fewer than two scan inputs")
first = scan_inputs[0]
second = scan_inputs[len(scan_inputs) // 2]
pattern = re.compile(r"\.SCD\(([^)]*)\)")
first_net = pattern.search(lines[first]).group(1)
second_net = pattern.search(lines[second]).group(1)
lines[first] = pattern.sub(f".SCD({second_net})", lines[first])
lines[second] = pattern.sub(f".SCD({first_net})", lines[second])
open(target, "w").write("\n".join(lines))
print(f"scan inputs exchanged: line {first + 1} now takes {second_net.strip()}, line {second + 1} takes {first_net.strip()}")
