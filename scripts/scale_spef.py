import argparse
import re
import sys


SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC", "*END"}


def scaled(value, scale):
    return format(float(value) * scale, ".6g")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    scale = arguments.scale

    # The values are scaled in place and the unit stays 1 PF, because readers take only 1, 10 or
    # 100 as the unit's number.
    section = None
    nets = 0
    capacitors = 0
    unit_seen = False
    with open(arguments.nominal) as nominal, open(arguments.output, "w") as output:
        for number, line in enumerate(nominal, 1):
            fields = line.split()
            if not fields:
                output.write(line)
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if fields[1:] != ["1", "PF"]:
                    print(f"FAIL {arguments.nominal} line {number}: capacitance unit {' '.join(fields[1:])}, not 1 PF")
                    sys.exit(1)
                unit_seen = True
                output.write(line)
                output.write(f"// Capacitance scaled by {scale} for the {arguments.corner} corner\n")
                continue
            if keyword == "*D_NET":
                if len(fields) != 3:
                    print(f"FAIL {arguments.nominal} line {number}: unparsed net header")
                    sys.exit(1)
                output.write(f"*D_NET {fields[1]} {scaled(fields[2], scale)}\n")
                nets += 1
                continue
            if keyword in SECTIONS:
                section = keyword
            if section == "*CAP" and keyword != "*CAP":
                if len(fields) not in (3, 4):
                    print(f"FAIL {arguments.nominal} line {number}: unparsed capacitor")
                    sys.exit(1)
                fields[-1] = scaled(fields[-1], scale)
                output.write(" ".join(fields) + "\n")
                capacitors += 1
                continue
            if section in ("*CONN", "*PORTS") and "*L" in fields:
                # Pin loads in the connection sections
                line = re.sub(r"\*L (\S+)", lambda match: "*L " + scaled(match.group(1), scale), line)
            output.write(line)

    if not unit_seen or nets == 0:
        print(f"FAIL {arguments.nominal}: no capacitance unit or no net")
        sys.exit(1)
    print(f"spef {arguments.output}: {nets} nets, {capacitors} capacitors scaled by {scale} ({arguments.corner})")


if __name__ == "__main__":
    main()
