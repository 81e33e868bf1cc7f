#!/usr/bin/env python3
"""Hold a placed design (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Floorplan and scan targets of each level. West, east and north list port patterns by side; every other
# port of a level with sides must go on the remaining side.
LEVELS = {
    "lullaby_pe": {
        "utilization_pct": 56.0,
        "utilization_floor_pct": 45.0,
        "routing_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "chains": 4,
        "sides": {
            "west": ["xin_*", "yin_*", "scan_in*"],
            "east": ["xout_*", "yout_*", "scan_out*"],
            "north": ["*"],
        },
        "paired_sides": [("xin_", "xout_"), ("yin_", "yout_"), ("scan_in", "scan_out")],
        "macros": [
            {"pattern": "*u_prog*", "orient": "N", "edge": "north"},
            {"pattern": "*u_dmem0*", "orient": "FS", "edge": "south"},
            {"pattern": "*u_dmem1*", "orient": "FS", "edge": "south"},
        ],
        "west_of": [("*u_dmem0*", "*u_dmem1*")],
        "band_ports": ["xin_*", "yin_*", "xout_*", "yout_*", "scan_in*", "scan_out*"],
        "north_gap_beside": "*u_prog*",
    },
    "lullaby_top": {
        "utilization_pct": None,
        "utilization_floor_pct": None,
        "routing_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "chains": 4,
        "sides": None,
        "paired_sides": [],
        "macros": [],
        "west_of": [],
        "band_ports": [],
        "north_gap_beside": None,
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MAX_FANOUT = 8


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    """Plain assignments of a make include (export NAME = value)."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")] if match else []


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"x": float(x) / scale, "y": float(y) / scale, "count": int(count_x), "step": float(step_x) / scale})

    components = {}
    for statement in section(text, "COMPONENTS"):
        tokens = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(tokens[1])] = {
            "master": tokens[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in section(text, "PINS"):
        tokens = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[unescape(tokens[1])] = {
            "net": unescape(net.group(1)) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        }

    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split("+")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
                                                              if re.search(r"^NETS", text, re.M) else ""))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wire_layers": layers}


class Check:
    def __init__(self):
        self.groups = []
        self.faults = []
        self.notes = []

    def group(self, name):
        self.groups.append(name)

    def fail(self, text):
        self.faults.append((self.groups[-1], text))

    def note(self, text):
        self.notes.append(text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(level, design, masters, settings, placed, check):
    rules = LEVELS[level]
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    die = design["die"]

    # Outline against the flow's settings
    check.group("outline")
    if "DIE_AREA" in settings:
        expected = [float(v) for v in settings["DIE_AREA"].split()]
        if any(abs(a - b) > 0.005 for a, b in zip(expected, die)):
            check.fail("die %s differs from DIE_AREA %s" % (die, expected))
    core = [float(v) for v in settings["CORE_AREA"].split()] if "CORE_AREA" in settings else die
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        check.fail("no LEF for %s" % ", ".join(missing))
        return

    # Utilization: cells and macros over the core, fill left out
    check.group("utilization")
    used = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and ("fill" in component["master"] or "decap" in component["master"]):
            continue
        used += master["width"] * master["height"]
    utilization = 100.0 * used / core_area
    check.note("utilization %.1f%% of a %.0f um2 core" % (utilization, core_area))
    if rules["utilization_pct"] is not None:
        if utilization > rules["utilization_pct"] + 0.5:
            check.fail("utilization %.1f%% over the target of %.1f%%" % (utilization, rules["utilization_pct"]))
        if utilization < rules["utilization_floor_pct"]:
            check.fail("utilization %.1f%% under %.1f%%: the outline is larger than the design needs"
                       % (utilization, rules["utilization_floor_pct"]))

    # Routing layers
    check.group("routing layers")
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != rules["routing_layer"]:
        check.fail("MAX_ROUTING_LAYER is %s, the level routes up to %s" % (top_layer, rules["routing_layer"]))
    ceiling = LAYER_ORDER.index(rules["routing_layer"])
    for layer in design["wire_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > ceiling:
            check.fail("signal wires on %s, above %s" % (layer, rules["routing_layer"]))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != rules["supply_layer"]:
                check.fail("supply pin %s on %s, not %s" % (name, pin["layer"], rules["supply_layer"]))
        elif pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > ceiling:
            check.fail("pin %s on %s, above %s" % (name, pin["layer"], rules["routing_layer"]))

    # Macros: orientation, edge, order and keep-outs
    check.group("macros")
    halo_x, halo_y = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {}
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            check.fail("macro %s is %s" % (name, component["status"]))
            continue
        box = box_of(component, masters[component["master"]])
        boxes[name] = box
        if box[0] < core[0] - 0.005 or box[1] < core[1] - 0.005 or box[2] > core[2] + 0.005 or box[3] > core[3] + 0.005:
            check.fail("macro %s lies outside the core" % name)
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                check.fail("macros %s and %s overlap" % (first, second))

    row_height = 3.78
    found = {}
    for rule in rules["macros"]:
        names = [name for name in macros if fnmatch.fnmatchcase(name, rule["pattern"])]
        if len(names) != 1:
            check.fail("%d macros match %s, the plan has one" % (len(names), rule["pattern"]))
            continue
        name = names[0]
        found[rule["pattern"]] = name
        if name not in boxes:
            continue
        if macros[name]["orient"] != rule["orient"]:
            check.fail("macro %s is %s, the plan has %s" % (name, macros[name]["orient"], rule["orient"]))
        box = boxes[name]
        gap = core[3] - box[3] if rule["edge"] == "north" else box[1] - core[1]
        if gap > row_height:
            check.fail("macro %s is %.1f um from the %s edge of the core" % (name, gap, rule["edge"]))
    for west, east in rules["west_of"]:
        if west in found and east in found and found[west] in boxes and found[east] in boxes:
            if boxes[found[west]][2] > boxes[found[east]][0]:
                check.fail("%s is not west of %s" % (found[west], found[east]))

    check.group("keep-outs")
    keepouts = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for name, b in boxes.items()}
    for row in design["rows"]:
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height)
        for name, keepout in keepouts.items():
            if overlaps(row_box, keepout):
                check.fail("a row at y = %.2f enters the keep-out of %s" % (row["y"], name))
                break
    if placed:
        inside = 0
        for name, component in components.items():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            box = box_of(component, master)
            if any(overlaps(box, keepout) for keepout in keepouts.values()):
                inside += 1
        if inside:
            check.fail("%d cells lie in macro keep-outs" % inside)

    # Pin sides
    check.group("pin sides")
    if rules["sides"]:
        tolerance = 1.0
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                check.fail("pin %s is not placed" % name)
                continue
            side = next(s for s, patterns in rules["sides"].items() if matches(name, patterns))
            at = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                  "north": die[3] - pin["y"], "south": pin["y"] - die[1]}[side]
            if at > tolerance:
                check.fail("pin %s is not on the %s edge" % (name, side))
        for west, east in rules["paired_sides"]:
            for name, pin in pins.items():
                if name.startswith(west) and pin["y"] is not None:
                    partner = east + name[len(west):]
                    if partner in pins and pins[partner]["y"] is not None and abs(pins[partner]["y"] - pin["y"]) > 0.005:
                        check.fail("pins %s and %s are not at one height" % (name, partner))
        strips = [boxes[found[r["pattern"]]] for r in rules["macros"] if r["pattern"] in found and found[r["pattern"]] in boxes]
        if strips:
            band_bottom = max(b[3] for b in strips if b[1] - core[1] < row_height)
            band_top = min(b[1] for b in strips if core[3] - b[3] < row_height)
            for name, pin in pins.items():
                if matches(name, rules["band_ports"]) and pin["y"] is not None and not band_bottom <= pin["y"] <= band_top:
                    check.fail("pin %s lies outside the band between the SRAM strips" % name)
        beside = rules["north_gap_beside"]
        if beside in found and found[beside] in boxes:
            limit = boxes[found[beside]][2] + halo_x
            for name, pin in pins.items():
                if pin["use"] not in ("POWER", "GROUND") and pin["y"] is not None and die[3] - pin["y"] <= tolerance \
                        and pin["x"] < limit:
                    check.fail("north pin %s lies over the program SRAM, not in the gap beside it" % name)

    # Scan chains
    check.group("scan chains")
    drivers = {}
    loads = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            master = masters[components[instance]["master"]]
            direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net

    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    if plain:
        check.fail("%d flops have no scan twin, such as %s" % (len(plain), plain[0]))
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}

    def terminal(instance, direction):
        master = masters[components[instance]["master"]]
        return next(p for p, (d, use) in master["pins"].items() if d == direction and use == "SIGNAL")

    def past_buffers(net):
        """Nets reached from a net through buffers and inverters, the net itself first."""
        reached = [net]
        for instance, pin in loads.get(net, []):
            if REPEATER.match(components[instance]["master"]):
                out = net_of.get((instance, terminal(instance, "OUTPUT")))
                if out:
                    reached += past_buffers(out)
        return reached

    def source(net):
        """The net's driver, traced back through buffers and inverters."""
        while net in drivers and REPEATER.match(components[drivers[net][0]]["master"]):
            instance = drivers[net][0]
            net = net_of.get((instance, terminal(instance, "INPUT")))
        return drivers.get(net)

    chained = set()
    lengths = []
    inputs = sorted((n for n in pins if n.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n).group()))
    if len(inputs) != rules["chains"]:
        check.fail("%d scan inputs, the plan has %d chains" % (len(inputs), rules["chains"]))
    for scan_input in inputs:
        output = scan_input.replace("scan_in", "scan_out")
        chain = []
        net = pins[scan_input]["net"]
        while True:
            following = [(i, p) for n in past_buffers(net) for i, p in loads.get(n, []) if p == "SCD" and i in flops]
            if len(following) != 1:
                break
            flop = following[0][0]
            if flop in chained or flop in chain:
                check.fail("flop %s is on a chain twice" % flop)
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
            if net is None:
                break
        end = source(pins[output]["net"]) if output in pins and pins[output]["net"] else None
        if not chain:
            check.fail("chain %s reaches no scan flop" % scan_input)
            continue
        if end != (chain[-1], "Q"):
            check.fail("chain %s ends at %s, not at %s" % (scan_input, chain[-1], output))
        first, last = components[chain[0]]["x"], components[chain[-1]]["x"]
        if first is not None and last is not None and first > last:
            check.fail("chain %s runs east to west" % scan_input)
        chained.update(chain)
        lengths.append(len(chain))
    if flops - chained:
        check.fail("%d scan flops are on no chain" % len(flops - chained))
    if lengths:
        check.note("scan chains of %s flops" % ", ".join(str(n) for n in lengths))
        if max(lengths) - min(lengths) > max(2, max(lengths) // 100):
            check.fail("chains differ in length: %s" % lengths)

    enable = pins.get("scan_en", {}).get("net")
    if enable:
        tree = past_buffers(enable)
        served = {i for n in tree for i, p in loads.get(n, []) if p == "SCE" and i in flops}
        if flops - served:
            check.fail("%d scan flops are not enabled by scan_en" % len(flops - served))
        if placed:
            widest = max(len(loads.get(n, [])) for n in tree)
            check.note("scan_en tree of %d nets, fanout at most %d" % (len(tree), widest))
            if widest > MAX_FANOUT:
                check.fail("scan_en has no buffer tree: a net of it drives %d pins" % widest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow configuration (config.mk)")
    parser.add_argument("--placed", action="store_true", help="the cells are legalized: check keep-outs and the scan_en tree")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(kit, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
    lefs += arguments.lef

    result = Check()
    check(arguments.level, read_def(arguments.def_file), read_lefs(lefs), read_config(arguments.config),
          arguments.placed, result)
    for note in result.notes:
        print("note: %s" % note)
    for group, fault in result.faults:
        print("FAIL %s: %s" % (group, fault))
    failed = {group for group, _ in result.faults}
    print("%d passed, %d failed" % (len(result.groups) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
