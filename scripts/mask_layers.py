#!/usr/bin/env python3
"""Mask layers that differ between a base GDS and its metal-only ECO, named by the kit's layer map."""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

KIT = "ihp-sg13g2"
LAYER_MAP = "libs.tech/klayout/tech/sg13g2.lyp"

# Front-end masks of the kit: a difference on any of them needs a new base mask set.
BASE_LAYERS = (
    "NWell", "PWell", "nBuLay", "nBuLayCut", "Activ", "GatPoly", "PolyRes", "pSD", "nSD",
    "ThickGateOx", "SalBlock", "Cont", "BiWind", "BasPoly", "EmWind", "EmPoly", "DeepCo", "ColWind",
)
METAL_LAYERS = (
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
)


def read_layer_map():
    roots = [Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT, Path("/opt/pdk") / KIT]
    roots = list(dict.fromkeys(roots))
    for root in roots:
        path = root / LAYER_MAP
        if path.is_file():
            break
    else:
        raise SystemExit(f"FAIL: no layer map {LAYER_MAP} under " + ", ".join(str(root) for root in roots))

    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name

    # Every layer number belongs to exactly one kit layer, so a datatype that the map lacks still gets its layer
    numbers = {layer: name.split(".")[0] for (layer, _), name in names.items()}
    missing = [name for name in BASE_LAYERS + METAL_LAYERS if name not in numbers.values()]
    if missing:
        raise SystemExit(f"FAIL: layer map {path} lacks " + ", ".join(missing))
    return path, names, numbers


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"FAIL: {path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL: {path} has {len(tops)} top cells, name one with --top")
    return tops[0]


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# One worker process for each thread, each with both layouts of its own
worker = {}


def start_worker(base_path, eco_path, top):
    worker["store"] = db.DeepShapeStore()
    for key, path in (("base", base_path), ("eco", eco_path)):
        layout = read(path)
        worker[key] = (layout, layout.cell(top))


def compare(pair):
    def shapes(key, kind):
        layout, cell = worker[key]
        index = layout.find_layer(*pair)
        if index is None:
            return kind()
        return kind(cell.begin_shapes_rec(index), worker["store"])

    base_region = shapes("base", db.Region)
    eco_region = shapes("eco", db.Region)
    if base_region.is_empty() and eco_region.is_empty():
        return None, shapes("base", db.Texts).count(), shapes("eco", db.Texts).count()

    # Deep regions keep both hierarchies, so the XOR of identical cells costs little and no die is flattened.
    difference = base_region ^ eco_region
    if difference.is_empty():
        return (False, 0, 0, 0), 0, 0
    # Clipping the small XOR is far quicker than a second and third boolean over the whole layer
    only_base = (difference & base_region).count()
    only_eco = (difference & eco_region).count()
    return (True, only_base, only_eco, difference.area()), 0, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    # A report left from an earlier run must not stand for this one
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    map_path, names, numbers = read_layer_map()

    start = time.time()
    base, eco = read(args.base), read(args.eco)
    base_top = top_cell(base, args.base, args.top)
    eco_top = top_cell(eco, args.eco, args.top)
    if base_top.name != eco_top.name:
        raise SystemExit(f"FAIL: top cells differ: {base_top.name} in the base, {eco_top.name} in the ECO")
    if base.dbu != eco.dbu:
        raise SystemExit(f"FAIL: database units differ: {base.dbu} and {eco.dbu}")

    # Layers of either file
    pairs = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)

    # Most of the time goes to the top cell's own shapes, one layer at a time, which the store's threads don't
    # share out. Layers are compared in parallel processes instead.
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("spawn"),
                             initializer=start_worker,
                             initargs=(args.base, args.eco, base_top.name)) as pool:
        results = list(pool.map(compare, pairs))
    area_scale = base.dbu * base.dbu

    rows = []
    text_rows = []
    changed = {}
    for pair, (difference, base_texts, eco_texts) in zip(pairs, results):
        mask = numbers.get(pair[0])
        name = names.get(pair) or (f"{mask}.{pair[1]}" if mask else f"{pair[0]}/{pair[1]}")
        kind = "base" if mask in BASE_LAYERS else "metal" if mask in METAL_LAYERS else "other"
        if difference is None:
            if base_texts or eco_texts:
                text_rows.append((name, pair, base_texts, eco_texts))
            continue
        differs, only_base, only_eco, area = difference
        rows.append((name, pair, kind, only_base, only_eco, area * area_scale))
        if differs:
            changed.setdefault(kind, []).append(mask or name)

    lines = [
        f"base {args.base}",
        f"ECO  {args.eco}",
        f"top cell {base_top.name}, layer map {map_path}",
        "",
        f"{'layer':<20} {'gds':>7} {'kind':<6} {'only base':>10} {'only ECO':>10} {'XOR um2':>12}",
    ]
    for name, pair, kind, only_base, only_eco, area in rows:
        gds = f"{pair[0]}/{pair[1]}"
        lines.append(f"{name:<20} {gds:>7} {kind:<6} {only_base:>10} {only_eco:>10} {area:>12.3f}")
    if text_rows:
        lines += ["", "Text-only layers (not judged)", f"{'layer':<20} {'gds':>7} {'base texts':>12} {'ECO texts':>12}"]
        for name, pair, base_count, eco_count in text_rows:
            gds = f"{pair[0]}/{pair[1]}"
            lines.append(f"{name:<20} {gds:>7} {base_count:>12} {eco_count:>12}")

    def unique(kind):
        return list(dict.fromkeys(changed.get(kind, [])))

    masks = unique("base") + unique("metal") + unique("other")
    lines += [
        "",
        f"{len(rows)} mask layers compared, {len(text_rows)} text-only layers counted, "
        f"in {time.time() - start:.1f} s",
        "MASKS CHANGED: " + (", ".join(masks) if masks else "none"),
    ]
    failures = []
    if unique("base"):
        failures.append("base layers changed: " + ", ".join(unique("base")))
    if unique("other"):
        failures.append("layers outside the metal and base lists changed: " + ", ".join(unique("other")))
    lines.append("FAIL: " + "; ".join(failures) if failures else "PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
