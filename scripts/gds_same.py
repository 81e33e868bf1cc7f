#!/usr/bin/env python3
"""Compare two GDS files record by record, with the dates of the library and structure headers blanked."""
import argparse
import struct
import sys

DATED = (0x01, 0x05)


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length, = struct.unpack(">H", data[position:position + 2])
        if length < 4:
            break
        record = bytearray(data[position:position + length])
        if record[2] in DATED:
            record[4:] = bytes(len(record) - 4)
        yield bytes(record)
        position += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    for index, (one, other) in enumerate(zip(records(args.first), records(args.second))):
        if one != other:
            print(f"differ at record {index}")
            sys.exit(1)
    if sum(1 for _ in records(args.first)) != sum(1 for _ in records(args.second)):
        print("differ in length")
        sys.exit(1)
    print("same but for the dates")


if __name__ == "__main__":
    main()
