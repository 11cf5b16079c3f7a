import argparse
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    # A cell made from a LEF abstract holds only layers of the stream map (routing, pins, outline
    # and labels). A real layout also holds front-end layers, which the map does not name.
    abstract_layers = set()
    outline_layers = set()
    with open(arguments.map) as stream_map:
        for line in stream_map:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                abstract_layers.add((int(fields[2]), int(fields[3])))
                if fields[0] == "DIEAREA":
                    outline_layers.add((int(fields[2]), int(fields[3])))

    layout = db.Layout()
    layout.read(arguments.gds)
    report = []
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells {', '.join(tops)}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"FAIL {arguments.gds} has no cell {arguments.top}")

    front_end = [index for index in layout.layer_indexes()
                 if (layout.get_info(index).layer, layout.get_info(index).datatype) not in abstract_layers]

    def holds_layout(cell):
        return any(not cell.begin_shapes_rec(index).at_end() for index in front_end)

    # Every cell placed by the top or by one of its own blocks, vias aside. Inside the kit's SRAM
    # layouts a few cells are empty, so those are not walked.
    placed = set()

    def walk(cell):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            if child.name.startswith("VIA"):
                continue
            placed.add(child.name)
            if child.name in arguments.blocks:
                walk(child)

    walk(top)
    empty = sorted(name for name in placed if not holds_layout(layout.cell(name)))
    if empty:
        failures.append(f"{len(empty)} placed cells without a layout: {' '.join(empty[:10])}")

    for macro in arguments.macros:
        cell = layout.cell(macro)
        if cell is None:
            failures.append(f"no cell {macro}")
            continue
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        verdict = "with its layout" if holds_layout(cell) else "EMPTY"
        if verdict == "EMPTY":
            failures.append(f"{macro} holds no layout")
        extent = "no shapes" if cell.bbox().empty() else f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um"
        report.append(f"{macro}: {count} in {arguments.top}, {verdict}, {extent}")
    report.append(f"{arguments.top}: {layout.cells()} cells, {len(placed)} placed masters")

    # The outline is the boundary shape of the top cell. Wells of the cells at the row ends reach
    # past it, which the chip's spacing around the block must allow for.
    boundary = [index for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) in outline_layers
                and not top.shapes(index).is_empty()]
    if len(boundary) != 1:
        failures.append("no single outline shape in the top cell")
    else:
        outline = top.bbox(boundary[0])
        extent = top.bbox()
        report.append(f"outline {outline.to_dtype(layout.dbu)}, layout extent {extent.to_dtype(layout.dbu)}, "
                      f"beyond the outline by {(outline.left - extent.left) * layout.dbu:.2f} west, "
                      f"{(extent.right - outline.right) * layout.dbu:.2f} east, "
                      f"{(outline.bottom - extent.bottom) * layout.dbu:.2f} south, "
                      f"{(extent.top - outline.top) * layout.dbu:.2f} north (um)")

    for failure in failures:
        report.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "pass"
    report.append(f"{verdict} {arguments.gds} carries the layout of every cell it places")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        sys.exit(1)
    shutil.copyfile(arguments.gds, arguments.output)


if __name__ == "__main__":
    main()
