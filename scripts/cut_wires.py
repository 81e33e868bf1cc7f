#!/usr/bin/env python3
"""Count the nets that cross a vertical cut line within a band, from a global route guide or a routed DEF."""
import argparse
import collections
import re
import sys

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}


def guide_crossings(path, cut, low, high):
    """Nets whose horizontal guide boxes span the cut inside the band, by layer"""
    crossings = collections.defaultdict(set)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                layer = words[4]
                if layer in HORIZONTAL and x1 < cut < x2 and low <= (y1 + y2) / 2 <= high:
                    crossings[net].add(layer)
    return crossings


def def_crossings(path, cut, low, high):
    """Nets whose routed horizontal segments span the cut inside the band, by layer"""
    text = open(path).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    crossings = collections.defaultdict(set)
    for block in nets.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        for segment in re.finditer(r"(?:ROUTED|FIXED|NEW)\s+(\S+)(?:\s+\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", block):
            layer = segment.group(1)
            if layer not in HORIZONTAL:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2))
            x_previous = y_previous = None
            for x_text, y_text in points:
                x = x_previous if x_text == "*" else int(x_text)
                y = y_previous if y_text == "*" else int(y_text)
                if x_previous is not None and min(x, x_previous) < cut < max(x, x_previous) and low <= y <= high:
                    crossings[name.group(1)].add(layer)
                x_previous, y_previous = x, y
    return crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", help="route guide of the global router")
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--cut", type=float, required=True, help="x of the cut line, um")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"), help="y band, um")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    args = parser.parse_args()
    if bool(args.guide) == bool(args.def_file):
        sys.exit("give either --guide or --def")
    cut = round(args.cut * args.units)
    low, high = (round(value * args.units) for value in args.band)
    if args.guide:
        crossings = guide_crossings(args.guide, cut, low, high)
    else:
        crossings = def_crossings(args.def_file, cut, low, high)
    by_layer = collections.Counter(layer for layers in crossings.values() for layer in layers)
    print(f"cut x = {args.cut:.2f} um, band y = {args.band[0]:.2f} to {args.band[1]:.2f} um: "
          f"{len(crossings)} nets cross")
    for layer in sorted(by_layer):
        print(f"  {layer}: {by_layer[layer]} nets")


if __name__ == "__main__":
    main()
