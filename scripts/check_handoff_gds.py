#!/usr/bin/env python3
"""The top's hand-off GDS holds the PE's and the ADC's own layouts, merged in full at each placement."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# Macro, its own GDS in the hand-off folder, and how often the top places it
MACROS = [
    ("lullaby_pe", "lullaby_pe/lullaby_pe.gds", 4),
    ("adc_4ch12", "adc_4ch12/adc_4ch12.gds", 1),
]


def cell_content(layout, cell):
    """The shapes of a cell by layer and its placements of other cells, each as text."""
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape.to_s())] += 1
    placed = Counter(instance.to_s(True) for instance in cell.each_inst())
    return shapes, placed


def compare_tree(merged_layout, own_layout, name):
    """Differences between a macro's cells in the merged GDS and in its own GDS, and the cells of the merged
    GDS that hold some of their shapes more than once."""
    own_top = own_layout.cell(own_layout.cell_by_name(name))
    differences = []
    repeated = []
    for index in [own_top.cell_index(), *own_top.called_cells()]:
        own_cell = own_layout.cell(index)
        if not merged_layout.has_cell(own_cell.name):
            differences.append(f"{own_cell.name} is missing")
            continue
        merged_cell = merged_layout.cell(merged_layout.cell_by_name(own_cell.name))
        merged_shapes, merged_placed = cell_content(merged_layout, merged_cell)
        own_shapes, own_placed = cell_content(own_layout, own_cell)
        if set(merged_shapes) != set(own_shapes):
            missing = len(set(own_shapes) - set(merged_shapes))
            extra = len(set(merged_shapes) - set(own_shapes))
            differences.append(f"{own_cell.name} lacks {missing} of its shapes and has {extra} others")
        elif merged_placed != own_placed:
            differences.append(f"{own_cell.name} places other cells differently")
        if any(count > 1 for count in merged_shapes.values()) and merged_shapes != own_shapes:
            repeated.append(own_cell.name)
    return differences, repeated


def placements(layout, parent, child):
    return sum(instance.size() for instance in parent.each_inst() if instance.cell_index == child.cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--top", default="lullaby_top/lullaby_top.gds", help="the top's GDS, in the hand-off folder")
    args = parser.parse_args()
    handoff = Path(args.handoff)

    failures = []
    passed = 0
    top_file = handoff / args.top
    if not top_file.exists():
        print(f"FAIL no {top_file}")
        print("0 passed, 1 failed")
        return 1
    top = db.Layout()
    top.read(str(top_file))
    top_cells = top.top_cells()
    if len(top_cells) != 1:
        failures.append(f"{top_file} has {len(top_cells)} top cells")
    top_cell = top_cells[0]

    for name, own_file, expected in MACROS:
        own_path = handoff / own_file
        if not own_path.exists():
            failures.append(f"{name}: no {own_path}")
            continue
        if not top.has_cell(name):
            failures.append(f"{name}: no such cell in {top_file}")
            continue
        merged = top.cell(top.cell_by_name(name))
        if merged.is_ghost_cell():
            failures.append(f"{name}: the top holds only an empty reference to it")
            continue
        placed = placements(top, top_cell, merged)
        if placed != expected:
            failures.append(f"{name}: placed {placed} times in {top_cell.name}, not {expected}")
            continue

        own = db.Layout()
        own.read(str(own_path))
        if not own.has_cell(name):
            failures.append(f"{name}: {own_path} has no cell of that name")
            continue
        cells = len(own.cell(own.cell_by_name(name)).called_cells()) + 1
        differences, repeated = compare_tree(top, own, name)
        if differences:
            failures.append(f"{name}: {len(differences)} of its {cells} cells differ from {own_path}, "
                            f"such as {differences[0]}")
            continue
        passed += 1
        print(f"{name}: placed {placed} times, and its {cells} cells hold the shapes and placements of {own_path}")
        if repeated:
            print(f"note: {len(repeated)} of these cells hold some shapes twice in the top's GDS, "
                  f"such as {repeated[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
