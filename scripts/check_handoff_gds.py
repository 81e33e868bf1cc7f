#!/usr/bin/env python3
"""The top's hand-off GDS holds the PE's, the ADC's and the kit's own layouts, each cell once."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# Macro, its own GDS in the hand-off folder, and how often the top places it
MACROS = [
    ("lullaby_pe", "lullaby_pe/lullaby_pe.gds", 4),
    ("adc_4ch12", "adc_4ch12/adc_4ch12.gds", 1),
]


def shape_counts(layout, cell):
    """The shapes of a cell by layer and datatype, each as text with its properties."""
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape.to_s())] += 1
    return shapes


def base_name(name):
    # The merge writes a further copy of a cell that its sources draw differently as NAME$N
    return re.sub(r"\$\d+$", "", name)


def placement(instance):
    return instance.to_s(False).partition(" ")[2]


class Judge:
    def __init__(self, merged):
        self.merged = merged
        self.counts = {}
        self.references = {}

    def merged_counts(self, index):
        if index not in self.counts:
            self.counts[index] = shape_counts(self.merged, self.merged.cell(index))
        return self.counts[index]

    def compare_tree(self, merged_top, own_layout, own_top, own_path):
        """Differences between a tree of the merged GDS and the same tree in its own GDS. A cell of the merged
        GDS is found through its parent's placement, so that a copy kept apart under another name is found too."""
        pairs = {own_top.cell_index(): merged_top.cell_index()}
        order = [own_top.cell_index()]
        differences = []
        for own_index in order:
            own_cell = own_layout.cell(own_index)
            merged_index = pairs[own_index]
            merged_cell = self.merged.cell(merged_index)
            own_shapes = shape_counts(own_layout, own_cell)
            merged_shapes = self.merged_counts(merged_index)
            self.references.setdefault(merged_index, []).append(own_shapes)
            if merged_shapes != own_shapes:
                missing = sum((own_shapes - merged_shapes).values())
                extra = sum((merged_shapes - own_shapes).values())
                if missing == 0:
                    differences.append(f"{merged_cell.name} holds {extra} shapes more than {own_path.name}")
                else:
                    differences.append(f"{merged_cell.name} lacks {missing} of its shapes and has {extra} others")

            own_children = Counter()
            for instance in own_cell.each_inst():
                own_children[(own_layout.cell(instance.cell_index).name, placement(instance))] += 1
            merged_children = {}
            merged_placements = Counter()
            for instance in merged_cell.each_inst():
                key = (base_name(self.merged.cell(instance.cell_index).name), placement(instance))
                merged_children[key] = instance.cell_index
                merged_placements[key] += 1
            if merged_placements != own_children:
                differences.append(f"{merged_cell.name} places other cells than in {own_path.name}")
                continue
            for instance in own_cell.each_inst():
                child = merged_children[(own_layout.cell(instance.cell_index).name, placement(instance))]
                if instance.cell_index not in pairs:
                    pairs[instance.cell_index] = child
                    order.append(instance.cell_index)
                elif pairs[instance.cell_index] != child:
                    differences.append(f"{own_layout.cell(instance.cell_index).name} stands for two cells "
                                       f"of the merged GDS")
        return differences, len(order)

    def duplicates(self):
        """Cells that hold equal shapes on one layer more often than their own layouts do, and those that repeat
        shapes as their own layouts draw them."""
        found = []
        drawn = []
        for cell in self.merged.each_cell():
            repeated = {key: count for key, count in self.merged_counts(cell.cell_index()).items() if count > 1}
            if not repeated:
                continue
            references = self.references.get(cell.cell_index(), [])
            excess = {}
            for key, count in repeated.items():
                allowed = max([reference[key] for reference in references] + [1])
                if count > allowed:
                    excess[key] = (count, allowed)
            if not excess:
                drawn.append(cell.name)
                continue
            (layer, datatype, text), (count, allowed) = next(iter(excess.items()))
            found.append((cell.name, sum(count - allowed for count, allowed in excess.values()),
                          f"{layer}/{datatype} {text} {count} times against {allowed}"))
        return found, drawn


def placements(parent, child):
    return sum(instance.size() for instance in parent.each_inst() if instance.cell_index == child.cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--top", default="lullaby_top/lullaby_top.gds", help="the top's GDS, in the hand-off folder")
    parser.add_argument("--kit", action="append", default=[],
                        help="a GDS of the kit (cell library or memory); each of its top cells that the top's GDS "
                             "holds is held to it")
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
    judge = Judge(top)

    # Macros of the hand-off
    for name, own_file, expected in MACROS:
        own_path = handoff / own_file
        if not own_path.exists():
            failures.append(f"{name}: no {own_path}")
            continue
        if not top.has_cell(name):
            failures.append(f"{name}: no such cell in {top_file}")
            continue
        merged = top.cell(top.cell_by_name(name))
        if merged.is_ghost_cell() or merged.is_empty():
            failures.append(f"{name}: the top holds only an empty reference to it")
            continue
        placed = placements(top_cell, merged)
        if placed != expected:
            failures.append(f"{name}: placed {placed} times in {top_cell.name}, not {expected}")
            continue

        own = db.Layout()
        own.read(str(own_path))
        if not own.has_cell(name):
            failures.append(f"{name}: {own_path} has no cell of that name")
            continue
        differences, cells = judge.compare_tree(merged, own, own.cell(own.cell_by_name(name)), own_path)
        if differences:
            failures.append(f"{name}: {len(differences)} of its {cells} cells differ from {own_path}, "
                            f"such as {differences[0]}")
            continue
        passed += 1
        print(f"{name}: placed {placed} times, and its {cells} cells hold the shapes and placements of {own_path}")

    # Cells and memories of the kit
    for kit_file in args.kit:
        kit_path = Path(kit_file)
        if not kit_path.exists():
            failures.append(f"no {kit_path}")
            continue
        kit = db.Layout()
        kit.read(str(kit_path))
        held = [cell for cell in kit.top_cells() if top.has_cell(cell.name)]
        if not held:
            failures.append(f"{kit_path.name}: the top's GDS holds none of its cells")
            continue
        differing = []
        compared = 0
        for cell in held:
            differences, cells = judge.compare_tree(top.cell(top.cell_by_name(cell.name)), kit, cell, kit_path)
            differing += differences
            compared += cells
        if differing:
            failures.append(f"{kit_path.name}: {len(differing)} of the {compared} cells that the top holds differ, "
                            f"such as {differing[0]}")
            continue
        passed += 1
        print(f"{kit_path.name}: {compared} cells that the top holds, each as the kit draws it")

    # Equal shapes on one layer of one cell
    found, drawn = judge.duplicates()
    if drawn:
        print(f"note: {len(drawn)} cells repeat shapes as their own layouts draw them, such as {sorted(drawn)[0]}")
    if found:
        name, extra, example = found[0]
        failures.append(f"{len(found)} cells repeat {sum(item[1] for item in found)} shapes beyond their own "
                        f"layouts, such as {name}: {example}")
    else:
        passed += 1
        print(f"{top.cells()} cells: no shape repeated beyond what the cell's own layout draws")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
