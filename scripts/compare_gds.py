#!/usr/bin/env python3
"""Compare two GDS files byte for byte, allowing differences only inside the
date fields of BGNLIB and BGNSTR records, which the writer fills with the time
of the run. Used to show that two runs gave the same layout.

    python3 scripts/compare_gds.py A.gds B.gds

Prints the count of differing bytes and exits 1 when the files differ in
length, in record structure, or anywhere outside those date fields.
"""
import struct
import sys

DATE_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(data):
    """(start, end, type) of each record of a GDS stream."""
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"bad record length {length} at byte {position}")
        yield position, position + length, kind
        position += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break


def main(first, second):
    a = open(first, "rb").read()
    b = open(second, "rb").read()
    if len(a) != len(b):
        print(f"FAIL compare_gds: lengths differ, {len(a)} and {len(b)} bytes")
        return 1
    structure_a = list(records(a))
    if not structure_a:
        print(f"FAIL compare_gds: no record in {first}")
        return 1
    differing = 0
    outside = 0
    for start, end, kind in structure_a:
        if a[start:end] == b[start:end]:
            continue
        if a[start:start + 4] != b[start:start + 4]:
            print(f"FAIL compare_gds: record structure differs at byte {start}")
            return 1
        count = sum(x != y for x, y in zip(a[start:end], b[start:end]))
        differing += count
        if kind not in DATE_RECORDS:
            outside += count
    if len(structure_a) and structure_a[-1][1] < len(a) and a[structure_a[-1][1]:] != b[structure_a[-1][1]:]:
        outside += sum(x != y for x, y in zip(a[structure_a[-1][1]:], b[structure_a[-1][1]:]))
    dates = sum(1 for _, _, kind in structure_a if kind in DATE_RECORDS)
    verdict = "PASS" if outside == 0 else "FAIL"
    print(f"{verdict} compare_gds: {len(structure_a)} records, {differing} differing bytes, "
          f"{outside} of them outside the date fields of {dates} BGNLIB and BGNSTR records")
    return 0 if outside == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_gds.py A.gds B.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
