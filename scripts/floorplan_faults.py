#!/usr/bin/env python3
"""Seeded floorplan faults of the top levels, each an edited copy of a placed DEF."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402


class EditError(Exception):
    pass


class Layout:
    """The placed DEF's text, with the figures that the edits are measured from."""

    def __init__(self, path, level, config):
        self.text = Path(path).read_text()
        self.level = level
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.design = check_floorplan.read_def(path)
        self.design["config"] = config
        self.masters = check_floorplan.read_lefs(check_floorplan.level_lefs(level, config))
        self.settings = check_floorplan.read_config(config)
        adc = self.design["components"]["u_adc"]
        self.adc_x = round(adc["x"] * self.scale)
        self.adc_y = round(adc["y"] * self.scale)
        self.adc_box = check_floorplan.box_of(adc, self.masters[adc["master"]])
        self.adc_top = self.um(self.adc_box[3])
        self.die = [round(v * self.scale) for v in self.design["die"]]
        self.pes = {name: check_floorplan.box_of(c, self.masters[c["master"]])
                    for name, c in self.design["components"].items() if c["master"] == "lullaby_pe"}

    def um(self, value):
        return round(value * self.scale)


def edit_statement(text, section, contains, change):
    """Apply change to the one statement of a DEF section that contains the pattern."""
    start = text.index("\n%s " % section)
    end = text.index("\nEND %s" % section)
    parts = text[start:end].split(";")
    hits = [index for index, part in enumerate(parts) if re.search(contains, part, re.M)]
    if len(hits) != 1:
        raise EditError("%d statements of %s match %s" % (len(hits), section, contains))
    parts[hits[0]] = change(parts[hits[0]])
    return text[:start] + ";".join(parts) + text[end:]


def move(text, name, dx=0, dy=0, orient=None):
    def change(statement):
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        new = "+ %s ( %d %d ) %s" % (place.group(1), int(place.group(2)) + dx, int(place.group(3)) + dy,
                                     orient or place.group(4))
        return statement[:place.start()] + new + statement[place.end():]
    return edit_statement(text, "COMPONENTS", r"^\s*- %s \S+ " % re.escape(name), change)


def place_at(text, name, x, y):
    place = re.search(r"^\s*- %s \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.M)
    return move(text, name, x - int(place.group(1)), y - int(place.group(2)))


def add_wire(text, section, contains, wire):
    return edit_statement(text, section, contains, lambda statement: statement + "\n      " + wire + " ")


def blockages(text, keep):
    """Keep or edit blockage lines: keep(kind, rect) returns the rectangle, a new one or None to drop it."""
    start = text.index("\nBLOCKAGES ")
    end = text.index("\nEND BLOCKAGES")
    lines = text[start:end].split("\n")
    kept = []
    changed = 0
    for line in lines:
        match = re.match(r"^(\s*- (LAYER \S+|PLACEMENT.*?) ?RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;)$",
                         line)
        if not match:
            kept.append(line)
            continue
        rect = tuple(int(v) for v in match.group(3, 4, 5, 6))
        new = keep(match.group(2).strip(), rect)
        if new != rect:
            changed += 1
        if new is not None:
            kept.append("%s( %d %d ) ( %d %d )%s" % ((match.group(1),) + tuple(new) + (match.group(7),)))
    if not changed:
        raise EditError("no blockage matched")
    count = sum(1 for line in kept if re.match(r"^\s*- ", line))
    kept[1] = re.sub(r"BLOCKAGES \d+ ;", "BLOCKAGES %d ;" % count, kept[1])
    return text[:start] + "\n".join(kept) + text[end:]


def short_north_arm(layout):
    # Every blockage of the north arm ends 10 um short of the die's east edge
    arm_bottom = layout.adc_top
    return blockages(layout.text, lambda kind, r: (r[0], r[1], r[2] - layout.um(10), r[3])
                     if r[1] == arm_bottom and r[2] == layout.die[2] else r)


def open_metal4(layout):
    keepout_left = layout.adc_x - layout.um(40)
    return blockages(layout.text, lambda kind, r: None if kind == "LAYER Metal4" and r[0] == keepout_left else r)


def avdd_onto_vdd(layout):
    # AVDD's first strap pin onto the VDD stripe that lands on the ADC's lowest VDD bar
    stripes = [shape for shape in layout.design["pins"]["VDD"]["shapes"]
               if shape[0] == "TopMetal2" and layout.adc_y < layout.um(shape[2]) < layout.adc_top]
    lowest = min(stripes, key=lambda shape: shape[2])
    middle = layout.um((lowest[2] + lowest[4]) / 2)

    def change(statement):
        place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", statement)
        return statement[:place.start()] + "+ FIXED ( %s %d )" % (place.group(1), middle) + statement[place.end():]
    return edit_statement(layout.text, "PINS", r"^\s*- AVDD \+", change)


def avdd_off_edge(layout):
    def change(statement):
        place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", statement)
        new = "+ FIXED ( %d %s )" % (layout.die[2] // 2, place.group(2))
        return statement[:place.start()] + new + statement[place.end():]
    return edit_statement(layout.text, "PINS", r"^\s*- AVDD \+", change)


def clk_north(layout):
    def change(statement):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        new = "+ %s ( %d %d )" % (place.group(1), layout.die[2] // 2, layout.die[3] - layout.um(0.36))
        return statement[:place.start()] + new + statement[place.end():]
    return edit_statement(layout.text, "PINS", r"^\s*- clk \+", change)


def foreign_wire(layout):
    y = layout.adc_top + layout.um(20)
    wire = "+ ROUTED Metal5 ( %d %d ) ( %d %d )" % (layout.adc_x + layout.um(10), y, layout.die[2] - layout.um(10), y)
    return add_wire(layout.text, "NETS", r"^\s*- clk \(", wire)


def adc_clock_astray(layout):
    y = layout.adc_y - layout.um(20)
    wire = "+ ROUTED Metal4 ( %d %d ) ( %d %d )" % (layout.adc_x + layout.um(10), y, layout.adc_x + layout.um(100), y)
    return add_wire(layout.text, "NETS", r"\( u_adc CLK \)", wire)


def vdd_stripe_in_arm(layout):
    y = layout.adc_y + layout.um(100)
    wire = "NEW TopMetal2 10000 + SHAPE STRIPE ( %d %d ) ( %d %d )" % (
        layout.adc_x - layout.um(50), y, layout.adc_x + layout.um(10), y)
    return add_wire(layout.text, "SPECIALNETS", r"^\s*- VDD ", wire)


def cell_in_arm(layout):
    cell = next(name for name, c in layout.design["components"].items()
                if c["master"].startswith("sg13g2_") and c["status"] == "PLACED" and re.fullmatch(r"[\w.]+", name))
    return place_at(layout.text, cell, layout.adc_x - layout.um(30), layout.adc_y + layout.um(100))


def long_outline(layout):
    die = layout.die
    return layout.text.replace("DIEAREA ( %d %d ) ( %d %d )" % tuple(die),
                               "DIEAREA ( %d %d ) ( %d %d )" % (die[0], die[1], die[2], round(die[2] * 1.65)), 1)


def section_bounds(text, name):
    return text.index("\n%s " % name), text.index("\nEND %s" % name)


def move_components(text, names, dx, dy):
    start, end = section_bounds(text, "COMPONENTS")
    parts = text[start:end].split(";")
    moved = 0
    for index, part in enumerate(parts):
        match = re.match(r"\s*- (\S+) ", part)
        if match and match.group(1) in names:
            place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", part)
            parts[index] = part[:place.start()] + "+ %s ( %d %d )" % (
                place.group(1), int(place.group(2)) + dx, int(place.group(3)) + dy) + part[place.end():]
            moved += 1
    if moved != len(names):
        raise EditError("moved %d of %d cells" % (moved, len(names)))
    return text[:start] + ";".join(parts) + text[end:]


def remove_components(text, names):
    """The DEF without the cells, and without their pins on every net."""
    start, end = section_bounds(text, "COMPONENTS")
    parts = text[start:end].split(";")
    kept = [part for part in parts if (re.match(r"\s*- (\S+) ", part) or [None, None])[1] not in names]
    if len(parts) - len(kept) != len(names):
        raise EditError("found %d of %d cells" % (len(parts) - len(kept), len(names)))
    body = ";".join(kept)
    body = re.sub(r"COMPONENTS (\d+) ", lambda m: "COMPONENTS %d " % (int(m.group(1)) - len(names)), body, count=1)
    text = text[:start] + body + text[end:]
    start, end = section_bounds(text, "NETS")
    pattern = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)" % "|".join(re.escape(name) for name in names))
    return text[:start] + pattern.sub("", text[start:end]) + text[end:]


def spare_clusters(layout):
    """Each cluster's cell names and the centre of the box around them."""
    cells = {}
    for name in layout.design["components"]:
        match = check_floorplan.SPARE_NAME.match(name)
        if match:
            cells.setdefault("spare_" + match.group(1), []).append(name)
    components = layout.design["components"]
    clusters = {}
    for cluster, names in cells.items():
        boxes = [check_floorplan.box_of(components[n], layout.masters[components[n]["master"]]) for n in names]
        clusters[cluster] = (names, ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                     (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    if not clusters:
        raise EditError("no spare cluster in the DEF")
    return clusters


def cluster_to(layout, x, y):
    """Move the cluster nearest the point so that its centre lands there, on the site and row-pair grid."""
    clusters = spare_clusters(layout)
    names, centre = min(clusters.values(), key=lambda c: abs(c[1][0] - x) + abs(c[1][1] - y))
    site = layout.um(check_floorplan.SITE_WIDTH)
    pair = layout.um(2 * check_floorplan.ROW_HEIGHT)
    dx = round(layout.um(x - centre[0]) / site) * site
    dy = round(layout.um(y - centre[1]) / pair) * pair
    return move_components(layout.text, set(names), dx, dy)


def spare_in_channel(layout):
    west, east = layout.pes["u_pe0"], layout.pes["u_pe1"]
    return cluster_to(layout, (west[2] + east[0]) / 2, (west[1] + west[3]) / 2)


def spare_by_adc(layout):
    # The band under the ADC's keep-out at the compact outline, the keep-out's west arm at the base outline
    adc = layout.adc_box
    keepout = check_floorplan.ADC_KEEPOUT
    if layout.level == "lullaby_top_2x2":
        bottom = max(box[3] for box in layout.pes.values() if box[3] <= adc[1])
        return cluster_to(layout, (adc[0] + adc[2]) / 2, (bottom + adc[1] - keepout) / 2)
    return cluster_to(layout, adc[0] - keepout / 2, (adc[1] + adc[3]) / 2)


def spare_cluster_removed(layout):
    """Remove the cluster nearest the middle of all clusters, which leaves a hole in the grid."""
    clusters = spare_clusters(layout)
    xs = [centre[0] for _, centre in clusters.values()]
    ys = [centre[1] for _, centre in clusters.values()]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    cluster = min(clusters, key=lambda c: abs(clusters[c][1][0] - middle[0]) + abs(clusters[c][1][1] - middle[1]))
    print("%s: removing %s at (%.1f, %.1f)" % (layout.level, cluster, *clusters[cluster][1]))
    return remove_components(layout.text, set(clusters[cluster][0]))


def register_beyond_reach(layout):
    """A register moved into the rows outside the grid's area that lie beyond reach: at lullaby_top the east
    margin beside PE 3's link pins, at the compact outline the band under the ADC column."""
    register = next(name for name, c in layout.design["components"].items()
                    if c["master"].startswith("sg13g2_sdf") and not name.startswith("spare_")
                    and c["status"] == "PLACED" and re.fullmatch(r"[\w.$]+", name))
    if layout.level == "lullaby_top_2x2":
        bottom = max(box[3] for box in layout.pes.values() if box[3] <= layout.adc_box[1])
        x, y = layout.die[2] / layout.scale - 40.0, bottom + 15.0
    else:
        east = max(layout.pes.values(), key=lambda box: box[2])
        x, y = (east[2] + layout.die[2] / layout.scale) / 2 - 10.0, east[1] + 600.0
    print("%s: moving %s to (%.1f, %.1f)" % (layout.level, register, x, y))
    return place_at(layout.text, register, layout.um(x), layout.um(y))


def exclusion_removed(layout):
    """The soft placement blockages that keep registers out of the rows beyond reach, removed."""
    return blockages(layout.text, lambda kind, r: None if "SOFT" in kind else r)


def spare_cell_missing(layout):
    return remove_components(layout.text, {"spare_00_delay"})


# Each fault: an edit of the placed DEF and the message that the check must give for it
SPARE_FAULTS = [
    ("spare_in_pe_channel", spare_in_channel,
     r"FAIL spare clusters: cluster spare_\d+ lies in the [\d.]+ um channel between u_pe0 and u_pe1"),
    ("spare_cluster_removed", spare_cluster_removed,
     r"FAIL spare clusters: the grid leaves \d+ points of the area where a cluster may stand beyond 200 um"),
    ("register_beyond_reach", register_beyond_reach,
     r"FAIL spare clusters: 1 registers lie beyond 200 um of every cluster centre"),
    ("exclusion_removed", exclusion_removed,
     r"FAIL spare clusters: \d+ points where cells may stand lie beyond 200 um of every cluster centre with no "
     r"placement blockage"),
    ("spare_cell_missing", spare_cell_missing,
     r"FAIL spare clusters: cluster spare_00 lacks 1 of its 17 cells: delay"),
]

COMPACT_FAULTS = [
    ("north_pe_in_r0", lambda l: move(l.text, "u_pe3", orient="N"),
     r"FAIL PE rows: u_pe3 in the north row is R0 \(N\), so its north edge faces away from the strip"),
    ("south_pe_in_r180", lambda l: move(l.text, "u_pe1", orient="S"),
     r"FAIL PE rows: u_pe1 in the south row is R180 \(S\)"),
    ("channel_40um", lambda l: move(move(l.text, "u_pe1", dx=l.um(10.24)), "u_pe2", dx=l.um(10.24)),
     r"FAIL PE rows: channel of 40\.00 um between u_pe0 and u_pe1"),
    ("north_row_shifted", lambda l: move(move(l.text, "u_pe3", dx=-l.um(4.8)), "u_pe2", dx=-l.um(4.8)),
     r"FAIL PE rows: u_pe3 is not straight above u_pe0"),
    ("strip_20um_short", lambda l: move(move(l.text, "u_pe3", dy=-l.um(20)), "u_pe2", dy=-l.um(20)),
     r"FAIL PE rows: strip of 509\.62 um between the rows"),
    ("stage_sram_r180", lambda l: move(l.text, "u_staging.u_stage0.u_macro", orient="S"),
     r"FAIL strip: u_staging\.u_stage0\.u_macro is S, the plan has R0"),
    ("adc_in_r90", lambda l: move(l.text, "u_adc", orient="W"),
     r"FAIL ADC: u_adc is R90 \(W\), the plan has R270 \(DEF E\)"),
    ("adc_lane_10um", lambda l: move(l.text, "u_adc", dx=-l.um(10)),
     r"FAIL ADC: u_adc ends 10\.00 um short of the die's east edge, leaving a lane beside it"),
    ("north_arm_short", short_north_arm,
     r"FAIL ADC keep-out ring: Metal1 obstructions leave 400\.00 um2 of the north arm open"),
    ("metal4_west_arm_open", open_metal4,
     r"FAIL ADC keep-out ring: Metal4 obstructions leave 17600\.00 um2 of the west arm open"),
    ("cell_in_west_arm", cell_in_arm,
     r"FAIL ADC keep-out ring: 1 cells in the keep-out, such as "),
    ("foreign_wire_north_arm", foreign_wire,
     r"FAIL ADC keep-out ring: net clk has wire in the north arm on Metal5"),
    ("adc_clock_in_south_arm", adc_clock_astray,
     r"FAIL ADC keep-out ring: net \S+ of u_adc has wire outside its pins' span, in the south arm on Metal4"),
    ("vdd_stripe_off_bar", vdd_stripe_in_arm,
     r"FAIL ADC keep-out ring: supply VDD has TopMetal2 wire in the west arm"),
    ("clk_on_north_edge", clk_north,
     r"FAIL pin sides: pin clk is not on the west edge"),
    ("avdd_off_east_edge", avdd_off_edge,
     r"FAIL compact pins: supply pin AVDD has a TopMetal2 shape at \([\d.]+, [\d.]+\) off the east edge"),
    ("avdd_on_vdd_stripe", avdd_onto_vdd,
     r"FAIL compact pins: AVDD meets a VDD or VSS shape on TopMetal2"),
    ("outline_1_65", long_outline,
     r"FAIL compact outline: the longer side is 1\.6500 times the shorter, over 1\.6"),
]

FAULTS = {
    "lullaby_top": SPARE_FAULTS + [
        ("spare_in_adc_keepout", spare_by_adc,
         r"FAIL spare clusters: cluster spare_\d+ lies in the west arm of the ADC keep-out"),
    ],
    "lullaby_top_2x2": COMPACT_FAULTS + SPARE_FAULTS + [
        ("spare_in_adc_band", spare_by_adc,
         r"FAIL spare clusters: cluster spare_\d+ lies in the band beside the ADC column"),
    ],
}


def run_check(level, def_file, config, placed, report):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--level", level, "--def", str(def_file),
               "--config", config] + (["--placed"] if placed else [])
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    Path(report).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="lullaby_top_2x2", choices=sorted(FAULTS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, so the check runs without --placed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of faults to run")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    layout = Layout(arguments.def_file, arguments.level, arguments.config)
    placed = not arguments.global_placement

    # The unedited DEF must pass, or no fault below proves anything
    code, output = run_check(arguments.level, arguments.def_file, arguments.config, placed, work / "clean.txt")
    if code != 0:
        print(output)
        print("the unedited DEF fails its check")
        return 1
    print("clean: passes")

    faults = [f for f in FAULTS[arguments.level] if not arguments.only or f[0] in arguments.only]
    jobs = []
    for name, edit, expected in faults:
        try:
            text = edit(layout)
        except (EditError, ValueError, KeyError, StopIteration, AttributeError) as error:
            jobs.append((name, expected, None, "edit failed: %s" % error))
            continue
        if text == layout.text:
            jobs.append((name, expected, None, "edit changed nothing"))
            continue
        (work / (name + ".def")).write_text(text)
        jobs.append((name, expected, work / (name + ".def"), None))

    def judge(job):
        name, expected, def_file, problem = job
        if problem:
            return name, False, problem
        code, output = run_check(arguments.level, def_file, arguments.config, placed, work / (name + ".txt"))
        found = re.search("^" + expected + ".*$", output, re.M)
        if code == 1 and found:
            return name, True, found.group(0)
        if code == 0:
            return name, False, "the check passed"
        return name, False, "exit %d without the expected message; see %s" % (code, work / (name + ".txt"))

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, caught, line in pool.map(judge, jobs):
            print("%s: %s: %s" % (name, "caught" if caught else "MISSED", line))
            missed += not caught
    print("%d of %d faults caught" % (len(jobs) - missed, len(jobs)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
