import argparse
import re
import sys

import klayout.db as db


# Minimum width of a layer and, for each width class, its largest spacing
def tech_layer(tech_lef, name):
    with open(tech_lef) as stream:
        text = stream.read()
    match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL {tech_lef} has no layer {name}")
    body = match.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    classes = []
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:WIDTH\s+[\d.\s]+)+);", body, re.S)
    if table:
        for row in re.finditer(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
            classes.append((float(row.group(1)), max(float(value) for value in row.group(2).split())))
    else:
        classes.append((0.0, float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1))))
    return width, classes


# GDS numbers of a layer's shapes, pins included, less the abstract's obstructions
def layer_numbers(stream_map, name):
    numbers = set()
    with open(stream_map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[0] == name and "LEFOBS" not in fields[1]:
                numbers.add((int(fields[2]), int(fields[3])))
    if not numbers:
        raise SystemExit(f"FAIL the stream map has no {name}")
    return numbers


def read_abstract(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    pins = {}
    obstructions = {}
    size = None
    units = 1000
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rectangle = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["shapes"].append((layer, rectangle))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(rectangle)
    return lines, pins, obstructions, size, units


def micron(value, units):
    return format(value / units, ".3f").rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    lines, pins, obstructions, size, units = read_abstract(arguments.abstract)
    report = []
    failures = []
    if size is None:
        raise SystemExit(f"FAIL {arguments.abstract} has no SIZE")
    width, height = (round(value * units) for value in size)

    # PINS
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_layer = {}
    for name, pin in signals.items():
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, _ in pin["shapes"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    report.append(f"signal pins {len(signals)}: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items())))

    # SUPPLY PINS
    # The straps are the supply pins, and the strap layer carries nothing else of the block.
    for name, use in ((arguments.power, "POWER"), (arguments.ground, "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {arguments.strap_layer}:
            failures.append(f"pin {name} has shapes on {', '.join(sorted(layers)) or 'no layer'}, not on {arguments.strap_layer} alone")
        report.append(f"supply pin {name}: {len(pin['shapes'])} straps on {arguments.strap_layer}")
    if arguments.strap_layer in obstructions:
        failures.append(f"obstructions on the strap layer {arguments.strap_layer}")

    # RESERVED SLOTS
    # Each slot holds a wire of minimum width on the track and its spacing on both sides. The
    # obstruction between two slots is declared at minimum width, so that a router asks only the
    # minimum spacing from a wire in the slot.
    wire, classes = tech_layer(arguments.tech_lef, arguments.layer)
    spacing = classes[0][1]
    period = round(arguments.period * units)
    half_slot = round((wire / 2 + spacing) * units)
    tracks = list(range(0, height + 1, period))
    strips = []
    low = 0
    for track in tracks:
        if track - half_slot > low:
            strips.append((low, track - half_slot))
        low = track + half_slot
    if low < height:
        strips.append((low, height))
    if arguments.layer not in obstructions:
        failures.append(f"no obstruction on {arguments.layer} to open")
    report.append(f"obstructions: {', '.join(layer for layer in obstructions if layer != arguments.layer)} over the outline, "
                  f"{arguments.layer} in {len(strips)} strips")
    report.append(f"reserved {arguments.layer} tracks: {len(tracks)}, every {arguments.period} um from y 0, "
                  f"each open {micron(half_slot, units)} um to either side")

    # LAYOUT IN THE SLOTS
    # The assembled layout, partitions and SRAMs included, must keep every shape of the layer at
    # the spacing of its width class from a wire on a reserved track. A shape is classed by the
    # smaller side of its box.
    numbers = layer_numbers(arguments.map, arguments.layer)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = layout.dbu * units
    shapes = db.Region()
    shapes.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in numbers:
            shapes.insert(db.Region(top.begin_shapes_rec(index)))
    bounds = [threshold for threshold, _ in classes[1:]] + [float("inf")]
    intruders = 0
    for (threshold, class_spacing), upper in zip(classes, bounds):
        members = db.Region()
        members.merged_semantics = False
        for polygon in shapes.each():
            box = polygon.bbox()
            side = min(box.width(), box.height()) * layout.dbu
            if threshold <= side < upper:
                members.insert(polygon)
        reach = round((wire / 2 + class_spacing) / layout.dbu)
        step = round(arguments.period / layout.dbu)
        slots = db.Region()
        for track in range(0, round(height / scale) + 1, step):
            slots.insert(db.Box(0, track - reach, round(width / scale), track + reach))
        hits = members.overlapping(slots)
        for polygon in list(hits.each())[:5]:
            report.append(f"  shape of width class {threshold} um at {polygon.bbox().to_dtype(layout.dbu)}")
        intruders += hits.count()
        widths = f"{threshold} um and wider" if upper == float("inf") else f"{threshold} to {upper} um wide"
        report.append(f"{arguments.layer} shapes {widths}: {members.count()}, "
                      f"{hits.count()} within {class_spacing} um of a reserved wire")
    if intruders:
        failures.append(f"{intruders} block shapes within spacing of a reserved {arguments.layer} track in {arguments.gds}")

    # The strap layer has no obstruction, so every shape of the layout on it must lie in a supply pin.
    strap_numbers = layer_numbers(arguments.map, arguments.strap_layer)
    strap_shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in strap_numbers:
            strap_shapes.insert(db.Region(top.begin_shapes_rec(index)))
    supply = db.Region()
    for name in (arguments.power, arguments.ground):
        for layer, rectangle in pins.get(name, {"shapes": []})["shapes"]:
            supply.insert(db.DBox(*rectangle).to_itype(layout.dbu))
    stray = strap_shapes - supply
    for polygon in list(stray.each())[:5]:
        report.append(f"  {arguments.strap_layer} shape outside the supply pins at {polygon.bbox().to_dtype(layout.dbu)}")
    report.append(f"{arguments.strap_layer} shapes: {strap_shapes.count()}, {stray.count()} outside the supply pins")
    if stray.count():
        failures.append(f"{stray.count()} {arguments.strap_layer} shapes outside the supply pins in {arguments.gds}")

    # ABSTRACT
    output = [f"# Abstract of {top.name} with its reserved {arguments.layer} tracks open, "
              f"written by scripts/handoff_lef.py at commit {arguments.commit}"]
    in_obstruction = False
    for line in lines:
        words = line.split()
        if words[:1] == ["#"] or line.startswith("#"):
            continue
        if words == ["OBS"]:
            in_obstruction = True
            output.append(line)
            for layer, rectangles in obstructions.items():
                if layer == arguments.layer:
                    output.append(f"    LAYER {layer} DESIGNRULEWIDTH {wire} ;")
                    for low, high in strips:
                        output.append(f"     RECT 0 {micron(low, units)} {micron(width, units)} {micron(high, units)} ;")
                    continue
                output.append(f"    LAYER {layer} ;")
                for rectangle in rectangles:
                    output.append("     RECT " + " ".join(format(value, "g") for value in rectangle) + " ;")
            continue
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
                output.append(line)
            continue
        output.append(line)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output) + "\n")

    for failure in failures:
        report.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "pass"
    report.append(f"{verdict} abstract {arguments.output}: pins, supply straps and open reserved tracks")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
