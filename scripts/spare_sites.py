#!/usr/bin/env python3
"""Centres of the spare clusters: the fewest sites that bring every register within reach."""

import argparse
import json
import sys


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 \
        and box[3] <= outer[3] + 1e-6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def candidates(plan):
    """Cluster boxes that lie on rows and outside every forbidden region, on a grid of plan["step"]."""
    width, rows_needed = plan["cluster_width"], plan["cluster_rows"]
    step = plan["step"]
    rows = sorted(plan["rows"], key=lambda row: (row[1], row[0]))
    heights = sorted({row[1] for row in rows})
    by_height = {}
    for row in rows:
        by_height.setdefault(row[1], []).append(row)
    found = []
    for index in range(len(heights) - rows_needed + 1):
        stack = heights[index:index + rows_needed]
        spans = []
        for height in stack:
            spans.append(by_height[height])
        bottom = stack[0]
        top = max(row[3] for row in by_height[stack[-1]])
        if any(abs(b - a - (top - bottom) / rows_needed) > 0.01 for a, b in zip(stack, stack[1:])):
            continue
        left = min(row[0] for row in spans[0])
        right = max(row[2] for row in spans[0])
        x = left
        while x + width <= right + 1e-6:
            box = (x, bottom, x + width, top)
            on_rows = all(any(inside((box[0], row[1], box[2], row[3]), row) for row in span) for span in spans)
            if on_rows and not any(overlaps(box, region) for region in plan["forbidden"]):
                found.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0, box))
            x += step
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="JSON with registers, rows, forbidden regions, cluster size, reach and step")
    parser.add_argument("--out", required=True, help="one line per cluster: x y of its lower left corner in um")
    args = parser.parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)

    reach = plan["reach"]
    existing = plan.get("existing", [])
    registers = [register for register in plan["registers"]
                 if all(abs(register[0] - x) + abs(register[1] - y) > plan.get("kept_reach", reach) for x, y in existing)]
    if not registers:
        open(args.out, "w").close()
        print("spare_sites: every register lies within reach of the %d clusters placed" % len(existing))
        return
    sites = candidates(plan)
    if not sites:
        sys.exit("spare_sites: no legal cluster site")

    # Registers in buckets of the reach, so that each site looks only at its neighbours
    buckets = {}
    for index, (x, y) in enumerate(registers):
        buckets.setdefault((int(x // reach), int(y // reach)), []).append(index)
    covers = []
    for x, y, _ in sites:
        column, line = int(x // reach), int(y // reach)
        near = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, line + dy), []):
                    rx, ry = registers[index]
                    if abs(rx - x) + abs(ry - y) <= reach:
                        near.add(index)
        covers.append(near)

    # Greedy cover: the site that reaches most registers not yet reached, nearest the centre of those on a tie
    left = set(range(len(registers)))
    chosen = []
    while left:
        best = None
        for index, near in enumerate(covers):
            gain = len(near & left)
            if gain == 0:
                continue
            if best is None or gain > best[0]:
                best = (gain, index)
        if best is None:
            far = sorted(left)[:5]
            sys.exit("spare_sites: %d registers lie beyond %.0f um of every legal site, such as %s"
                     % (len(left), reach, ", ".join("(%.1f, %.1f)" % tuple(registers[i]) for i in far)))
        chosen.append(best[1])
        left -= covers[best[1]]

    # A site whose registers all lie within reach of the others is dropped, last chosen first
    for index in list(reversed(chosen)):
        others = set()
        for other in chosen:
            if other != index:
                others |= covers[other]
        if covers[index] <= others:
            chosen.remove(index)

    chosen.sort(key=lambda index: (round(sites[index][1], 2), sites[index][0]))
    with open(args.out, "w") as handle:
        for index in chosen:
            box = sites[index][2]
            handle.write("%.3f %.3f %d\n" % (box[0], box[1], len(covers[index])))
    print("spare_sites: %d new clusters reach %d registers within %.0f um, from %d legal sites, beside %d placed"
          % (len(chosen), len(registers), reach, len(sites), len(existing)))


if __name__ == "__main__":
    main()
