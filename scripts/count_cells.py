#!/usr/bin/env python3
"""Cells as placed in a routed DEF, with fill cells, tap cells and macros counted apart."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
TAP = re.compile(r"sg13g2_tap\w*$")


def components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"count_cells: {path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(found) != int(match.group(1)):
        sys.exit(f"count_cells: {path} declares {match.group(1)} components and lists {len(found)}")
    return found


def count(path, macro_prefixes):
    kinds = Counter()
    for _, master in components(path):
        if FILL.match(master):
            kinds["fill"] += 1
        elif TAP.match(master):
            kinds["tap"] += 1
        elif any(master.startswith(prefix) for prefix in macro_prefixes):
            kinds["macro"] += 1
        else:
            kinds["cell"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pe", required=True, help="routed DEF of lullaby_pe")
    parser.add_argument("--top", required=True, help="routed DEF of lullaby_top")
    parser.add_argument("--pe-copies", type=int, default=4)
    args = parser.parse_args()

    pe = count(args.pe, ("RM_IHPSG13_",))
    top = count(args.top, ("RM_IHPSG13_", "lullaby_pe", "adc_4ch12"))
    total = args.pe_copies * pe["cell"] + top["cell"]
    print(f"{'level':12} {'cells':>7} {'macros':>6} {'fill':>7} {'taps':>5}")
    for name, kinds in (("lullaby_pe", pe), ("lullaby_top", top)):
        print(f"{name:12} {kinds['cell']:7d} {kinds['macro']:6d} {kinds['fill']:7d} {kinds['tap']:5d}")
    print(f"design as placed: {args.pe_copies} x {pe['cell']} + {top['cell']} = {total} cells")


if __name__ == "__main__":
    main()
