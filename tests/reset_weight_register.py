import re
import sys

source, target, register, donor = sys.argv[1:5]
text = open(source).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
reset = re.compile(r"\.RESET_B\(([^)]*)\)")


def group(name):
    return re.sub(r"(\[\d+\])+$", "", name.strip().lstrip("\\").split("$")[0])


def first(wanted):
    for match in instance.finditer(text):
        if group(match.group(2)) == wanted and reset.search(match.group(3)):
            return match
    sys.exit(f"{source}: no register {wanted} with a reset pin")


# The register takes the asynchronous reset net of the donor register
flop = first(register)
reset_net = reset.search(first(donor).group(3)).group(1)
own_net = reset.search(flop.group(3)).group(1)
if own_net.strip() == reset_net.strip():
    sys.exit(f"{source}: {register} already takes {reset_net.strip()}")
body = reset.sub(lambda _: f".RESET_B({reset_net})", flop.group(0), count=1)
open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"reset pin moved: {flop.group(2).strip()} takes {reset_net.strip()} of {donor} instead of {own_net.strip()}")
