import argparse
import re
import sys


def group_body(text, start):
    """Text between the brace that follows start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def clock_tree_paths(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not match:
        return None
    body = group_body(text, match.end())
    paths = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not kind or not kind.group(1).endswith("_clock_tree_path"):
            continue
        for edge in ("cell_rise", "cell_fall"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", group)
            if table:
                paths[(kind.group(1), edge)] = [float(value) for value in table.group(1).split(",")]
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("insertion")
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--tolerance", type=float, default=0.005)
    arguments = parser.parse_args()

    measured = {}
    with open(arguments.insertion) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("earliest", "latest"):
                measured[fields[0]] = float(fields[1])
    if set(measured) != {"earliest", "latest"}:
        print(f"FAIL {arguments.insertion} has no earliest and latest arrival")
        sys.exit(1)

    with open(arguments.liberty) as liberty:
        text = liberty.read()
    paths = clock_tree_paths(text, arguments.pin)
    if paths is None:
        print(f"FAIL {arguments.liberty} has no pin {arguments.pin}")
        sys.exit(1)

    # The first entry of each table is the arrival for an ideal edge at the pin.
    failures = 0
    for kind, side in (("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")):
        table = paths.get((kind, "cell_rise"))
        if not table:
            print(f"FAIL {arguments.pin} has no {kind} rise table")
            failures += 1
            continue
        difference = table[0] - measured[side]
        verdict = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} {kind} {table[0]:.4f} ns against the {side} sink {measured[side]:.4f} ns, "
              f"difference {difference:+.4f} ns, limit {arguments.tolerance} ns")
    if failures:
        print(f"FAIL {arguments.liberty}: the clock tree paths of {arguments.pin} miss the flat insertion delay")
        sys.exit(1)
    print(f"pass {arguments.liberty}: {arguments.pin} carries its insertion delay")


if __name__ == "__main__":
    main()
