import argparse
import functools
import json
import re
import sys
from pathlib import Path


GROUPS = ("registers", "inputs", "outputs", "through", "crossings", "asynchronous", "scan")
CHECKS = {"max": "setup", "min": "hold"}
ROLES = {"setup", "hold", "recovery", "removal", "latch setup", "latch hold", "output setup", "output hold",
         "gated clock setup", "gated clock hold"}
ASYNC_ROLES = {"recovery", "removal"}
CHECK_ARCS = {"setup", "hold", "recovery", "removal"}
LAUNCH_ARCS = {"Reg Clk to Q", "Latch En to Q"}
OUTPUT_ARCS = {"combinational", "Reg Clk to Q", "Latch En to Q", "Latch D to Q", "Reg Set/Clr"}

# Row kinds that the timing check writes, with the least number of fields each must have. Any other
# kind means a format that this script was not written for.
ROW_FIELDS = {
    "sdc": 2, "warning": 1, "included": 1, "call": 2, "pin_latency": 1, "cell_arc": 6, "cell": 3, "no_view": 2,
    "unannotated": 2, "loaded": 2, "slack": 7, "worst": 3, "clock": 4, "derived": 2, "sink": 4, "register": 6,
    "nearest": 2, "width": 3, "reference": 4, "origin": 4, "port": 6, "macro_pin": 2, "pad": 3, "diode": 2,
    "exclusive": 3, "end": 1,
}


class ReportError(Exception):
    pass


def split_pin(name):
    instance, _, pin = name.rpartition("/")
    return instance, pin


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def objects(field, prefix):
    """Names in one field of a constraint row, such as 'clocks:fab_clk clocks:pix_clk'."""
    names = []
    for word in field.split():
        kind, _, name = word.partition(":")
        if kind == prefix:
            names.append(name)
    return names


class Netlist:
    """Connections of the routed layout, enough to follow clock, scan and data nets."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.port_nets = {}
        self.net_ports = {}
        self.inputs = set()
        self.outputs = set()
        section = None
        statement = []
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section is None or (words[0] != "-" and not statement):
                    continue
                statement.extend(words)
                if any(word in ("+", ";") for word in words[1:]) or words[-1] == ";":
                    self.read(section, statement)
                    statement = []
        if not self.cells or not self.loads:
            raise ReportError(f"{path} holds no components or nets")

    def read(self, section, words):
        name = unescape(words[1])
        if section == "COMPONENTS":
            self.cells[name] = words[2]
        elif section == "PINS":
            if "SPECIAL" in words or "DIRECTION" not in words:
                return
            net = unescape(words[words.index("NET") + 1])
            direction = words[words.index("DIRECTION") + 1]
            (self.inputs if direction == "INPUT" else self.outputs).add(name)
            self.port_nets[name] = net
        else:
            position = 2
            while position + 3 < len(words) and words[position] == "(":
                instance, pin = unescape(words[position + 1]), unescape(words[position + 2])
                if instance == "PIN":
                    self.net_ports.setdefault(name, []).append(pin)
                else:
                    self.pins.setdefault(instance, {})[pin] = name
                    self.loads.setdefault(name, []).append((instance, pin))
                position += 4


class Corner:
    """The rows of one sta.tsv."""

    def __init__(self, path):
        self.path = path
        self.slacks = []
        self.worst = {}
        self.sinks = {}
        self.cells = {}
        self.check_pins = {}
        self.launch_pins = {}
        self.through = {}
        self.forward = {}
        self.outputs = {}
        self.registers = []
        self.clock_sources = {}
        self.port_clocks = {"input": {}, "output": {}}
        self.ports = {}
        self.constants = set()
        self.bounds = []
        ended = False
        with open(path) as rows:
            for number, line in enumerate(rows, 1):
                if not line.endswith("\n"):
                    raise ReportError(f"{path}:{number}: line cut off")
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if ended:
                    raise ReportError(f"{path}:{number}: row after the end row")
                if kind not in ROW_FIELDS or len(fields) < ROW_FIELDS[kind]:
                    raise ReportError(f"{path}:{number}: cannot parse row '{line.strip()[:100]}'")
                try:
                    self.read(kind, fields)
                except (ValueError, IndexError) as error:
                    raise ReportError(f"{path}:{number}: cannot parse row '{line.strip()[:100]}' ({error})")
                ended = kind == "end"
        if not ended:
            raise ReportError(f"{path} has no end row")
        for side in CHECKS:
            if side not in self.worst:
                raise ReportError(f"{path} has no worst {side} slack")
            slacks = [row["slack"] for row in self.slacks if row["side"] == side]
            if not slacks or abs(min(slacks) - self.worst[side]) > 1e-6:
                raise ReportError(f"{path}: the {side} slack rows do not reach the worst slack {self.worst[side]:.6f}")

    def read(self, kind, fields):
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in ROLES or fields[3] not in ("0", "1"):
                raise ValueError("unknown side, role or port flag")
            if not fields[5] or not fields[6]:
                raise ValueError("no endpoint or startpoint")
            self.slacks.append({"side": fields[1], "role": fields[2], "end_port": fields[3] == "1",
                                "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
        elif kind == "worst":
            self.worst[fields[1]] = float(fields[2])
        elif kind == "sink":
            float(fields[3])
            self.sinks.setdefault(fields[2], set()).add(fields[1])
        elif kind == "cell":
            float(fields[2])
            for instance in fields[3:]:
                self.cells[instance] = fields[1]
        elif kind == "cell_arc":
            cell, role, source, target = fields[1:5]
            if role in CHECK_ARCS:
                self.check_pins.setdefault(cell, {})[target] = source
            if role in LAUNCH_ARCS:
                self.launch_pins.setdefault(cell, {})[target] = source
            if role == "combinational":
                self.through.setdefault(cell, {}).setdefault(target, set()).add(source)
                self.forward.setdefault(cell, {}).setdefault(source, set()).add(target)
            if role in OUTPUT_ARCS:
                self.outputs.setdefault(cell, set()).add(target)
        elif kind == "clock":
            float(fields[2])
            for source in fields[4:]:
                if source:
                    self.clock_sources.setdefault(source, set()).add(fields[1])
        elif kind == "register":
            if any(flag not in ("0", "1") for flag in fields[2:6]):
                raise ValueError("unknown register flags")
            if fields[3:5] == ["0", "1"]:
                self.registers.append(fields[1])
        elif kind == "port":
            if any(flag not in ("0", "1") for flag in fields[3:6]):
                raise ValueError("unknown port flags")
            self.ports[fields[1]] = fields[2]
            if fields[4] == "1":
                self.constants.add(fields[1])
        elif kind == "sdc":
            self.constraint(fields[1:])

    def constraint(self, words):
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            clock = objects(words[words.index("-clock") + 1], "clocks") if "-clock" in words else []
            direction = "input" if command == "set_input_delay" else "output"
            for port in objects(words[-1], "ports"):
                self.port_clocks[direction].setdefault(port, set()).update(clock)
        elif command == "set_max_delay":
            ends = {}
            for option in ("-from", "-to"):
                if option in words:
                    field = words[words.index(option) + 1]
                    ends[option] = {name for kind in ("clocks", "ports", "pins") for name in objects(field, kind)}
            self.bounds.append(ends)


class Level:
    def __init__(self, run, scan_pins, scan_ports):
        self.run = Path(run)
        self.scan_pins = scan_pins
        self.scan_ports = scan_ports
        self.netlist = Netlist(self.run / "layout" / "final.def")
        self.reached = {}

    def is_scan_port(self, name):
        return re.sub(r"\[\d+\]$", "", name) in self.scan_ports

    # FORWARD CONES
    # Every pin that the given nets reach through combinational arcs, and every output port.
    def reach(self, corner, nets):
        key = frozenset(nets)
        if key in self.reached:
            return self.reached[key]
        pins = set()
        seen = set()
        waiting = list(key)
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            pins.update(port for port in self.netlist.net_ports.get(net, ()) if port in self.netlist.outputs)
            for instance, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[instance]
                if pin in corner.outputs.get(cell, set()):
                    continue
                pins.add(f"{instance}/{pin}")
                for target in corner.forward.get(cell, {}).get(pin, ()):
                    if target in self.netlist.pins[instance]:
                        waiting.append(self.netlist.pins[instance][target])
        self.reached[key] = pins
        return pins


class Analysis:
    """Groups of the slack rows of one mode and corner."""

    def __init__(self, level, corner):
        self.level = level
        self.netlist = level.netlist
        self.corner = corner
        self.walked = {}
        unknown = [instance for instance, cell in corner.cells.items()
                   if cell in corner.outputs and instance not in self.netlist.cells]
        if unknown:
            raise ReportError(f"{corner.path} names {len(unknown)} instances that the layout lacks, such as {unknown[0]}")
        self.check_walk()
        self.register_clocks = {}
        for name in corner.registers:
            instance, pin = split_pin(name)
            self.register_clocks[instance] = self.pin_clocks(instance, pin)
        self.clocks = set().union(*self.register_clocks.values())
        self.reset_ports = {row["start"] for row in corner.slacks
                            if row["role"] in ASYNC_ROLES and row["start"] in corner.ports}
        self.data_inputs = {port for port, direction in corner.ports.items()
                            if direction == "input" and not level.is_scan_port(port)
                            and port not in corner.clock_sources.keys() | corner.constants | self.reset_ports}

    def port_nets(self, ports):
        return {self.netlist.port_nets[port] for port in ports if port in self.netlist.port_nets}

    # CLOCKS OF CLOCK PINS
    # The timer names the clock of every register clock pin. Macro clock pins are followed back
    # through the tree's buffers and clock gates to a clock source.
    def net_clocks(self, net, seen):
        if net in self.walked:
            return self.walked[net]
        if net in seen:
            return set()
        seen.add(net)
        ports = [port for port in self.netlist.net_ports.get(net, ()) if port in self.netlist.inputs]
        if ports:
            clocks = set().union(*(self.corner.clock_sources.get(port, set()) for port in ports))
        else:
            drivers = [(instance, pin) for instance, pin in self.netlist.loads.get(net, [])
                       if pin in self.corner.outputs.get(self.netlist.cells[instance], set())]
            if not drivers:
                raise ReportError(f"net {net} has no driver in the netlist")
            clocks = set()
            for instance, pin in drivers:
                if f"{instance}/{pin}" in self.corner.clock_sources:
                    clocks |= self.corner.clock_sources[f"{instance}/{pin}"]
                    continue
                for source in self.corner.through.get(self.netlist.cells[instance], {}).get(pin, ()):
                    if source in self.netlist.pins[instance]:
                        clocks |= self.net_clocks(self.netlist.pins[instance][source], seen)
        self.walked[net] = clocks
        return clocks

    def pin_clocks(self, instance, pin):
        name = f"{instance}/{pin}"
        if name in self.corner.sinks:
            return self.corner.sinks[name]
        net = self.netlist.pins.get(instance, {}).get(pin)
        if net is None:
            raise ReportError(f"clock pin {name} is not in the netlist")
        clocks = self.net_clocks(net, set())
        if not clocks:
            raise ReportError(f"no clock reaches {name}")
        return clocks

    # The walk must give the timer's own clock at every register clock pin that the timer names.
    def check_walk(self):
        wrong = []
        for name, clocks in self.corner.sinks.items():
            instance, pin = split_pin(name)
            net = self.netlist.pins.get(instance, {}).get(pin)
            if net is None or self.net_clocks(net, set()) != clocks:
                wrong.append(name)
        if wrong:
            raise ReportError(f"{self.corner.path}: the netlist gives other clocks than the timer at {len(wrong)} "
                              f"clock pins, such as {wrong[0]}")

    # SCAN-ONLY REGISTERS
    # A register whose outputs reach nothing but scan inputs and scan ports, such as a lockup latch.
    @functools.lru_cache(maxsize=None)
    def scan_only(self, instance):
        cell = self.netlist.cells.get(instance)
        waiting = [net for pin, net in self.netlist.pins.get(instance, {}).items()
                   if pin in self.corner.outputs.get(cell, set())]
        seen = set()
        scan = False
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.netlist.net_ports.get(net, ()):
                if port in self.netlist.outputs:
                    if not self.level.is_scan_port(port):
                        return False
                    scan = True
            for load, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[load]
                if pin in self.corner.outputs.get(cell, set()):
                    continue
                targets = self.corner.forward.get(cell, {}).get(pin)
                if targets:
                    waiting.extend(net for target, net in self.netlist.pins[load].items() if target in targets)
                elif pin in self.level.scan_pins:
                    scan = True
                else:
                    return False
        return scan

    @functools.lru_cache(maxsize=None)
    def launch_nets(self, clocks):
        nets = set()
        for instance, registered in self.register_clocks.items():
            if not registered & clocks:
                continue
            cell = self.netlist.cells[instance]
            for target in self.corner.launch_pins.get(cell, {}):
                if target in self.netlist.pins[instance]:
                    nets.add(self.netlist.pins[instance][target])
        return frozenset(nets)

    # GROUPS
    def point_clocks(self, name, role, end):
        corner = self.corner
        if end and role.startswith("output"):
            return corner.port_clocks["output"].get(name, set())
        if not end and name in corner.ports:
            return corner.port_clocks["input"].get(name, set())
        instance, pin = split_pin(name)
        cell = corner.cells.get(instance) or self.netlist.cells.get(instance)
        if cell is None:
            raise ReportError(f"{corner.path}: instance of {name} is unknown")
        arcs = corner.check_pins if end else corner.launch_pins
        clock_pin = arcs.get(cell, {}).get(pin)
        if clock_pin is None:
            raise ReportError(f"{corner.path}: {cell} has no clock pin for {pin}")
        return self.pin_clocks(instance, clock_pin)

    def bounded(self, sources, targets):
        return any(bound.get("-from", set()) & sources and bound.get("-to", set()) & targets
                   for bound in self.corner.bounds)

    def scan_end(self, row):
        if row["role"].startswith("output"):
            return self.level.is_scan_port(row["end"])
        instance, pin = split_pin(row["end"])
        return pin in self.level.scan_pins or self.scan_only(instance)

    def group(self, row):
        start_port = row["start"] in self.corner.ports
        end_port = row["role"].startswith("output")
        if self.scan_end(row) or (start_port and self.level.is_scan_port(row["start"])):
            return "scan"
        if row["role"] in ASYNC_ROLES or row["start"] in self.reset_ports:
            return "asynchronous"
        if not row["launch"] & row["capture"] and self.bounded(row["launch"] | {row["start"]},
                                                               row["capture"] | {row["end"]}):
            return "crossings"
        if start_port and end_port:
            return "through"
        if start_port:
            return "inputs"
        if end_port:
            return "outputs"
        return "registers"

    def classify(self):
        rows = []
        for row in self.corner.slacks:
            launch = self.point_clocks(row["start"], row["role"], False)
            capture = self.point_clocks(row["end"], row["role"], True)
            instance, pin = split_pin(row["end"])
            if not row["role"].startswith("output") and pin not in self.netlist.pins.get(instance, {}):
                raise ReportError(f"{self.corner.path}: endpoint {row['end']} is not in the layout")
            if not launch or not capture:
                raise ReportError(f"{self.corner.path}: no clock for the path from {row['start']} to {row['end']}")
            row = dict(row, launch=launch, capture=capture)
            row["group"] = self.group(row)
            rows.append(row)
        return rows

    # HIDDEN PATHS
    # Each row holds the worst path to its endpoint only. A path of one group can hide behind a worse
    # path of another group at the same endpoint, where the endpoint lies in the first group's cone.
    def may_carry(self, group, row):
        end = row["end"]
        end_port = row["role"].startswith("output")
        if group == "scan" or row["role"] in ASYNC_ROLES or self.scan_end(row):
            return False
        if group == "asynchronous":
            return end in self.level.reach(self.corner, self.port_nets(self.reset_ports))
        if group in ("inputs", "through"):
            starts = self.port_nets(self.data_inputs)
            return end_port == (group == "through") and end in self.level.reach(self.corner, starts)
        bounded = frozenset(clock for clock in self.clocks - row["capture"] if self.bounded({clock}, row["capture"]))
        if group == "crossings":
            return end in self.level.reach(self.corner, self.launch_nets(bounded))
        starts = self.launch_nets(frozenset(self.clocks) - bounded)
        return end_port == (group == "outputs") and end in self.level.reach(self.corner, starts)

    def worst(self):
        rows = self.classify()
        found = {}
        for row in rows:
            key = (CHECKS[row["side"]], row["group"])
            if key not in found or row["slack"] < found[key]["slack"]:
                found[key] = row
        for (check, group), worst in found.items():
            hiding = [row["slack"] for row in rows if CHECKS[row["side"]] == check and row["group"] != group
                      and row["slack"] < worst["slack"] and self.may_carry(group, row)]
            worst["hidden"] = len(hiding)
            worst["floor"] = min(hiding, default=worst["slack"])
        return found


def parse_expectations(words):
    expected = {}
    for word in words:
        try:
            mode, check, groups = word.split(":")
        except ValueError:
            raise ReportError(f"expectation '{word}' is not MODE:CHECK:GROUP,...")
        unknown = [group for group in groups.split(",") if group not in GROUPS]
        if check not in CHECKS.values() or unknown:
            raise ReportError(f"expectation '{word}' names an unknown check or group")
        expected.setdefault((mode, check), set()).update(groups.split(","))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder of one level")
    parser.add_argument("--level", help="name printed for the level; the run's own name by default")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, metavar="MODE:CHECK:GROUPS")
    parser.add_argument("--scan-pins", nargs="+", default=["SCD", "SCE"])
    parser.add_argument("--scan-ports", nargs="+", default=["scan_en", "scan_in", "scan_out"])
    arguments = parser.parse_args()

    try:
        expected = parse_expectations(arguments.expect)
        run = Path(arguments.run)
        level = arguments.level
        if level is None:
            report = run / "report.json"
            level = json.loads(report.read_text())["name"] if report.exists() else run.name
        timing = run / "timing"
        modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
        for mode, check in expected:
            if mode not in modes:
                raise ReportError(f"{run} has no timing of mode {mode}")
        paths = Level(run, set(arguments.scan_pins), set(arguments.scan_ports))
        missing = []
        print(f"level {level} run {run}")
        print(f"{'mode':6} {'corner':16} {'check':5} {'group':12} {'slack':>8} {'floor':>8} {'hidden':>6}  "
              f"{'clocks':18} startpoint -> endpoint")
        for mode in modes:
            for corner_name in arguments.corners:
                tsv = run / "timing" / mode / corner_name / "sta.tsv"
                if not tsv.exists():
                    raise ReportError(f"{tsv} is missing")
                corner = Corner(tsv)
                found = Analysis(paths, corner).worst()
                for check in CHECKS.values():
                    for group in GROUPS:
                        row = found.get((check, group))
                        if row is None:
                            if group in expected.get((mode, check), set()):
                                missing.append(f"{mode} {corner_name} {check} {group}")
                            continue
                        clocks = "+".join(sorted(row["launch"])) + ">" + "+".join(sorted(row["capture"]))
                        print(f"{mode:6} {corner_name:16} {check:5} {group:12} {row['slack']:+8.3f} {row['floor']:+8.3f} "
                              f"{row['hidden']:6d}  {clocks:18} {row['start']} -> {row['end']}")
        if missing:
            raise ReportError(f"no path in {len(missing)} expected groups: {'; '.join(missing)}")
    except (ReportError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL path groups: {error}")
        sys.exit(1)
    print(f"pass path groups: {level}")


if __name__ == "__main__":
    main()
