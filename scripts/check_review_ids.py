import argparse
import re
import sys

TABLE = re.compile(r"^(\s*)\.\. list-table::")
OPTION = re.compile(r"^\s+:([\w-]+):\s*(.*)$")
ROW = re.compile(r"^(\s*)\*(\s|$)")
ID_CELL = re.compile(r"^\s*\* - ([A-Z]+[0-9]+)\s*$")


def indent(line):
    return len(line) - len(line.lstrip())


def table_rows(lines, start, errors):
    table_indent = indent(lines[start])
    header_rows = 0
    rows = []
    number = start + 1

    # OPTIONS
    while number < len(lines):
        line = lines[number]
        match = OPTION.match(line)
        if match:
            if match.group(1) == "header-rows":
                if not match.group(2).isdigit():
                    errors.append(f"the table at line {start + 1} has header rows '{match.group(2)}'")
                    return []
                header_rows = int(match.group(2))
            number += 1
        elif not line.strip():
            number += 1
        else:
            break

    # ROWS
    # Only lines at the indent of the first row start a row, so a bullet inside a cell is not read
    # as one.
    row_indent = None
    while number < len(lines):
        line = lines[number]
        if line.strip() and indent(line) <= table_indent:
            break
        if ROW.match(line) and (row_indent is None or indent(line) == row_indent):
            row_indent = indent(line)
            rows.append((number + 1, ID_CELL.match(line)))
        number += 1

    if len(rows) < header_rows:
        errors.append(f"the table at line {start + 1} has fewer rows than its {header_rows} header rows")
        return []
    return rows[header_rows:]


def main():
    parser = argparse.ArgumentParser(description="Fails where two rows of the design review share an id.")
    parser.add_argument("review", help="design review in reStructuredText")
    args = parser.parse_args()

    with open(args.review, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    errors = []
    first_line = {}
    tables = 0
    for number, line in enumerate(lines):
        if not TABLE.match(line):
            continue
        tables += 1
        for row_line, match in table_rows(lines, number, errors):
            if not match:
                errors.append(f"cannot read the id in the first cell of the row at line {row_line}")
                continue
            row_id = match.group(1)
            if row_id in first_line:
                errors.append(f"{row_id} at line {first_line[row_id]} and again at line {row_line}")
            else:
                first_line[row_id] = row_line

    if not first_line:
        errors.append(f"no rows with an id in {tables} list tables")

    for error in errors:
        print(f"FAIL review ids: {args.review}: {error}")
    if errors:
        sys.exit(1)
    print(f"pass review ids: {args.review}: {len(first_line)} rows in {tables} tables, every id once")


if __name__ == "__main__":
    main()
