#!/usr/bin/env python3
"""Copy of the frozen sources with an ECO's patches applied, and design descriptions that point at it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "designs", "model", "doc")


def patches(series):
    names = []
    for line in Path(series).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(Path(series).parent / line)
    if not names:
        sys.exit(f"eco_tree: {series} lists no patch")
    return names


def touched(patch):
    files = []
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            files.append(name[2:] if name.startswith("b/") else name)
    if not files:
        sys.exit(f"eco_tree: {patch} changes no file")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--series", required=True, help="file listing the patches in order")
    parser.add_argument("--out", required=True, help="folder of the patched copy, below the project root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit("eco_tree: --out must be a relative folder inside the project")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    for patch in patches(args.series):
        for name in touched(patch):
            if Path(name).parts[0] not in COPIED:
                sys.exit(f"eco_tree: {patch} changes {name}, outside {', '.join(COPIED)}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_tree: {patch} does not apply")

    # Sources and bench files of the copy; data folders stay where they are
    for description in sorted((out / "designs").glob("*.json")):
        design = json.loads(description.read_text())
        for section in (design, design.get("bench") or {}):
            for key in ("files", "inc"):
                section[key] = [str(out / name) if Path(name).parts[0] in COPIED else name
                                for name in section.get(key) or []]
        description.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_tree: {out} holds the sources with {args.series} applied")


if __name__ == "__main__":
    main()
