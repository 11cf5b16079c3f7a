import re
import sys

# The buffer that drives one partition's clock pin becomes a delay cell, in a copy of the netlist.
source, target, partition = sys.argv[1:4]
text = open(source).read()
instances = list(re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M))

net = None
for match in instances:
    if match.group(2) == partition:
        found = re.search(r"\.core_clk\(\s*(\S+?)\s*\)", match.group(3))
        net = found and found.group(1)
if not net:
    sys.exit(f"delay_entry: no core_clk connection of {partition}")

for match in instances:
    if re.search(r"\.X\(\s*" + re.escape(net) + r"\s*\)", match.group(3)):
        master, name = match.group(1), match.group(2)
        if not master.startswith("sg13g2_buf_"):
            sys.exit(f"delay_entry: {name} drives {net} and is a {master}, not a buffer")
        start = match.start(1)
        text = text[:start] + "sg13g2_dlygate4sd3_1" + text[start + len(master):]
        open(target, "w").write(text)
        print(f"delay_entry: {name} ({master}) ahead of {partition}/core_clk is now sg13g2_dlygate4sd3_1")
        sys.exit(0)
sys.exit(f"delay_entry: no buffer drives {net}")
