"""sha256 of a GDS file with the dates of its library and structures set to zero.

A GDS stream carries the time it was written in each BGNLIB and BGNSTR
record, so two streams of the same layout differ in those bytes alone. This
digest leaves them out, to show that a rebuilt layout is the same as an
earlier one.
"""

import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: two sets of six 2-byte date fields


def digest(path):
    result = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds digest: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds digest: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        result.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    return result.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
