#!/usr/bin/env python3
"""Spare cluster sites on a staggered grid over the area where a cluster may stand, and the areas beyond reach."""

import argparse
import json
import sys

import numpy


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
        spans = [by_height[height] for height in stack]
        bottom = stack[0]
        top = max(row[3] for row in by_height[stack[-1]])
        if any(abs(b - a - (top - bottom) / rows_needed) > 0.01 for a, b in zip(stack, stack[1:])):
            continue
        for row in spans[0]:
            x = row[0]
            while x + width <= row[2] + 1e-6:
                box = (x, bottom, x + width, top)
                on_rows = all(any(inside((box[0], r[1], box[2], r[3]), r) for r in span) for span in spans)
                if on_rows and not any(overlaps(box, region) for region in plan["forbidden"]):
                    found.append(box)
                x += step
    return found


def sample(rows, step, regions):
    """Points along the middle of every row, step apart, that lie in none of the regions."""
    points = []
    for row in rows:
        y = (row[1] + row[3]) / 2
        xs = numpy.arange(row[0] + step / 2, row[2], step)
        keep = numpy.ones(len(xs), dtype=bool)
        for region in regions:
            if region[1] <= y <= region[3]:
                keep &= ~((xs >= region[0]) & (xs <= region[2]))
        points.extend((x, y) for x in xs[keep])
    return numpy.array(points).reshape(-1, 2)


def covered(points, boxes):
    """Which of the points lie in at least one of the boxes."""
    spans = {}
    for box in boxes:
        spans.setdefault((box[1], box[3]), []).append((box[0], box[2]))
    keep = numpy.zeros(len(points), dtype=bool)
    for (bottom, top), pieces in spans.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for x0, x1 in pieces[1:]:
            if x0 <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        band = (points[:, 1] >= bottom) & (points[:, 1] <= top)
        for x0, x1 in merged:
            keep |= band & (points[:, 0] >= x0) & (points[:, 0] <= x1)
    return keep


def nearest(points, centres):
    """Manhattan distance from each point to its nearest centre."""
    best = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    return best


def staggered(bounds, pitch, grid_reach):
    """Ideal grid points over the bounds, rows spread evenly over the height and every other row shifted by half
    the pitch. Within rows, a point between two grid points lies pitch / 2 from the nearer one; between rows, at
    most pitch / 4 + spacing / 2 from one of four. Both must stay within grid_reach, and so must the edges."""
    left, bottom, right, top = bounds
    edge = grid_reach - pitch / 2
    widest = 2 * grid_reach - pitch / 2
    if edge < 0 or widest <= 0:
        sys.exit("spare_sites: a grid of pitch %.0f um cannot bring points within %.0f um" % (pitch, grid_reach))
    height = max(top - bottom - 2 * edge, 0.0)
    lines = int(numpy.ceil(height / widest - 1e-9)) + 1
    spacing = height / (lines - 1) if lines > 1 else 0.0
    start = grid_reach - spacing / 2 if lines > 1 else edge
    points = []
    for line in range(lines):
        y = bottom + edge + line * spacing if lines > 1 else (bottom + top) / 2
        x = left + start + (pitch / 2 if line % 2 else 0.0) - pitch
        while x < right + pitch:
            points.append((x, y))
            x += pitch
    return points, lines, spacing


def rectangles(points, far, row_height, column):
    """Boxes over the sampled points that lie too far, one per run of columns, merged over equal rows."""
    runs = {}
    for (x, y), beyond in zip(points, far):
        if beyond:
            runs.setdefault(round(y, 3), set()).add(int(x // column))
    boxes = []
    open_boxes = {}
    for y in sorted(runs):
        spans = []
        for index in sorted(runs[y]):
            if spans and index == spans[-1][1] + 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        now = {}
        for first, last in spans:
            key = (first, last)
            bottom = y - row_height / 2
            if key in open_boxes and abs(open_boxes[key][3] - bottom) < 0.01:
                box = open_boxes.pop(key)
                now[key] = [box[0], box[1], box[2], y + row_height / 2]
            else:
                now[key] = [first * column, bottom, (last + 1) * column, y + row_height / 2]
        boxes.extend(open_boxes.values())
        open_boxes = now
    boxes.extend(open_boxes.values())
    # One column and one row more on every side, since global placement leaves cells a little over the edge
    # of a soft blockage and samples of narrow rows fall in one column only
    boxes = [[box[0] - column, box[1] - row_height, box[2] + column, box[3] + row_height] for box in boxes]
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="JSON with rows, forbidden and blocked regions, cluster size and the reaches")
    parser.add_argument("--out", required=True, help="one line per cluster: x y of its lower left corner in um")
    parser.add_argument("--excluded", required=True, help="one line per box kept free of registers: x0 y0 x1 y1")
    args = parser.parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)

    reach = plan["reach"]
    sites = candidates(plan)
    if not sites:
        sys.exit("spare_sites: no legal cluster site")
    site_centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in sites])

    # Area where a cluster may stand (the union of its legal places), and where any cell may stand
    allowed = sample(plan["rows"], plan["sample_step"], plan["forbidden"])
    allowed = allowed[covered(allowed, sites)]
    placeable = sample(plan["rows"], plan["sample_step"], plan["blocked"])
    left, bottom = allowed.min(axis=0)
    right, top = allowed.max(axis=0)

    # Grid points whose share of the allowed area is not empty, each moved to the legal site nearest the middle
    # of that share. A site is taken once, and no two clusters overlap.
    ideal, lines, spacing = staggered((left, bottom, right, top), plan["grid_pitch"], plan["grid_reach"])
    owner = numpy.zeros(len(allowed), dtype=int)
    closest = numpy.full(len(allowed), numpy.inf)
    for index, (x, y) in enumerate(ideal):
        distance = numpy.abs(allowed[:, 0] - x) + numpy.abs(allowed[:, 1] - y)
        closer = distance < closest
        owner[closer] = index
        closest[closer] = distance[closer]
    chosen = []
    taken = []
    for index, (x, y) in enumerate(ideal):
        share = allowed[owner == index]
        if len(share) == 0:
            continue
        target = (x, y) if numpy.min(numpy.abs(share[:, 0] - x) + numpy.abs(share[:, 1] - y)) < plan["step"] \
            else tuple(share.mean(axis=0))
        order = numpy.argsort(numpy.abs(site_centres[:, 0] - target[0]) + numpy.abs(site_centres[:, 1] - target[1]))
        for site in order:
            box = sites[site]
            if not any(overlaps(box, other) for other in taken):
                chosen.append((box, "grid", len(share)))
                taken.append(box)
                break

    # Points of the allowed area still beyond reach get the site that reaches most of them. The aim lies halfway
    # between the grid's reach and the rule, so that legalization can move a register a little.
    fill_reach = (reach + plan["grid_reach"]) / 2
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b, _, _ in chosen]
    far = nearest(allowed, centres) > fill_reach
    while far.any():
        left_points = allowed[far]
        best = None
        for site, (x, y) in enumerate(site_centres):
            if any(overlaps(sites[site], other) for other in taken):
                continue
            gain = int(numpy.count_nonzero(numpy.abs(left_points[:, 0] - x) + numpy.abs(left_points[:, 1] - y) <= fill_reach))
            if gain and (best is None or gain > best[0]):
                best = (gain, site)
        if best is None:
            x, y = left_points[0]
            sys.exit("spare_sites: %d points of the allowed area lie beyond %.0f um of every free site, such as "
                     "(%.1f, %.1f)" % (len(left_points), fill_reach, x, y))
        box = sites[best[1]]
        chosen.append((box, "added", 0))
        taken.append(box)
        centres.append(tuple(site_centres[best[1]]))
        far = nearest(allowed, centres) > fill_reach

    # A grid site whose share is covered by the others as well is dropped, smallest share first, so that a
    # sliver of the area at an edge takes no cluster of its own
    order = sorted(range(len(chosen)), key=lambda index: chosen[index][2] if chosen[index][1] == "grid" else 1 << 30)
    dropped = set()
    for index in order:
        if chosen[index][1] != "grid":
            continue
        others = [centres[other] for other in range(len(chosen)) if other != index and other not in dropped]
        if (nearest(allowed, others) <= fill_reach).all():
            dropped.add(index)
    chosen = [entry for index, entry in enumerate(chosen) if index not in dropped]
    centres = [centre for index, centre in enumerate(centres) if index not in dropped]

    # Rows outside the grid's area that lie too far for a register, kept free of registers by the flow
    far = (nearest(placeable, centres) > plan["register_reach"]) & ~covered(placeable, sites)
    core = [min(row[0] for row in plan["rows"]), min(row[1] for row in plan["rows"]),
            max(row[2] for row in plan["rows"]), max(row[3] for row in plan["rows"])]
    excluded = [[max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
                for box in rectangles(placeable, far, plan["row_height"], plan["exclusion_column"])]

    chosen.sort(key=lambda entry: (round(entry[0][1], 2), entry[0][0]))
    with open(args.out, "w") as handle:
        for box, kind, _ in chosen:
            handle.write("%.3f %.3f %s\n" % (box[0], box[1], kind))
    with open(args.excluded, "w") as handle:
        for box in excluded:
            handle.write("%.3f %.3f %.3f %.3f\n" % tuple(box))
    added = sum(1 for _, kind, _ in chosen if kind == "added")
    print("spare_sites: %d clusters, %d on a grid of pitch %.0f um in %d rows %.1f um apart (%d dropped) and %d added, "
          "from %d legal sites; farthest point of the allowed area %.1f um, %d boxes of %.0f um2 kept free of "
          "registers beyond %.0f um"
          % (len(chosen), len(chosen) - added, plan["grid_pitch"], lines, spacing, len(dropped), added, len(sites),
             float(nearest(allowed, centres).max()), len(excluded),
             sum((b[2] - b[0]) * (b[3] - b[1]) for b in excluded), plan["register_reach"]))


if __name__ == "__main__":
    main()
