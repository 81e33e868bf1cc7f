#!/usr/bin/env python3
"""Seeded changes that the mask layer comparison must pass or fail, each in an edited copy of one GDS."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent / "mask_layers.py"
METAL2 = (10, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
SHIFT_UM = 3.0
FILLER = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


def add_metal2(layout, top):
    # The box must fall where the base has no Metal2, or the merged mask would not change
    index = layout.layer(*METAL2)
    side = round(2.0 / layout.dbu)
    step = round(10.0 / layout.dbu)
    area = top.bbox()
    for y in range(area.bottom + step, area.top - step, step):
        for x in range(area.left + step, area.right - step, step):
            box = db.Box(x, y, x + side, y + side)
            if top.begin_shapes_rec_touching(index, box).at_end():
                top.shapes(index).insert(box)
                return f"2 x 2 um Metal2 box at ({x * layout.dbu:.1f}, {y * layout.dbu:.1f}) um"
    raise SystemExit("FAIL: no free spot for a Metal2 box")


def move_cell(layout, top):
    activ = layout.find_layer(*ACTIV)
    poly = layout.find_layer(*GATPOLY)
    if activ is None or poly is None:
        raise SystemExit("FAIL: no Activ or GatPoly layer in the GDS")
    for instance in top.each_inst():
        cell = instance.cell
        # Fill and decap cells draw Activ and GatPoly too, but a logic cell is the likelier one to be moved
        if FILLER.search(cell.name) or cell.shapes(activ).is_empty() or cell.shapes(poly).is_empty():
            continue
        place = instance.dcplx_trans.disp
        top.transform(instance, db.Trans(db.Vector(round(SHIFT_UM / layout.dbu), 0)))
        return f"{cell.name} at ({place.x:.2f}, {place.y:.2f}) um moved {SHIFT_UM} um east"
    raise SystemExit("FAIL: no logic cell with Activ and GatPoly in the top cell")


def metal_only(code, tail):
    return code == 0 and tail == ["MASKS CHANGED: Metal2", "PASS"]


def base_changed(code, tail):
    prefix = "FAIL: base layers changed: "
    if code != 1 or not tail or not tail[-1].startswith(prefix):
        return False
    return {"Activ", "GatPoly"} <= set(tail[-1][len(prefix):].split("; ")[0].split(", "))


# Each case's name, its edit, and what the comparison's exit code and last two lines must be
CASES = [
    ("metal2_added", add_metal2, metal_only),
    ("cell_moved", move_cell, base_changed),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    misses = 0
    for name, edit, expected in CASES:
        layout, top = read(args.gds)
        change = edit(layout, top)
        copy = work / f"{name}.gds"
        layout.write(str(copy))

        start = time.time()
        run = subprocess.run([sys.executable, str(SCRIPT), "--base", args.gds, "--eco", str(copy),
                              "--threads", str(args.threads), "--report", str(work / f"{name}.txt")],
                             capture_output=True, text=True)
        seconds = time.time() - start
        tail = run.stdout.splitlines()[-2:]
        met = expected(run.returncode, tail)
        print(f"{name}: {change}")
        for line in tail:
            print("  " + line)
        if run.stderr.strip():
            print("  " + run.stderr.strip().splitlines()[-1])
        print(f"  exit {run.returncode} in {seconds:.1f} s, {'as expected' if met else 'NOT AS EXPECTED'}")
        misses += not met

    print(f"mask layer faults: {len(CASES) - misses} as expected, {misses} not")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
