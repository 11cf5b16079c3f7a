import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


FLOP = re.compile(r"^sg13g2_(sdfrbpq|dfrbp)")
GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SRAM = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
STANDARD = re.compile(r"^sg13g2_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Clock cells by name: the tree's own levels, then the cells that the flow's clock steps insert
# (root delays, partition entries and leads, top and result lifts, trims).
CLOCK_STAGES = [
    ("clock root and trunk", re.compile(r"^clkbuf_\d+_")),
    ("clock leaves", re.compile(r"^clkbuf_leaf_")),
    ("clock root delays", re.compile(r"^(core_clk|cam_pclk|hclk)_delay\d*$")),
    ("clock partition entries", re.compile(r"^(partition_branch_buffer_\d+|u_part\d+_clock_(entry|lead)\d*)$")),
    ("clock top lifts", re.compile(r"^top_clock_lift\d*$")),
    ("clock result lifts", re.compile(r"^result_clock_lift\d*$")),
    ("clock trims", re.compile(r"^clock_trim\d*$")),
]
REPAIR = re.compile(r"^(fanout|load_slew|rebuffer|input|output|hold|max_cap|max_length|split|wire|scan_out_buffer_)\w*$")

HOLD_CLOCKED = 0.9
HOLD_TOGGLE = 0.01


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], float(fields[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: not parsed: {line.strip()[:80]}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            # The file ends with the loop that applies the table to the design's pins.
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except (AttributeError, ValueError):
                raise InputError(f"{path}:{number}: not parsed: {line[:80]}")
    if "core_clk" not in activity:
        raise InputError(f"{path}: no activity of core_clk")
    return activity


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.block_pins = {}
        statement = ""
        with open(need(path)) as netlist:
            for line in netlist:
                port = re.match(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if port:
                    self.inputs.add(port.group(2))
                if not statement and not re.match(r"^ \S+ \S", line):
                    continue
                if not statement and line.split()[0] in ("wire", "input", "output", "inout", "assign"):
                    continue
                statement += line
                if statement.rstrip().endswith(");"):
                    self.add(statement)
                    statement = ""

        # Macro and partition pins carry no direction here: such a pin drives its net where no
        # standard cell or input port does.
        for net, name in self.block_pins.items():
            if net not in self.driver and not self.is_port(net):
                self.driver[net] = name
                self.loads[net].remove(name)

    def is_port(self, net):
        return net.split("[")[0] in self.inputs

    def add(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\);\s*$", statement, re.S)
        if not match:
            raise InputError(f"netlist statement not parsed: {statement.strip()[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = [net_name(part) for part in value.strip("{} \n").split(",") if part.strip()]
            pins[pin] = nets[0] if len(nets) == 1 else None
            for net in nets:
                if not STANDARD.match(master):
                    self.block_pins[net] = name
                if pin in OUTPUT_PINS and STANDARD.match(master):
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        self.cells[name] = (master, pins)

    def is_buffer(self, name):
        return name in self.cells and BUFFER.match(self.cells[name][0])

    def output(self, name):
        pins = self.cells[name][1]
        return pins.get("X") or pins.get("Y")

    def root(self, name):
        """The net ahead of a buffer, followed up through buffers and inverters."""
        net = self.cells[name][1].get("A")
        seen = {name}
        while self.driver.get(net) in self.cells and self.is_buffer(self.driver[net]) and self.driver[net] not in seen:
            seen.add(self.driver[net])
            net = self.cells[self.driver[net]][1].get("A")
        return net

    def sinks(self, net):
        """Load pins of a net that are not buffers, followed down through buffers and inverters."""
        count = 0
        pending = [net]
        seen = set()
        while pending:
            for load in self.loads.get(pending.pop(), []):
                if not self.is_buffer(load):
                    count += 1
                elif load not in seen:
                    seen.add(load)
                    pending.append(self.output(load))
        return count


def cell_class(name, master):
    leaf = name.rsplit("/", 1)[-1]
    if master.startswith("conv_"):
        return "partitions"
    if SRAM.match(master):
        return "SRAM macros"
    if PHYSICAL.match(master):
        return "fill, tap and antenna"
    if not STANDARD.match(master):
        return None
    if FLOP.match(master):
        return "flip-flops"
    if GATE.match(master):
        return "clock gates"
    for label, pattern in CLOCK_STAGES:
        if pattern.match(leaf):
            return label
    match = REPAIR.match(leaf)
    if match and BUFFER.match(master):
        return "repair " + match.group(1).rstrip("_")
    return "other logic"


def register_group(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(^|/)([a-z_]+?)\d+/", r"\1\2*/", name)


def partition_figures(folder, report, blocks):
    figures = {}
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for block in blocks:
        path = folder.parent / block / "report.json"
        try:
            figures[block] = json.loads(need(path).read_text())["figures"]["power_mw"]
        except (KeyError, ValueError):
            raise InputError(f"{path}: no power_mw figure")
        stated = [float(value) for value in re.findall(rf"each {block} counts with the ([\d.]+) mW", " ".join(notes))]
        if not stated or abs(stated[0] - figures[block]) > 0.005:
            raise InputError(f"{folder / 'report.json'}: power of {block} is not given as {figures[block]:.2f} mW")
    return figures


def table(title, headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = ["", title, "-" * len(title)]
    for index, row in enumerate(cells):
        lines.append("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power of a level's sign-off run by class, register group and net")
    parser.add_argument("folder", type=Path, help="sign-off output folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", type=int, default=20, help="rows of the group and net tables")
    arguments = parser.parse_args()
    folder = arguments.folder

    # INPUTS
    if not folder.is_dir():
        raise InputError(f"{folder}: no sign-off folder")
    report_path = need(folder / "report.json")
    report = json.loads(report_path.read_text())
    if report.get("name") != arguments.level:
        raise InputError(f"{report_path}: level {report.get('name')}, not {arguments.level}")
    if "power_mw" not in report.get("figures", {}):
        raise InputError(f"{report_path}: no power_mw figure")
    log = need(folder / "power" / "power.log")
    if "SCRIPT FINISHED" not in log.read_text():
        raise InputError(f"{log}: power run did not finish")
    instances = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    netlist = Netlist(folder / "layout" / "final.v")
    need(folder / "layout" / "final.def")
    core_clk = activity["core_clk"]

    # CLASSES
    classes = defaultdict(lambda: [0, 0.0])
    kinds = {}
    for number, (name, master, power) in enumerate(instances, 2):
        label = cell_class(name, master)
        if label is None:
            raise InputError(f"{folder / 'power' / 'instances.tsv'}:{number}: {name} ({master}) has no class")
        kinds[name] = label
        classes[label][0] += 1
        classes[label][1] += power
    blocks = sorted({master for name, master, power in instances if kinds[name] == "partitions"})
    for block, figure in partition_figures(folder, report, blocks).items():
        count = sum(1 for name, master, power in instances if master == block)
        classes["partitions"][1] += count * figure * 1e-3
    total = sum(power for count, power in classes.values())
    stated = report["figures"]["power_mw"]
    order = ["flip-flops", "clock gates"] + [label for label, pattern in CLOCK_STAGES]
    order += sorted(label for label in classes if label.startswith("repair "))
    order += ["other logic", "SRAM macros", "partitions", "fill, tap and antenna"]
    rows = [(label, classes[label][0], mw(classes[label][1]), f"{100 * classes[label][1] / total:.1f}")
            for label in order if label in classes]
    rows.append(("total", len(instances), mw(total), "100.0"))
    lines = [f"{arguments.level}: {stated:.3f} mW in {report_path}, core_clk {core_clk:.6g} transitions/s"]
    lines += table("Power by class", ["class", "cells", "mW", "%"], rows)

    # REGISTER GROUPS
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    holding = defaultdict(lambda: [0, 0.0])
    for name, master, power in instances:
        if kinds[name] != "flip-flops":
            continue
        pin = name.replace("/", ".")
        try:
            clock, toggles = activity[pin + ".CLK"], activity[pin + ".Q"]
        except KeyError as missing:
            raise InputError(f"{folder / 'activity' / 'activity.tcl'}: no activity of {missing}")
        group = register_group(name)
        entry = groups[group]
        entry[0] += 1
        entry[1] += power
        entry[2] += clock
        entry[3] += toggles
        if clock >= HOLD_CLOCKED * core_clk and toggles < HOLD_TOGGLE * clock / 2:
            holding[group][0] += 1
            holding[group][1] += power
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    rows = [(group, count, mw(power), f"{clock / count / core_clk:.3f}", f"{2 * toggles / clock:.4f}" if clock else "-")
            for group, (count, power, clock, toggles) in ranked[:arguments.top]]
    lines += table("Register groups (clock: transitions against core_clk; toggles: Q toggles per clock cycle)",
                   ["group", "flops", "mW", "clock", "toggles"], rows)
    rows = [(group, count, mw(power)) for group, (count, power) in sorted(holding.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(count for count, power in holding.values()), mw(sum(power for count, power in holding.values()))))
    lines += table(f"Holding flops (clocked in at least {HOLD_CLOCKED:.0%} of cycles, Q toggling in under "
                   f"{HOLD_TOGGLE:.0%} of them)", ["group", "flops", "mW"], rows)

    # REPAIR BUFFERS BY ROOT NET
    power_of = {name: power for name, master, power in instances}
    nets = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, label in kinds.items():
        if (label == "clock leaves" or label.startswith("repair ")) and name not in netlist.cells:
            raise InputError(f"{folder / 'layout' / 'final.v'}: no instance {name}")
        if not label.startswith("repair "):
            continue
        entry = nets[netlist.root(name)][label[len("repair "):]]
        entry[0] += 1
        entry[1] += power_of[name]

    def buffer_rows(items):
        rows = []
        for root, by_kind in items:
            split = ", ".join(f"{kind} {count} {mw(power)}" for kind, (count, power) in
                              sorted(by_kind.items(), key=lambda item: (-item[1][1], -item[1][0])))
            rows.append((root, sum(count for count, power in by_kind.values()),
                         mw(sum(power for count, power in by_kind.values())), split))
        return rows

    def source(net):
        driver = netlist.driver.get(net)
        return f"{driver} ({netlist.cells[driver][0]})" if driver else "port" if netlist.is_port(net) else "none"

    # Static nets (scan enable, resets, ties) carry the most buffers at almost no power, so the
    # nets are ranked both ways.
    for ranking, key in (("power", lambda item: -sum(power for count, power in item[1].values())),
                         ("buffer count", lambda item: -sum(count for count, power in item[1].values()))):
        ranked = sorted(nets.items(), key=key)[:arguments.top]
        rows = [(net, source(net), netlist.sinks(net)) + row[1:] for (net, by_kind), row in zip(ranked, buffer_rows(ranked))]
        lines += table(f"Repair and port buffers by root net, largest {ranking} first ({len(nets)} nets)",
                       ["root net", "driver", "sinks", "buffers", "mW", "by kind (buffers mW)"], rows)

    # Root nets of one bus, register group or module's logic together.
    sources = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for net, by_kind in nets.items():
        driver = netlist.driver.get(net)
        name = register_group(driver or net)
        name = re.sub(r"_\d+_$", "_*_", name) if driver else name + " (port)"
        for kind, (count, power) in by_kind.items():
            sources[name][kind][0] += count
            sources[name][kind][1] += power
    ranked = sorted(sources.items(), key=lambda item: -sum(power for count, power in item[1].values()))[:arguments.top]
    lines += table("Repair and port buffers by source (driver names with indices and copies folded)",
                   ["source", "buffers", "mW", "by kind (buffers mW)"], buffer_rows(ranked))

    # CLOCK LEAVES
    sizes = defaultdict(lambda: [0, 0.0, 0])
    for name, master, power in instances:
        if kinds[name] == "clock leaves":
            size = sizes[master]
            size[0] += 1
            size[1] += power
            size[2] += len(netlist.loads.get(netlist.output(name), []))
    rows = [(master, count, mw(power), f"{fanout / count:.1f}") for master, (count, power, fanout) in sorted(sizes.items())]
    lines += table("Clock leaves by cell", ["cell", "leaves", "mW", "mean fanout"], rows)

    text = "\n".join(lines) + "\n"
    print(text, end="")

    # TOTAL AGAINST THE REPORT
    if abs(total * 1e3 - stated) > 0.005:
        raise InputError(f"{report_path}: classes add up to {total * 1e3:.3f} mW, the report gives {stated:.3f} mW")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"pass power table: classes add up to {total * 1e3:.3f} mW of {stated:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL power table: {error}")
        sys.exit(1)
