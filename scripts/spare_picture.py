#!/usr/bin/env python3
"""Picture of a top layout's spare clusters: macros, registers, clusters, the reach of each and the areas kept free."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

SPARE = re.compile(r"(spare_\d+)_")
FONT = 'font-family="DejaVu Sans"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(check_floorplan.LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="Manhattan reach of a cluster centre, um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="SVG file")
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    masters = check_floorplan.read_lefs(check_floorplan.level_lefs(args.level, args.config))
    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def px(x):
        return (x - x0) * scale

    def py(y):
        return height - (y - y0) * scale

    def rect(box, style):
        return (f'<rect x="{px(box[0]):.1f}" y="{py(box[3]):.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}" {style}/>')

    macros = []
    registers = []
    clusters = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        box = check_floorplan.box_of(component, master)
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(spare.group(1), []).append(box)
        elif master.get("class", "").startswith("BLOCK") or component["master"].startswith(("RM_", "lullaby_pe", "adc_")):
            macros.append((name, box))
        elif "SCE" in master.get("pins", {}):
            registers.append(box)
    if not clusters:
        sys.exit(f"spare_picture: {args.def_file} has no spare cluster")

    shapes = [f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    for name, box in macros:
        shapes.append(rect(box, 'fill="#d8d8d8" stroke="#606060"'))
        shapes.append(f'<text x="{px(box[0]) + 4:.1f}" y="{py(box[3]) + 14:.1f}" font-size="12" {FONT}>{name}</text>')
    kept_free = [area for blockage in design["blockages"]
                 if blockage["kind"] == "PLACEMENT" and not blockage["hard"] for area in blockage["rects"]]
    for box in kept_free:
        shapes.append(rect(box, 'fill="#20a040" fill-opacity="0.35" stroke="none"'))
    for box in registers:
        shapes.append(f'<circle cx="{px((box[0] + box[2]) / 2):.1f}" cy="{py((box[1] + box[3]) / 2):.1f}" r="0.8" '
                      'fill="#2060c0"/>')
    for name, boxes in sorted(clusters.items()):
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        cx, cy = (left + right) / 2, (bottom + top) / 2
        diamond = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in (
            (cx - args.reach, cy), (cx, cy + args.reach), (cx + args.reach, cy), (cx, cy - args.reach)))
        shapes.append(f'<polygon points="{diamond}" fill="#e03020" fill-opacity="0.06" stroke="#e03020" '
                      'stroke-opacity="0.5" stroke-width="0.6"/>')
        shapes.append(rect((left, bottom, right, top), 'fill="#e03020" stroke="#801000"'))
        shapes.append(f'<text x="{px(right) + 2:.1f}" y="{py(top) - 2:.1f}" font-size="10" {FONT} '
                      f'fill="#801000">{name[6:]}</text>')
    shapes.append(f'<text x="8" y="{height - 8}" font-size="14" {FONT}>{args.level}: {len(clusters)} spare clusters '
                  f'(red, {args.reach:.0f} um reach), {len(registers)} registers (blue), rows kept free of registers (green)</text>')

    Path(args.out).write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n'
                              + "\n".join(shapes) + "\n</svg>\n")
    print(f"{args.out}: {len(clusters)} clusters, {len(registers)} registers, {len(macros)} macros")


if __name__ == "__main__":
    main()
