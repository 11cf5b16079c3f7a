import argparse
import difflib
import re
import sys

EDGE_ORDER = ("west", "north", "east", "south")


def transform(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = [int(value) for value in re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path} has no PINS section")

    pins = []
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SystemExit(f"FAIL {path}: unparsed pin statement '{' '.join(tokens[:6])}'")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
        layer = None
        rectangle = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("DIRECTION", "USE"):
                pin[token.lower()] = tokens[position + 1]
            elif token == "LAYER":
                layer = tokens[position + 1]
                numbers = []
                scan = position + 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[scan]):
                        numbers.append(int(tokens[scan]))
                    scan += 1
                rectangle = numbers
                position = scan - 1
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
                if layer is None:
                    raise SystemExit(f"FAIL {path}: pin {pin['name']} is placed without a layer")
                first = transform(rectangle[0], rectangle[1], orientation)
                second = transform(rectangle[2], rectangle[3], orientation)
                box = (min(first[0], second[0]) + x, min(first[1], second[1]) + y,
                       max(first[0], second[0]) + x, max(first[1], second[1]) + y)
                pin["ports"].append((layer, box))
                position += 5
            position += 1
        pins.append(pin)
    return units, die, pins


def edge_of(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    return edges


def table_rows(units, die, pins, plan, failures):
    rows = []
    seen = set()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        seen.add(name)
        if len(pin["ports"]) != 1:
            failures.append(f"pin {name} has {len(pin['ports'])} shapes, one expected")
            continue
        layer, box = pin["ports"][0]
        edges = edge_of(box, die)
        if len(edges) != 1:
            failures.append(f"pin {name} lies on {' and '.join(edges) or 'no edge'}")
            continue
        edge = edges[0]
        if name not in plan:
            failures.append(f"pin {name} is not in the floorplan")
        elif plan[name] != edge:
            failures.append(f"pin {name} is on the {edge} edge, planned on the {plan[name]} edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        rows.append((EDGE_ORDER.index(edge), along, name, (pin["direction"] or "").lower(), edge, layer, f"{along / units:.3f}"))
    for name in sorted(set(plan) - seen):
        failures.append(f"planned pin {name} is missing from the DEF")
    return [row[2:] for row in sorted(rows)]


def render(level, rows):
    header = ("pin", "direction", "edge", "layer", "position (um)")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = ", ".join(f"{sum(1 for row in rows if row[2] == edge)} on the {edge} edge"
                       for edge in EDGE_ORDER if any(row[2] == edge for row in rows))
    block = [f".. pin table {level} begin", "",
             f"Generated from the final DEF by ``scripts/pin_table.py`` (``make pin_tables``). "
             f"``{level}`` has {len(rows)} signal pins: {counts}. Positions are pin centres from the "
             f"block's origin, along each edge from south to north or from west to east.", "",
             rule, line(header), rule]
    block += [line(row) for row in rows]
    block += [rule, "", f".. pin table {level} end"]
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--write")
    parser.add_argument("--update")
    parser.add_argument("--check")
    arguments = parser.parse_args()

    plan = {}
    with open(arguments.plan) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"FAIL {arguments.plan}: unparsed line '{line.strip()}'")
            plan[fields[0]] = fields[1]
    units, die, pins = read_def(arguments.def_file)
    failures = []
    rows = table_rows(units, die, pins, plan, failures)
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        print(f"FAIL pin table of {arguments.level}: {len(failures)} pins off their planned edge or plan")
        sys.exit(1)
    block = render(arguments.level, rows)
    print(f"pass pin table of {arguments.level}: {len(rows)} signal pins on their planned edges")

    if arguments.write:
        with open(arguments.write, "w") as stream:
            stream.write("\n".join(block) + "\n")
    for document in (arguments.update, arguments.check):
        if not document:
            continue
        with open(document) as stream:
            lines = stream.read().split("\n")
        try:
            start = lines.index(block[0])
            end = lines.index(block[-1], start)
        except ValueError:
            print(f"FAIL {document} has no lines '{block[0]}' and '{block[-1]}'")
            sys.exit(1)
        current = lines[start:end + 1]
        if document == arguments.update:
            with open(document, "w") as stream:
                stream.write("\n".join(lines[:start] + block + lines[end + 1:]))
            print(f"pin table of {arguments.level} written into {document}")
        elif current != block:
            for line in list(difflib.unified_diff(current, block, document, arguments.def_file, lineterm=""))[:30]:
                print(line)
            print(f"FAIL the pin table of {arguments.level} in {document} differs from {arguments.def_file}")
            sys.exit(1)
        else:
            print(f"pass the pin table of {arguments.level} in {document} matches {arguments.def_file}")


if __name__ == "__main__":
    main()
