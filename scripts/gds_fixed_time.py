#!/usr/bin/env python3
"""Sets the time fields of a GDSII stream to zero, in place.

The GDS merge writes the time of the run into the library header (BGNLIB) and
into each structure header (BGNSTR), so two merges of the same layout differ
in those bytes alone. With the fields at zero, a stream's bytes follow its
content, and a hash of the stream names the layout. Every record is walked;
a stream that ends inside a record, or that has no ENDLIB, fails.
"""
import argparse
import mmap
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
TIME_BYTES = 24  # two dates of six 16-bit fields


def clear_times(path):
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        try:
            size = len(data)
            offset = 0
            headers = 0
            ended = False
            while offset + 4 <= size:
                length, record = struct.unpack_from(">HH", data, offset)
                if length < 4 or offset + length > size:
                    raise SystemExit(f"gds_fixed_time: {path}: bad record 0x{record:04x} of {length} bytes at {offset}")
                if offset == 0 and record != HEADER:
                    raise SystemExit(f"gds_fixed_time: {path}: no GDSII header")
                if record in (BGNLIB, BGNSTR):
                    if length != 4 + TIME_BYTES:
                        raise SystemExit(f"gds_fixed_time: {path}: time record of {length} bytes at {offset}")
                    data[offset + 4:offset + 4 + TIME_BYTES] = bytes(TIME_BYTES)
                    headers += 1
                offset += length
                if record == ENDLIB:
                    ended = True
                    break
            if not ended:
                raise SystemExit(f"gds_fixed_time: {path}: no ENDLIB record")
            # Anything after ENDLIB is padding, which must be zero.
            if any(data[offset:size]):
                raise SystemExit(f"gds_fixed_time: {path}: data after ENDLIB at {offset}")
            data.flush()
        finally:
            data.close()
    return headers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("streams", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.streams:
        headers = clear_times(path)
        print(f"gds_fixed_time: {path}: {headers} time records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
