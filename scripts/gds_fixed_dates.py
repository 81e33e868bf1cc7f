#!/usr/bin/env python3
"""Copy a GDS file with the dates of its library and structure headers written as zeros."""
import argparse
import struct
import sys

DATED = (0x01, 0x05)
DATE_BYTES = 24


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    data = bytearray(open(args.source, "rb").read())
    position = 0
    headers = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{args.source}: record header cut off at byte {position}")
        length, = struct.unpack(">H", data[position:position + 2])
        if length < 4 or position + length > len(data):
            sys.exit(f"{args.source}: bad record length {length} at byte {position}")
        if data[position + 2] in DATED:
            if length != 4 + DATE_BYTES:
                sys.exit(f"{args.source}: header of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            headers += 1
        if data[position + 2] == 0x04:
            break
        position += length

    # The stream must end with ENDLIB and hold at least the library header
    if position >= len(data) or headers == 0:
        sys.exit(f"{args.source}: no ENDLIB or no dated header")
    open(args.target, "wb").write(data)
    print(f"{args.target}: {headers} headers dated zero")


if __name__ == "__main__":
    main()
