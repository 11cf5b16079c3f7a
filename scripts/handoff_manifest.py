import argparse
import datetime
import hashlib
import os
import re
import sys

# File name patterns, contents and source. {corner} and {mode} stand for the name's own part.
CONTENTS = [
    (r"conv_engine\.gds", "layout of the block with the four partitions and the five SRAMs in place",
     "{build_conv_engine}/final.gds"),
    (r"conv_partition\.gds", "layout of the partition with its three SRAMs", "{build_conv_partition}/final.gds"),
    (r"conv_engine\.lef", "abstract: signal pins, supply straps on TopMetal1 as VDD and VSS pins, obstructions "
                          "by layer with the reserved Metal5 tracks open",
     "{build_conv_engine}/abstract/conv_engine.lef, held to conv_engine.gds"),
    (r"conv_engine_(?P<corner>\w+)\.lib", "timing view at the {corner} corner, flat through the partitions, with the "
                                          "core_clk insertion delay as clock tree paths",
     "conv_engine_func.sdc, both netlists and both {corner} parasitics files"),
    (r"conv_partition_(?P<corner>\w+)\.lib", "timing view of the partition at the {corner} corner, the one that the "
                                             "top's sign-off reads", "{build_conv_partition}/abstract/conv_partition_{corner}.lib"),
    (r"(?P<level>conv_engine|conv_partition)\.v", "routed netlist of {level}", "{build}/final.v"),
    (r"(?P<level>conv_engine|conv_partition)_power\.v", "routed netlist of {level} with supply connections", "{build}/final_power.v"),
    (r"(?P<level>conv_engine|conv_partition)_(?P<corner>slow|typ|fast)\.spef", "parasitics of {level} at the {corner} corner",
     "{build}/final.spef, capacitance scaled"),
    (r"conv_engine_(?P<mode>func|shift)\.sdc", "constraints of the {mode} mode, every value resolved",
     "constraints/conv_engine/{mode}.sdc, conv_engine.v and the top's parasitics"),
    (r"(?P<level>conv_engine|conv_partition)_pins\.rst", "pin table of {level}: name, direction, edge, layer and position",
     "{build}/final.def, edges from build/flow/{level}/1_floorplan.odb"),
    (r"reports/(?P<level>conv_engine|conv_partition)_gds\.rpt", "cells of the {level} GDS and the check that each holds its layout", "{level}.gds"),
    (r"reports/conv_engine_lef\.rpt", "pins, supply straps, obstructions, and the layout in the reserved slots",
     "conv_engine.lef and conv_engine.gds"),
    (r"reports/conv_engine_lef_route\.rpt", "the router's check of a chip wire along a reserved track across the abstract",
     "conv_engine.lef"),
    (r"reports/conv_engine_insertion_(?P<corner>\w+)\.rpt", "core_clk insertion at the {corner} corner and its check "
                                                           "against the timing view", "the session of conv_engine_{corner}.lib"),
    (r"reports/conv_engine_(?P<mode>func|shift)_sdc\.log", "the {mode} constraints read alone in a clean timer session",
     "conv_engine_{mode}.sdc, conv_engine.v, kit and partition Liberty at the slow corner"),
    (r"reports/(?P<level>conv_engine|conv_partition)_(?P<measure>trunks|reserved)\.rpt", "measurement of {level}: {measure}",
     "{build}/final.def"),
    (r"reports/(?P<level>conv_engine|conv_partition)_(?P<measure>reserved_gds|top_metal)\.rpt", "measurement of {level}: {measure}",
     "{level}.gds"),
]

MEASUREMENTS = {
    "trunks": "trunk wire on Metal1 to Metal3 beyond pin access",
    "reserved": "block shapes on the reserved Metal5 tracks in the final DEF",
    "reserved_gds": "shapes on the reserved Metal5 tracks in the assembled GDS",
    "top_metal": "shapes on TopVia2 and TopMetal2",
}


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def describe(name, builds):
    for pattern, contents, source in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            parts = match.groupdict()
            if "measure" in parts:
                parts["measure"] = MEASUREMENTS[parts["measure"]]
            if "level" in parts:
                parts["build"] = builds[parts["level"]]
            for level, folder in builds.items():
                parts["build_" + level] = folder
            return contents.format(**parts), source.format(**parts)
    return None


def release_table(release, builds, configurations, verdicts):
    lines = [f"The views are those of release {release}. Each level is named with the sign-off configuration "
             "of its layout and the verdict of that configuration's last whole run.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - level", "     - layout", "     - sign-off configuration", "     - verdict"]
    for level in sorted(builds):
        configuration = configurations[level]
        verdict = verdicts[configuration]
        status = "signed off" if verdict == "PASS" else "not signed off"
        lines += [f"   * - ``{level}``", f"     - ``{builds[level]}``", f"     - ``{configuration}``",
                  f"     - SIGNOFF {verdict}, {status}"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--databases", nargs="*", default=[])
    parser.add_argument("--builds", nargs="+", required=True, help="LEVEL=FOLDER of each level's layout")
    parser.add_argument("--configurations", nargs="+", required=True, help="LEVEL=NAME of each level's sign-off configuration")
    parser.add_argument("--verdicts", nargs="+", required=True, help="NAME=VERDICT of the last whole sign-off run")
    parser.add_argument("--output", help="manifest to write, MANIFEST.rst in the folder by default")
    arguments = parser.parse_args()
    builds = dict(entry.split("=", 1) for entry in arguments.builds)
    configurations = dict(entry.split("=", 1) for entry in arguments.configurations)
    verdicts = dict(entry.split("=", 1) for entry in arguments.verdicts)

    # Release and verdicts
    missing = [level for level in builds if configurations.get(level) not in verdicts]
    if missing:
        print(f"FAIL no sign-off configuration or verdict given for {' '.join(sorted(missing))}")
        sys.exit(1)
    unknown_verdicts = sorted(name for name, verdict in verdicts.items() if verdict not in ("PASS", "OPEN", "FAIL"))
    if unknown_verdicts:
        print(f"FAIL verdicts other than PASS, OPEN or FAIL: {' '.join(unknown_verdicts)}")
        sys.exit(1)

    output = os.path.abspath(arguments.output or os.path.join(arguments.folder, "MANIFEST.rst"))
    files = []
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), arguments.folder)
            if relative != "MANIFEST.rst" and os.path.abspath(os.path.join(root, name)) != output:
                files.append(relative)
    rows = []
    unknown = []
    for relative in sorted(files):
        described = describe(relative, builds)
        if described is None:
            unknown.append(relative)
            continue
        rows.append((relative, *described, checksum(os.path.join(arguments.folder, relative))))
    if unknown:
        print(f"FAIL files without a description: {' '.join(unknown)}")
        sys.exit(1)

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["=================", "Hand-off manifest", "=================", ""]
    lines += release_table(arguments.release, builds, configurations, verdicts)
    origin = "from these layout databases:" if arguments.databases else "from no layout database."
    lines += [f"Written by ``make handoff`` at commit {arguments.commit}, on {now}, {origin}", ""]
    for database in arguments.databases:
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines.append(f"* ``{database}``, written {stamp}, MD5 {checksum(database)}")
    if arguments.databases:
        lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - contents", "     - made from", "     - MD5"]
    for relative, contents, source, digest in rows:
        lines += [f"   * - ``{relative}``", f"     - {contents}", f"     - {source}", f"     - {digest}"]
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest of {len(rows)} files of release {arguments.release} in {output}")


if __name__ == "__main__":
    main()
