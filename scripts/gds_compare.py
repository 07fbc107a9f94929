#!/usr/bin/env python3
# ============================================================================
# gds_compare.py
# GDS files compared with their date stamps masked
# ============================================================================

import sys

# BGNLIB and BGNSTR carry the write date, which differs between otherwise
# identical stream-outs
DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"FAIL {path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"FAIL {path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, (b"\0" * len(body) if kind in DATED else body)
        offset += length


first, second = sys.argv[1], sys.argv[2]
count = 0
masked = 0
try:
    for index, (one, two) in enumerate(zip(records(first), records(second), strict=True)):
        if one != two:
            sys.exit(f"FAIL record {index} differs: type 0x{one[0]:04x} against 0x{two[0]:04x}")
        count += 1
        masked += one[0] in DATED
except ValueError:
    sys.exit(f"FAIL {first} and {second} differ in record count after {count} records")
print(f"PASS {count} records equal, {masked} date stamps masked")
