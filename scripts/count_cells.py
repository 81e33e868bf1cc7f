#!/usr/bin/env python3
"""Cells as placed in a routed DEF, with fill cells, tap cells and macros counted apart."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
TAP = re.compile(r"sg13g2_tap\w*$")
TOP_MACROS = ("RM_IHPSG13_", "lullaby_pe", "adc_4ch12")
SPARE = re.compile(r"spare_\d+_")

# Cells that a layout adds for drive, timing, the clock tree, ties and antennas, by kind. The clock tree's
# cells are named by the tree builder, and gates that timing repair rebuilds are named remap*.
STATE = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
ADDED = [
    ("spare cells", lambda name, master: SPARE.match(name)),
    ("clock tree buffers", lambda name, master: name.startswith("clkbuf")),
    ("buffers and inverters", lambda name, master: re.match(r"sg13g2_(buf|inv)_", master)),
    ("hold and delay cells", lambda name, master: master.startswith("sg13g2_dlygate")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("gates rebuilt by timing repair", lambda name, master: name.startswith("remap")),
]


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
    for name, master in components(path):
        if SPARE.match(name):
            kinds["spare"] += 1
        if FILL.match(master):
            kinds["fill"] += 1
        elif TAP.match(master):
            kinds["tap"] += 1
        elif any(master.startswith(prefix) for prefix in macro_prefixes):
            kinds["macro"] += 1
        else:
            kinds["cell"] += 1
    return kinds


def function(master):
    """A cell's function: its master without the drive strength, a scan flop as the flop it replaced."""
    return re.sub(r"^sg13g2_s(df|lgcp)", r"sg13g2_\1", re.sub(r"_\d+$", "", master))


def netlist_instances(path):
    """{instance: cell} of the synthesized netlist's top module."""
    found = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            found[name.lstrip("\\")] = cell
    if not found:
        sys.exit(f"count_cells: {path} has no instances")
    return found


def against_netlist(path, netlist):
    """A top layout's cells against the netlist it was laid out from: what it kept, removed and added."""
    placed = {name.replace("\\", ""): master for name, master in components(path)
              if not FILL.match(master) and not TAP.match(master)}
    kinds = Counter()
    faults = []
    for name, master in placed.items():
        if name in netlist:
            kinds["kept from the netlist"] += 1
            if function(master) != function(netlist[name]):
                faults.append(f"{name} is a {master} in the layout and a {netlist[name]} in the netlist")
            continue
        kind = next((kind for kind, matches in ADDED if matches(name, master)), None)
        if kind is None:
            faults.append(f"{name} ({master}) is no cell of the netlist and no cell that the layout adds")
            continue
        kinds[f"added: {kind}"] += 1
    for name, cell in netlist.items():
        if name in placed:
            continue
        if STATE.match(cell) or cell.startswith(TOP_MACROS):
            faults.append(f"{name} ({cell}) of the netlist is not placed")
        elif re.match(r"sg13g2_(buf|inv|tie)", cell):
            kinds["removed: buffers, inverters and ties"] += 1
        else:
            kinds["removed: gates rebuilt by timing repair"] += 1
    if kinds["removed: gates rebuilt by timing repair"] and not kinds["added: gates rebuilt by timing repair"]:
        faults.append(f"{kinds['removed: gates rebuilt by timing repair']} gates of the netlist are not placed, "
                      "and timing repair rebuilt none")
    kinds["registers, clock gates and macros"] = sum(
        1 for name, cell in netlist.items() if (STATE.match(cell) or cell.startswith(TOP_MACROS)) and name in placed)
    return kinds, faults


def compare_tops(tops, netlist_path):
    """Each top layout's cells beside the others', against the netlist that all of them were laid out from."""
    netlist = netlist_instances(netlist_path)
    results = [(label, *against_netlist(path, netlist)) for label, path in tops]
    rows = ["registers, clock gates and macros", "kept from the netlist"]
    rows += [f"added: {kind}" for kind, _ in ADDED]
    rows += ["removed: buffers, inverters and ties", "removed: gates rebuilt by timing repair"]
    width = max(len(row) for row in rows)
    print()
    print(f"Top cells against the netlist {netlist_path} ({len(netlist)} instances)")
    print(f"{'':{width}} " + " ".join(f"{label:>16}" for label, _, _ in results))
    for row in rows:
        print(f"{row:{width}} " + " ".join(f"{kinds[row]:16d}" for _, kinds, _ in results))
    failed = 0
    for label, kinds, faults in results:
        if faults:
            failed += 1
            print(f"FAIL {label}: logic added or removed, such as {faults[0]} ({len(faults)} in all)")
        else:
            print(f"{label}: no logic added or removed; every other difference from the netlist is a spare, "
                  "buffer, inverter, delay, tie, antenna or clock tree cell, or a gate rebuilt by timing repair")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pe", required=True, help="routed DEF of lullaby_pe")
    parser.add_argument("--top", required=True, help="routed DEF of lullaby_top")
    parser.add_argument("--pe-copies", type=int, default=4)
    parser.add_argument("--beside", action="append", default=[], metavar="LEVEL=DEF",
                        help="routed DEF of another top-level layout of lullaby_top, counted beside it")
    parser.add_argument("--netlist", help="synthesized netlist of the top, which every top layout is held to")
    parser.add_argument("--pe-label", default="lullaby_pe", help="level of the --pe layout")
    parser.add_argument("--top-label", default="lullaby_top", help="level of the --top layout")
    args = parser.parse_args()
    beside = [tuple(entry.split("=", 1)) for entry in args.beside]
    if any(len(entry) != 2 for entry in beside):
        parser.error("--beside takes LEVEL=DEF")

    pe = count(args.pe, ("RM_IHPSG13_",))
    top = count(args.top, TOP_MACROS)
    tops = [(args.top_label, top)] + [(label, count(path, TOP_MACROS)) for label, path in beside]
    width = max(12, *(len(label) for label, _ in tops))
    total = args.pe_copies * pe["cell"] + top["cell"]
    print(f"{'level':{width}} {'cells':>7} {'spares':>6} {'macros':>6} {'fill':>7} {'taps':>5}")
    for name, kinds in [(args.pe_label, pe)] + tops:
        print(f"{name:{width}} {kinds['cell']:7d} {kinds['spare']:6d} {kinds['macro']:6d} {kinds['fill']:7d} "
              f"{kinds['tap']:5d}")
    print(f"design as placed: {args.pe_copies} x {pe['cell']} + {top['cell']} = {total} cells")
    for label, kinds in tops[1:]:
        print(f"{label} as placed: {args.pe_copies} x {pe['cell']} + {kinds['cell']} = "
              f"{args.pe_copies * pe['cell'] + kinds['cell']} cells")
    for label, kinds in tops:
        if kinds["spare"]:
            print(f"{label}: {kinds['cell']} cells with spares, {kinds['cell'] - kinds['spare']} without")
    if args.netlist:
        return 1 if compare_tops([(args.top_label, args.top)] + beside, args.netlist) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
