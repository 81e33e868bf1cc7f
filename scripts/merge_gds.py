#!/usr/bin/env python3
"""Merge the top's own GDS stream with the GDS of its macros, writing every cell once."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


class Source:
    def __init__(self, path, rank):
        self.path = Path(path)
        self.rank = rank
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}


def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, shape.to_s())] += 1
    return counts


def placement(instance):
    # Drop "cell_index=N": the child is named by its version
    return instance.to_s(False).partition(" ")[2]


def is_empty(cell):
    return cell.is_empty() or cell.is_ghost_cell()


class Merge:
    def __init__(self, sources, allow_empty, keep_apart):
        self.sources = sources
        self.allow_empty = re.compile(allow_empty) if allow_empty else None
        self.keep_apart = re.compile(keep_apart) if keep_apart else None
        self.memo = {}
        self.versions = {}
        self.failures = []

    def holders(self, name):
        return [source for source in self.sources if name in source.cells and not is_empty(source.cells[name])]

    def version(self, source, cell):
        """Version of a cell: its name and a digest of its shapes and of its placements of child versions."""
        key = (source.rank, cell.cell_index())
        if key in self.memo:
            return self.memo[key]
        if is_empty(cell):
            result = self.placeholder(cell.name)
        else:
            digest = hashlib.sha256()
            for item in sorted(f"{layer}/{datatype} {text}" for (layer, datatype, text), count in
                               shape_counts(source.layout, cell).items() for _ in range(count)):
                digest.update(item.encode())
                digest.update(b"\n")
            children = []
            for instance in cell.each_inst():
                child = self.version(source, source.layout.cell(instance.cell_index))
                children.append(f"{child[0]}#{child[1]} {placement(instance)}")
            for item in sorted(children):
                digest.update(item.encode())
                digest.update(b"\n")
            result = (cell.name, digest.hexdigest())
            self.versions.setdefault(cell.name, {}).setdefault(result[1], []).append(source)
        self.memo[key] = result
        return result

    def placeholder(self, name):
        """An empty cell stands for the one version that the other sources draw."""
        drawn = {self.version(source, source.cells[name]) for source in self.holders(name)}
        if not drawn:
            return (name, "empty")
        return min(drawn, key=lambda version: min(source.rank for source in self.versions[name][version[1]]))

    def names(self):
        """Output name of each version. The first source's version keeps the name, others take NAME$N."""
        taken = {name for source in self.sources for name in source.cells}
        names = {}
        for name, versions in self.versions.items():
            ordered = sorted(versions, key=lambda digest: min(source.rank for source in versions[digest]))
            names[(name, ordered[0])] = name
            if len(ordered) == 1:
                continue
            if not (self.keep_apart and self.keep_apart.match(name)):
                self.failures.append(f"{name} differs between sources: {self.describe(name, ordered)}")
                continue
            suffix = 1
            for digest in ordered[1:]:
                while f"{name}${suffix}" in taken:
                    suffix += 1
                names[(name, digest)] = f"{name}${suffix}"
                taken.add(f"{name}${suffix}")
        return names

    def describe(self, name, ordered):
        first = self.versions[name][ordered[0]][0]
        first_shapes = shape_counts(first.layout, first.cells[name])
        notes = []
        for digest in ordered[1:]:
            other = self.versions[name][digest][0]
            other_shapes = shape_counts(other.layout, other.cells[name])
            only_first = sum((first_shapes - other_shapes).values())
            only_other = sum((other_shapes - first_shapes).values())
            if only_first or only_other:
                notes.append(f"{only_first} shapes only in {first.path.name}, {only_other} only in {other.path.name}")
            else:
                notes.append(f"{first.path.name} and {other.path.name} place other versions of its child cells")
        return "; ".join(notes)

    def write(self, top_source, out_path):
        tops = top_source.layout.top_cells()
        if len(tops) != 1:
            self.failures.append(f"{top_source.path} has {len(tops)} top cells")
            return None
        for source in self.sources:
            for cell in source.layout.top_cells():
                self.version(source, cell)
        top_version = self.version(top_source, tops[0])
        names = self.names()
        if self.failures:
            return None

        out = db.Layout()
        out.dbu = top_source.layout.dbu
        created = {}

        def emit(version):
            if version in created:
                return created[version]
            name, digest = version
            if digest == "empty":
                if not (self.allow_empty and self.allow_empty.match(name)):
                    self.failures.append(f"{name} is placed, but no source draws it")
                cell = out.create_cell(name)
                created[version] = cell.cell_index()
                return created[version]
            source = min(self.versions[name][digest], key=lambda holder: holder.rank)
            original = source.cells[name]
            cell = out.create_cell(names[version])
            created[version] = cell.cell_index()
            for index in source.layout.layer_indexes():
                if not original.shapes(index).is_empty():
                    cell.shapes(out.layer(source.layout.get_info(index))).insert(original.shapes(index))
            for instance in original.each_inst():
                child = emit(self.version(source, source.layout.cell(instance.cell_index)))
                array = instance.cell_inst.dup()
                array.cell_index = child
                out.cell(created[version]).insert(array, instance.prop_id)
            return created[version]

        emit(top_version)
        if self.failures:
            return None
        # No timestamps, so that the same sources give the same file
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        libname = top_source.layout.meta_info_value("libname")
        if libname:
            options.gds2_libname = libname
        out.write(str(out_path), options)
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-stream", required=True, help="the top's GDS as the flow streams it, with its macros empty")
    parser.add_argument("--out", required=True, help="the merged GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--keep-apart", default="",
                        help="cells whose copies may differ; each other copy is written as NAME$N (regular expression)")
    parser.add_argument("macros", nargs="+", help="macro GDS, taken in this order before the top's stream")
    args = parser.parse_args()

    out_path = Path(args.out)
    out_path.unlink(missing_ok=True)
    sources = [Source(path, rank) for rank, path in enumerate([*args.macros, args.top_stream])]
    top_source = sources[-1]
    for source in sources:
        if source.layout.dbu != top_source.layout.dbu:
            print(f"FAIL {source.path}: database unit {source.layout.dbu}, not {top_source.layout.dbu}")
            return 1

    merge = Merge(sources, args.allow_empty, args.keep_apart)
    out = merge.write(top_source, out_path)
    for failure in merge.failures:
        print(f"FAIL {failure}")
    if out is None or merge.failures:
        out_path.unlink(missing_ok=True)
        print(f"{len(merge.failures)} failed, {out_path} not written")
        return 1

    # Summary
    shared = [name for name, versions in merge.versions.items()
              if sum(len(holders) for holders in versions.values()) > 1]
    equal = [name for name in shared if len(merge.versions[name]) == 1]
    apart = sorted(name for name in shared if len(merge.versions[name]) > 1)
    for source in sources:
        print(f"source {source.path}: {len(source.cells)} cells")
    print(f"{len(equal)} cells drawn equal by more than one source, written once")
    if apart:
        copies = sum(len(merge.versions[name]) - 1 for name in apart)
        print(f"{len(apart)} cells drawn differently by their sources, {copies} further copies kept apart "
              f"as NAME$N, such as {apart[0]}")
    print(f"wrote {out_path}: {out.cells()} cells under {out.top_cell().name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
