#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its level, view, corner or mode, size and checksum."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "manifest.csv"
ADC_NOTE = "estimate drawn from the specification's figures, not a characterised macro"

# View of a file by the end of its name
VIEWS = [
    (".pg.v", "netlist with supply pins, for LVS"),
    (".v", "routed netlist"),
    (".gds", "layout"),
    (".def", "layout, DEF"),
    (".lef", "abstract"),
    (".lib", "timing"),
    (".spef", "parasitics"),
    (".sdc", "constraints"),
    (".cdl", "netlist for LVS"),
    (".sv", "behavioural model"),
    ("readback.txt", "read-back timing against sign-off"),
]
CORNER = re.compile(r"_(slow|typ|fast)(?:_[0-9A-Za-z]+)*\.(?:lib|spef|sdc)$")
MODE = re.compile(r"_(func|shift)_")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(path, folder):
    relative = path.relative_to(folder)
    level = relative.parts[0] if len(relative.parts) > 1 else "both"
    view = next((text for end, text in VIEWS if path.name.endswith(end)), None)
    if view is None:
        raise ValueError(f"{relative} is no view that the manifest knows")
    corner = CORNER.search(path.name)
    mode = MODE.search(path.name)
    condition = " ".join(part for part in [mode.group(1) if mode else "", corner.group(1) if corner else ""] if part)
    note = ADC_NOTE if level == "adc_4ch12" else ""
    return [str(relative), level, view, condition or "-", path.stat().st_size, sha256(path), note]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    args = parser.parse_args()
    folder = Path(args.dir)
    if not folder.is_dir():
        print(f"handoff_manifest: no {folder}")
        return 1

    described = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    commit = described.stdout.strip()
    if described.returncode != 0 or not commit:
        print(f"handoff_manifest: git describe failed: {described.stderr.strip()}")
        return 1

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != NAME)
    try:
        rows = [describe(path, folder) for path in files]
    except ValueError as error:
        print(f"handoff_manifest: {error}")
        return 1

    with open(folder / NAME, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["file", "level", "view", "mode and corner", "bytes", "sha256", "commit", "note"])
        for row in rows:
            writer.writerow(row[:6] + [commit] + row[6:])
    print(f"{folder / NAME}: {len(rows)} files, built from {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
