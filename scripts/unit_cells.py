#!/usr/bin/env python3
"""Cells of each top-level unit, from the cell usage report of a synthesis that kept every unit."""
import re
import sys

MACROS = ("RM_IHPSG13_", "conv_partition")


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            modules[name] = []
            continue
        row = re.match(r"^\s+(\d+)\s+(?:[\d.]+|-)\s+(\S+)$", line)
        if name and row and row.group(2) not in ("ports", "submodules", "cells", "bits"):
            modules[name].append((int(row.group(1)), row.group(2)))
    return modules


def main():
    report, top = sys.argv[1], sys.argv[2]
    modules = read_modules(report)
    modules.pop("design hierarchy", None)
    if top not in modules:
        sys.exit(f"unit_cells: {top} not found in {report}")

    def total(name):
        cells = 0
        for count, cell in modules[name]:
            if cell.startswith(MACROS):
                continue
            if cell in modules:
                cells += count * total(cell)
            elif cell.startswith("sg13g2_"):
                cells += count
            else:
                sys.exit(f"unit_cells: cell {cell} of {name} is neither a kit cell nor a module")
        return cells

    units = {}
    own = 0
    for count, cell in modules[top]:
        if cell.startswith(MACROS):
            continue
        if cell in modules:
            unit = re.sub(r"__[0-9a-f]+$", "", cell)
            units[unit] = units.get(unit, 0) + count * total(cell)
        else:
            own += count
    print(f"{'unit':24s} {'cells':>7s}")
    for unit in sorted(units, key=units.get, reverse=True):
        print(f"{unit:24s} {units[unit]:7d}")
    print(f"{'glue at the top':24s} {own:7d}")
    print(f"{'total':24s} {sum(units.values()) + own:7d}")


main()
