import argparse
import collections
import struct
import sys

# GDSII RECORD TYPES
BGNLIB = 0x01
UNITS = 0x03
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
XY = 0x10
ENDEL = 0x11
SNAME = 0x12
LAYER = 0x0D
DATATYPE = 0x0E
TEXTTYPE = 0x16
BOXTYPE = 0x2E
ELEMENTS = {0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x15: "NODE", 0x2D: "BOX"}
KINDS = {LAYER: "layer", DATATYPE: "datatype", TEXTTYPE: "datatype", BOXTYPE: "datatype"}

# BGNLIB and BGNSTR hold nothing but two dates each (modification and access), so their whole
# payload is set aside.
DATE_RECORDS = (BGNLIB, BGNSTR)


def records(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"FAIL gds compare: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"FAIL gds compare: {path} has a record of {length} bytes at byte {offset}")
        yield kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            break
    yield None, data[offset:]


def gds_real(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


class Library:
    def __init__(self, path):
        with open(path, "rb") as stream:
            data = stream.read()
        self.path = path
        self.header = []
        self.structures = collections.OrderedDict()
        self.dates = {}
        self.trailer = b""
        self.micron = None
        name = None
        element = None
        opening = None
        for kind, record in records(data, path):
            if kind is None:
                self.trailer = record
                continue
            if kind == UNITS:
                self.micron = gds_real(record[12:20]) * 1e6
            if kind in DATE_RECORDS:
                dates = record[4:]
                record = record[:4]
            if kind == BGNLIB:
                self.dates[None] = dates
                self.header.append(record)
            elif kind == BGNSTR:
                opening = record
                name = ""
            elif name is None:
                self.header.append(record)
            elif kind == STRNAME:
                name = record[4:].rstrip(b"\0").decode("ascii", "replace")
                if name in self.structures:
                    raise SystemExit(f"FAIL gds compare: {path} defines structure {name} twice")
                self.dates[name] = dates
                self.structures[name] = [[opening, record], []]
            elif kind == ENDSTR:
                name = None
            elif element is not None:
                element.append(record)
                if kind == ENDEL:
                    self.structures[name][1].append(b"".join(element))
                    element = None
            elif kind in ELEMENTS:
                element = [record]
            else:
                self.structures[name][0].append(record)

    def describe(self, element):
        offset = 0
        parts = []
        while offset < len(element):
            length, kind = struct.unpack_from(">HB", element, offset)
            payload = element[offset + 4:offset + length]
            if offset == 0:
                parts.append(ELEMENTS[kind])
            elif kind in KINDS:
                parts.append(f"{KINDS[kind]} {struct.unpack('>h', payload[:2])[0]}")
            elif kind == SNAME:
                parts.append(payload.rstrip(b"\0").decode("ascii", "replace"))
            elif kind == XY and len(payload) >= 8:
                x, y = struct.unpack(">ii", payload[:8])
                scale = self.micron or 1.0
                parts.append(f"at ({x * scale:.3f}, {y * scale:.3f}) um")
            offset += length
        return " ".join(parts)


def compare(first, second, limit):
    differences = []
    if first.header != second.header:
        differences.append("library headers differ (version, name, units or properties)")
    if first.trailer != second.trailer:
        differences.append(f"bytes after ENDLIB differ ({len(first.trailer)} against {len(second.trailer)})")

    only_first = [name for name in first.structures if name not in second.structures]
    only_second = [name for name in second.structures if name not in first.structures]
    for path, names in ((first.path, only_first), (second.path, only_second)):
        if names:
            differences.append(f"{len(names)} structures only in {path}: {' '.join(names[:limit])}")
    common_first = [name for name in first.structures if name in second.structures]
    common_second = [name for name in second.structures if name in first.structures]
    if common_first != common_second:
        differences.append("the structures stand in another order")

    reordered = []
    for name in common_first:
        records_first, elements_first = first.structures[name]
        records_second, elements_second = second.structures[name]
        if records_first != records_second:
            differences.append(f"structure {name}: header records differ")
        if elements_first == elements_second:
            continue
        count_first = collections.Counter(elements_first)
        count_second = collections.Counter(elements_second)
        missing = list((count_first - count_second).elements())
        added = list((count_second - count_first).elements())
        if not missing and not added:
            reordered.append(name)
            continue
        differences.append(f"structure {name}: {len(missing)} of its elements only in {first.path}, "
                           f"{len(added)} only in {second.path}")
        for label, library, elements in (("only in first", first, missing), ("only in second", second, added)):
            for element in elements[:limit]:
                differences.append(f"structure {name}: {label}: {library.describe(element)}")
    if reordered:
        differences.append(f"{len(reordered)} structures hold the same elements in another order: "
                           f"{' '.join(reordered[:limit])}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--limit", type=int, default=5, help="elements and names listed for each difference")
    arguments = parser.parse_args()

    first = Library(arguments.first)
    second = Library(arguments.second)
    elements = sum(len(entry[1]) for entry in first.structures.values())
    changed_dates = sum(1 for name, dates in first.dates.items() if second.dates.get(name, dates) != dates)
    print(f"{arguments.first}: {len(first.structures)} structures, {elements} elements")
    print(f"{arguments.second}: {len(second.structures)} structures, "
          f"{sum(len(entry[1]) for entry in second.structures.values())} elements")
    print(f"note {changed_dates} of {len(first.dates)} library and structure headers differ in their dates, set aside")

    differences = compare(first, second, arguments.limit)
    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        print(f"FAIL gds compare: {arguments.first} and {arguments.second} differ beyond their header dates")
        sys.exit(1)
    print(f"pass gds compare: {arguments.first} and {arguments.second} are the same apart from header dates")


if __name__ == "__main__":
    main()
