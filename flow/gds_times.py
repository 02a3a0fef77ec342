#!/usr/bin/env python3
"""Copy a GDS stream with its library and structure dates cleared.

The stream writer stamps BGNLIB and every BGNSTR with the time of writing,
so two builds of the same layout differ only there. Clearing the dates
makes a rebuild from the same sources identical byte for byte.
"""
import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24  # two dates of six 2-byte fields each


def clear_dates(data):
    out = bytearray(data)
    position = 0
    cleared = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of length {length} at byte {position}")
            out[position + 4:position + length] = bytes(DATES)
            cleared += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    if not cleared:
        raise ValueError("no BGNLIB record")
    return bytes(out), cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as file:
        data = file.read()
    try:
        data, cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")
    with open(args.target, "wb") as file:
        file.write(data)
    print(f"{args.target}: {cleared} dates cleared")


if __name__ == "__main__":
    main()
