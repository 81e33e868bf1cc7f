#!/usr/bin/env python3
"""Antenna ratios of a GDS under a stricter reading of the kit's antenna deck.

The kit's deck exempts a whole net from every ratio once any diode lies on it,
even where only a higher metal joins the diode to the gate. While the lower
metals are etched, such a diode does not yet protect the gate. This script
writes a run-time copy of the deck, outside the repository, in which a diode
counts on a metal level only where the net as built up to that level already
reaches it, and runs it in KLayout on the GDS. The router's own antenna check,
which sign-off runs, reads the abstract of the PE, which gives no gate areas,
so nets that cross the PE's edge are judged here on the merged GDS.

It fails on any rule with items, on a missing deck, GDS or report, on a rule
that the report lacks, and on a KLayout exit other than 0.

--self-test builds two small layouts from the kit's inverter: a 1 mm Metal2
wire into its input, which must be flagged, and a 2 um one, which must not.
"""

import argparse
import os
import re
import subprocess
import sys
import time

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
CELLS = "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# The three edits, each of which must match exactly once in the kit's deck
EDITS = [
    # the diode flag of a net no longer exempts it as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each level's ratio is evaluated with the diode as the net reaches it at that level
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)


def write_deck(pdk_root, target):
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2", os.path.dirname(DECK))
    source = os.path.join(pdk_root, "ihp-sg13g2", DECK)
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise SystemExit(f"FAIL: '{pattern}' matched {count} times in the kit's antenna deck, not once")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{deck_dir}'", text)
    if count != 1:
        raise SystemExit(f"FAIL: the deck's script_dir line matched {count} times, not once")
    with open(target, "w") as handle:
        handle.write(text)
    return text


METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")


def rule_names(deck_text):
    """Rules that the deck reports: those it names outright, and its ratio rules for each metal and cut."""
    names = set(re.findall(r"output\(\s*['\"](Ant\.\w+)['\"]", deck_text))
    names |= {f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS}
    names |= {f"Ant.{rule}_{via}" for rule in "df" for via in VIAS}
    return names


def run_deck(deck, gds, top, report, log, threads):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}", "-rd", f"threads={threads}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: KLayout exited with {result.returncode} on {gds} (log {log})")
    if not os.path.exists(report):
        raise SystemExit(f"FAIL: no report from KLayout on {gds} (log {log})")
    return time.time() - started


def read_report(report):
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
    return counts


def judge(counts, expected, label):
    """Lines of the verdict and the number of failures."""
    lines, failures = [], 0
    missing = sorted(expected - set(counts)) if expected else []
    for name in missing:
        lines.append(f"FAIL {label}: rule {name} is missing from the report")
        failures += 1
    if not counts:
        lines.append(f"FAIL {label}: the report holds no rule")
        failures += 1
    for name, items in sorted(counts.items()):
        if items:
            lines.append(f"FAIL {label}: {name} {items} items")
            failures += 1
    return lines, failures


def probe_layouts(pdk_root, folder):
    import klayout.db as db
    paths = {}
    for name, length in (("long", 1000000), ("short", 2000)):
        layout = db.Layout()
        layout.read(os.path.join(pdk_root, "ihp-sg13g2", CELLS))
        top = layout.create_cell("probe")
        inverter = layout.cell("sg13g2_inv_1")
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
        # Via1 on the inverter's Metal1 input pin (310..625 x 1520..1850 nm) and a Metal2 wire from it
        top.shapes(layout.layer(19, 0)).insert(db.Box(373, 1590, 563, 1780))
        top.shapes(layout.layer(10, 0)).insert(db.Box(310, 1535, 310 + length, 1835))
        paths[name] = os.path.join(folder, f"probe_{name}.gds")
        layout.write(paths[name])
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="GDS to check")
    parser.add_argument("--top", help="its top cell")
    parser.add_argument("--work", required=True, help="folder for the deck's copy, reports and logs")
    parser.add_argument("--threads", type=int, default=4, help="KLayout's threads")
    parser.add_argument("--self-test", action="store_true", help="check the deck on a flagged and a clean layout")
    args = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    # KLayout takes relative paths from elsewhere than the current folder
    args.work = os.path.abspath(args.work)
    if args.gds:
        args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    expected = rule_names(write_deck(pdk_root, deck))
    failures = 0
    if args.self_test:
        paths = probe_layouts(pdk_root, args.work)
        for name, must_flag in (("long", True), ("short", False)):
            report = os.path.join(args.work, f"probe_{name}.lyrdb")
            run_deck(deck, paths[name], "probe", report, os.path.join(args.work, f"probe_{name}.log"),
                     args.threads)
            counts = read_report(report)
            flagged = sum(counts.values())
            ok = bool(flagged) == must_flag and bool(counts)
            print(f"{'PASS' if ok else 'FAIL'} self-test: {name} Metal2 wire into sg13g2_inv_1, {flagged} items "
                  f"({'must be flagged' if must_flag else 'must be clean'})")
            failures += not ok
    if args.gds:
        if not os.path.exists(args.gds):
            raise SystemExit(f"FAIL: no GDS at {args.gds}")
        report = os.path.join(args.work, "antenna_strict.lyrdb")
        seconds = run_deck(deck, args.gds, args.top, report, os.path.join(args.work, "antenna_strict.log"),
                           args.threads)
        counts = read_report(report)
        lines, failed = judge(counts, expected, args.gds)
        for line in lines:
            print(line)
        failures += failed
        print(f"{args.gds}: {len(counts)} antenna rules, {sum(counts.values())} items, {seconds:.0f} s")
    if not args.gds and not args.self_test:
        raise SystemExit("FAIL: neither --gds nor --self-test given")
    print(f"\n{'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
