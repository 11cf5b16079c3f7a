import argparse
import csv
import fnmatch
import json
import os
import re
import sys

ROW = re.compile(r"^   \* - ``(?P<level>\w+)``\n     - ``(?P<layout>[^`]+)``\n     - ``(?P<name>\w+)``\n"
                 r"     - SIGNOFF (?P<verdict>\w+), (?P<status>not signed off|signed off)$", re.M)


def pending_rows(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            key = line.split()[0]
            if ":" in key:
                rows.append(key)
    return rows


def recorded_names(path):
    with open(path) as stream:
        return {row["name"] for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--release", required=True, help="release that the hand-off was made for")
    parser.add_argument("--pending", required=True, help="the sign-off pending list")
    parser.add_argument("--record", required=True, help="the sign-off record of figures")
    parser.add_argument("--runs", help="folder of the whole sign-off runs, each under its configuration's name")
    parser.add_argument("--levels", nargs="+", required=True, help="levels that the views must cover")
    arguments = parser.parse_args()

    for path in (arguments.manifest, arguments.pending, arguments.record):
        if not os.path.isfile(path):
            print(f"FAIL manifest check: {path} is missing")
            sys.exit(1)
    with open(arguments.manifest) as stream:
        text = stream.read()
    pending = pending_rows(arguments.pending)
    recorded = recorded_names(arguments.record)
    failures = []

    # Release line and table
    release = re.search(r"^The views are those of release (\S+)\.", text, re.M)
    if not release:
        failures.append("the manifest names no release")
    elif release.group(1) != arguments.release:
        failures.append(f"the manifest names release {release.group(1)}, and the hand-off is of release {arguments.release}")
    rows = list(ROW.finditer(text))
    levels = sorted(row["level"] for row in rows)
    if levels != sorted(arguments.levels):
        failures.append(f"the release table covers {' '.join(levels) or 'no level'}, not {' '.join(sorted(arguments.levels))}")

    # Each claim against the record
    for row in rows:
        name, verdict = row["name"], row["verdict"]
        own_rows = [key for key in pending if fnmatch.fnmatchcase(name, key.split(":")[0])]
        if verdict not in ("PASS", "OPEN"):
            failures.append(f"{name} claims SIGNOFF {verdict}, and the hand-off takes only a PASS or OPEN run")
        if name not in recorded:
            failures.append(f"{name} claims SIGNOFF {verdict}, but the sign-off record holds no run of it")
        if verdict == "PASS" and own_rows:
            failures.append(f"{name} claims SIGNOFF PASS, but the pending list holds {len(own_rows)} rows of it "
                            f"({' '.join(own_rows)})")
        if verdict == "OPEN" and not own_rows:
            failures.append(f"{name} claims SIGNOFF OPEN, but the pending list holds no row of it")
        if (row["status"] == "signed off") != (verdict == "PASS"):
            failures.append(f"{name} is called {row['status']} with SIGNOFF {verdict}")

        report = os.path.join(arguments.runs, name, "report.json") if arguments.runs else None
        if report and os.path.isfile(report):
            with open(report) as stream:
                run = json.load(stream)
            if run.get("verdict") == "PARTIAL" or run.get("not_run"):
                print(f"note {report} is not a whole run and is not compared")
            elif run.get("name") != name or run.get("verdict") != verdict:
                failures.append(f"{name} claims SIGNOFF {verdict}, but {report} gives SIGNOFF {run.get('verdict')} "
                                f"for {run.get('name')}")
            else:
                print(f"pass {name}: SIGNOFF {verdict} as in {report}")
        print(f"{name}: SIGNOFF {verdict}, {len(own_rows)} pending rows, "
              f"{'recorded' if name in recorded else 'not recorded'}")

    # The words outside the table
    outside = ROW.sub("", text)
    for line in outside.splitlines():
        if re.search(r"signed[ -]off", line, re.I):
            failures.append(f"'signed off' outside the release table: {line.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL manifest check of {arguments.manifest}: {len(failures)} of its claims not held")
        sys.exit(1)
    print(f"pass manifest {arguments.manifest}: release {release.group(1)}, "
          + ", ".join(f"{row['name']} SIGNOFF {row['verdict']}" for row in rows) + " as the record holds")


if __name__ == "__main__":
    main()
