#!/usr/bin/env python3
"""Hold a placed design (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tempfile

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
    "lullaby_pe_1k": {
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
        "chain_tail": "u_pe0/scan_in[%d]",
        "chain_direction": "west",
        "sides": {
            "west": ["clk", "rst_n", "axi_aresetn", "axi_aclk", "s_axi_*", "scan_in*", "scan_en", "test_mode"],
            "east": ["res_*", "scan_out*"],
            "north": ["adc_vin*", "sensor_*"],
        },
        "paired_sides": [],
        "macros": [],
        "west_of": [],
        "band_ports": [],
        "north_gap_beside": None,
        "lefs_from_config": True,
        "extra": lambda design, masters, settings, placed, check: check_top(design, masters, settings, placed, check),
    },
    "lullaby_top_2x2": {
        "utilization_pct": None,
        "utilization_floor_pct": None,
        "routing_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "chains": 4,
        "chain_tail": "u_pe0/scan_in[%d]",
        "chain_direction": "east",
        "sides": {
            "west": ["clk", "rst_n", "axi_aresetn", "axi_aclk", "s_axi_*", "res_*", "scan_*", "test_mode", "sensor_*"],
            "east": ["adc_vin*"],
        },
        "paired_sides": [],
        "macros": [],
        "west_of": [],
        "band_ports": [],
        "north_gap_beside": None,
        "lefs_from_config": True,
        "extra": lambda design, masters, settings, placed, check: check_top_2x2(design, masters, settings, placed, check),
    },
}
# The long-line top keeps lullaby_top's outline rules, pin sides, layers and chains with its own PE block
LEVELS["lullaby_top_1k"] = dict(LEVELS["lullaby_top"])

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
            shapes = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
                layer = None
                for token in re.finditer(r"LAYER (\S+) ;|RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    elif layer:
                        shapes.setdefault(pin.group(1), []).append((layer,) + tuple(float(v) for v in token.groups()[1:]))
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "shapes": shapes,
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
            "shapes": pin_shapes(statement, scale),
        }

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"^- LAYER (\S+)", statement)
        blockages.append({
            "kind": layer.group(1) if layer else "PLACEMENT" if statement.startswith("- PLACEMENT") else None,
            "hard": not re.search(r"\+ (SOFT|PARTIAL|COMPONENT|PUSHDOWN)", statement),
            "rects": [tuple(float(v) / scale for v in rect) for rect in rects],
            "readable": "POLYGON" not in statement,
        })

    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split("+")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
                                                              if re.search(r"^NETS", text, re.M) else ""))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wire_layers": layers,
            "blockages": blockages}


def pin_shapes(statement, scale):
    """Every port's rectangles of a DEF pin, placed: [(layer, x1, y1, x2, y2)], or None where a port can't be read."""
    shapes = []
    for port in re.split(r"\+ PORT", statement):
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not rects:
            continue
        if not place or place.group(3) != "N":
            return None
        x, y = float(place.group(1)), float(place.group(2))
        for layer, x1, y1, x2, y2 in rects:
            shapes.append((layer, (x + float(x1)) / scale, (y + float(y1)) / scale,
                           (x + float(x2)) / scale, (y + float(y2)) / scale))
    return shapes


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
    edge_macros = settings.get("FLOW_EDGE_MACROS", "").split()
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            check.fail("macro %s is %s" % (name, component["status"]))
            continue
        box = box_of(component, masters[component["master"]])
        boxes[name] = box
        # A macro of FLOW_EDGE_MACROS stands against the die edge, outside the core
        bound, bound_name = (die, "die") if component["master"] in edge_macros else (core, "core")
        if box[0] < bound[0] - 0.005 or box[1] < bound[1] - 0.005 or box[2] > bound[2] + 0.005 or box[3] > bound[3] + 0.005:
            check.fail("macro %s lies outside the %s" % (name, bound_name))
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
            side = next((s for s, patterns in rules["sides"].items() if matches(name, patterns)), None)
            if side is None:
                check.fail("pin %s has no side in the plan" % name)
                continue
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
        tail = chain_tail_net(rules, design, inputs.index(scan_input), output)
        if rules.get("chain_tail"):
            output = rules["chain_tail"] % inputs.index(scan_input)
        end = source(tail) if tail else None
        if not chain:
            check.fail("chain %s reaches no scan flop" % scan_input)
            continue
        if end != (chain[-1], "Q"):
            check.fail("chain %s ends at %s, not at %s" % (scan_input, chain[-1], output))
        first, last = components[chain[0]]["x"], components[chain[-1]]["x"]
        if first is not None and last is not None and not chain_runs_planned_way(rules, first, last):
            check.fail("chain %s runs %s" % (scan_input, "east to west" if first > last else "west to east"))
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


def chain_tail_net(rules, design, index, output):
    """Net on which chain `index` must end: the level's scan output, or the pin of the block it hands on to."""
    if rules.get("chain_tail"):
        instance, pin = (rules["chain_tail"] % index).rsplit("/", 1)
        return next((net for net, terms in design["nets"].items() if (instance, pin) in terms), None)
    return design["pins"][output]["net"] if output in design["pins"] else None


def chain_runs_planned_way(rules, first, last):
    if rules.get("chain_direction") == "west":
        return first >= last
    return first <= last


def config_lefs(config):
    """The flow's ADDITIONAL_LEFS, as make expands them from the level's configuration."""
    return config_value(config, "ADDITIONAL_LEFS").split()


def config_value(config, name):
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as makefile:
        makefile.write("include %s\nshow:\n\t@echo $(%s)\n" % (os.path.abspath(config), name))
        makefile.flush()
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile.name, "show"],
                                capture_output=True, text=True, check=True)
    return result.stdout.strip()


# Top level: outline, macro row, ADC keep-out, pin spans and chain ends

ADC_KEEPOUT = 40.0
PE_CHANNEL_MAX = 30.0
ASPECT = 2.2
ASPECT_TOLERANCE = 0.001
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def layer_widths(paths):
    """Default wire width of each routing layer in the technology LEF."""
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
                widths[match.group(1)] = float(width.group(1)) if width else 0.2
    return widths


def read_wiring(path, widths):
    """Boxes of routed wires, vias and patches: {net: [(layer, x1, y1, x2, y2)]} for NETS and SPECIALNETS."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wiring = {"NETS": {}, "SPECIALNETS": {}}
    for kind, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in section(text, kind):
            name = unescape(statement.split()[1])
            boxes = []
            for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", statement)[1:]:
                tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
                layer = tokens[0]
                width = widths.get(layer, 0.2)
                if special and len(tokens) > 1 and re.match(r"^\d+$", tokens[1]):
                    width = float(tokens[1]) / scale
                points = []
                position = 1
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        closing = tokens.index(")", position)
                        values = tokens[position + 1:closing]
                        if points and len(values) >= 2:
                            x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                            y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                        elif len(values) >= 2 and "*" not in values[:2]:
                            x, y = float(values[0]) / scale, float(values[1]) / scale
                        else:
                            position = closing + 1
                            continue
                        points.append((x, y))
                        position = closing + 1
                    elif token == "RECT" and points and tokens[position + 1] == "(":
                        closing = tokens.index(")", position + 1)
                        dx1, dy1, dx2, dy2 = [float(v) / scale for v in tokens[position + 2:closing]]
                        x, y = points[-1]
                        boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                        position = closing + 1
                    elif token in ("+", ";") or token.isupper() or token.isdigit():
                        position += 1
                    else:
                        # A via name after a point: a small box on the layers it joins
                        if points:
                            x, y = points[-1]
                            boxes.append((layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3))
                        position += 1
                # Regular wires run on past their end points by half their width, special wires stop at them
                half = width / 2.0
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    along_x = 0.0 if special and y1 == y2 else half
                    along_y = 0.0 if special and x1 == x2 else half
                    boxes.append((layer, min(x1, x2) - (half if x1 == x2 else along_x),
                                  min(y1, y2) - (half if y1 == y2 else along_y),
                                  max(x1, x2) + (half if x1 == x2 else along_x),
                                  max(y1, y2) + (half if y1 == y2 else along_y)))
            if boxes:
                wiring[kind].setdefault(name, []).extend(boxes)
    return wiring


def check_top(design, masters, settings, placed, check):
    components = design["components"]
    pins = design["pins"]
    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]

    def box(name):
        component = components[name]
        return box_of(component, masters[component["master"]])

    # Outline: 2.2 to 1 within 0.1%
    check.group("top outline")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.note("die %.2f x %.2f um, aspect %.4f" % (die[2] - die[0], die[3] - die[1], aspect))
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        check.fail("die aspect %.4f is not %.1f within %.1f%%" % (aspect, ASPECT, 100 * ASPECT_TOLERANCE))

    # PE row: R0, one row on the core's bottom, west to east, channels of 0 to 30 um
    check.group("top macros")
    row = []
    for index in range(4):
        name = "u_pe%d" % index
        if name not in components or components[name]["x"] is None:
            check.fail("%s is missing or not placed" % name)
            continue
        if components[name]["orient"] != "N":
            check.fail("%s is %s, the plan has R0" % (name, components[name]["orient"]))
        if abs(components[name]["y"] - core[1]) > 0.005:
            check.fail("%s sits at y = %.2f, not on the core's bottom at %.2f" % (name, components[name]["y"], core[1]))
        row.append((name, box(name)))
    for (west, west_box), (east, east_box) in zip(row, row[1:]):
        gap = east_box[0] - west_box[2]
        if not 0.0 <= gap <= PE_CHANNEL_MAX:
            check.fail("channel of %.2f um between %s and %s, the plan has 0 to %.0f um" % (gap, west, east, PE_CHANNEL_MAX))
    if len(row) == 4:
        check.note("PE channels %s um" % ", ".join("%.2f" % (b[1][0] - a[1][2]) for a, b in zip(row, row[1:])))

    # Staging SRAMs against the north edge of the core, ADC in its north-east corner
    stages = sorted(name for name, c in components.items() if c["master"].startswith("RM_IHPSG13_2P_"))
    if len(stages) != 2:
        check.fail("%d staging SRAMs, the plan has 2" % len(stages))
    for name in stages:
        if components[name]["orient"] != "N":
            check.fail("%s is %s, the plan has R0" % (name, components[name]["orient"]))
        if core[3] - box(name)[3] > ROW_HEIGHT:
            check.fail("%s is %.2f um below the core's north edge" % (name, core[3] - box(name)[3]))
    adc = [name for name, c in components.items() if c["master"] == "adc_4ch12"]
    if len(adc) != 1:
        check.fail("%d ADC macros, the plan has 1" % len(adc))
        return
    adc_box = box(adc[0])
    if components[adc[0]]["orient"] != "N":
        check.fail("%s is %s, the plan has R0" % (adc[0], components[adc[0]]["orient"]))
    if core[2] - adc_box[2] > SITE_WIDTH or core[3] - adc_box[3] > ROW_HEIGHT:
        check.fail("%s is %.2f um from the core's east edge and %.2f um from its north edge"
                   % (adc[0], core[2] - adc_box[2], core[3] - adc_box[3]))

    # ADC keep-out: an L of 40 um on the west and south sides, out to the die's north and east edges
    check.group("ADC keep-out")
    arms = {
        "west arm": (adc_box[0] - ADC_KEEPOUT, adc_box[1] - ADC_KEEPOUT, adc_box[0], die[3]),
        "south arm": (adc_box[0], adc_box[1] - ADC_KEEPOUT, die[2], adc_box[1]),
    }
    # Cells are judged once they are legalized: global placement may still overlap a placement blockage
    inside = [name for name in components if name != adc[0] and components[name]["x"] is not None
              and any(overlaps(box(name), arm) for arm in arms.values())]
    if inside and placed:
        check.fail("%d cells in the keep-out, such as %s" % (len(inside), inside[0]))
    elif inside:
        check.note("%d cells of the unlegalized placement overlap the keep-out" % len(inside))

    adc_nets = nets_of_instance(design, adc[0])
    wiring, signal_wires = keepout_wiring(design, arms, adc_nets, check)

    # Supplies: only the VDD and VSS TopMetal2 stripes that cross the west arm onto the ADC's own pins
    def own_supply(net, layer, arm_name, shape):
        return (net in ("VDD", "VSS") and layer == "TopMetal2" and arm_name == "west arm"
                and shape[1] >= adc_box[1] and shape[3] <= adc_box[3] and shape[2] >= adc_box[0])

    keepout_supplies(wiring, arms, own_supply, check)
    check.note("keep-out %.2f to %.2f um in x and %.2f to %.2f um in y; %d signal wire shapes in the DEF"
               % (arms["west arm"][0], die[2], arms["south arm"][1], die[3], signal_wires))

    # Pin spans: west pins beside the north strip, east pins beside PE 3 below the keep-out, sensor pins
    # west of the keep-out, analog inputs and supplies above the ADC
    check.group("top pins")
    pe_top = max(b[3] for _, b in row) if row else core[1]
    spans = [
        ("west", ["clk", "rst_n", "axi_aresetn", "axi_aclk", "s_axi_*", "scan_in*", "scan_en", "test_mode"], "y", pe_top, die[3]),
        ("east", ["res_*", "scan_out*"], "y", die[1], min(pe_top, arms["south arm"][1])),
        ("north", ["sensor_*"], "x", die[0], arms["west arm"][0]),
        ("north", ["adc_vin*", "AVDD", "AVSS"], "x", adc_box[0], adc_box[2]),
    ]
    for side, patterns, axis, low, high in spans:
        for name, pin in pins.items():
            if not matches(name, patterns) or pin[axis] is None:
                continue
            if not low <= pin[axis] <= high:
                check.fail("%s pin %s at %s = %.2f lies outside %.2f to %.2f" % (side, name, axis, pin[axis], low, high))
    for name in ("AVDD", "AVSS"):
        if name not in pins or pins[name]["y"] is None or die[3] - pins[name]["y"] > 5.0:
            check.fail("supply pin %s is not on the north edge" % name)

    check_spares(design, masters, settings, dict(row), adc_box, arms, check)
    check_chain_ends(design, masters, LEVELS["lullaby_top"], check)


def nets_of_instance(design, instance_name):
    return {net for net, terms in design["nets"].items() if any(instance == instance_name for instance, _ in terms)}


def keepout_wiring(design, arms, own_nets, check):
    """Signal wires of other nets in the keep-out's pieces; returns the DEF's wiring and its count of signal shapes."""
    tech = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    wiring = read_wiring(design["def_file"], layer_widths([tech]))
    signal_wires = sum(len(boxes) for boxes in wiring["NETS"].values())
    if not signal_wires:
        check.note("the DEF has no signal wiring yet, so only cells and supplies are held to the keep-out")
    foreign = {}
    for net, boxes in wiring["NETS"].items():
        if net in own_nets:
            continue
        for layer, *shape in boxes:
            for arm_name, arm in arms.items():
                if overlaps(shape, arm):
                    foreign.setdefault(net, "%s on %s at (%.2f, %.2f)" % (arm_name, layer, shape[0], shape[1]))
    for net in sorted(foreign)[:10]:
        check.fail("net %s has wire in the %s" % (net, foreign[net]))
    if len(foreign) > 10:
        check.fail("%d nets in all have wire in the keep-out" % len(foreign))
    return wiring, signal_wires


def keepout_supplies(wiring, arms, own_supply, check, summary=False):
    """Supply wires in the keep-out that own_supply does not allow; with summary, one line per net, layer and piece."""
    found = {}
    for net, boxes in wiring["SPECIALNETS"].items():
        for layer, *shape in boxes:
            for arm_name, arm in arms.items():
                if not overlaps(shape, arm):
                    continue
                if not own_supply(net, layer, arm_name, shape):
                    if not summary:
                        check.fail("supply %s has %s wire in the %s at (%.2f, %.2f)" % (net, layer, arm_name, shape[0], shape[1]))
                    found.setdefault((net, layer, arm_name), []).append(shape)
                    break
    if summary:
        for (net, layer, arm_name), shapes in sorted(found.items()):
            more = ", %d shapes in all" % len(shapes) if len(shapes) > 1 else ""
            check.fail("supply %s has %s wire in the %s at (%.2f, %.2f)%s"
                       % (net, layer, arm_name, shapes[0][0], shapes[0][1], more))


# Spare clusters: two scan flops, four ties and eleven gates each, placed and locked before global placement.
# Two ties of each kind hold the 14 low and 9 high inputs within the kit's fanout limit of 8.
SPARE_CLUSTER = {
    "flop_0": "sg13g2_sdfrbp_1", "flop_1": "sg13g2_sdfrbp_1", "tielo_0": "sg13g2_tielo", "tielo_1": "sg13g2_tielo",
    "tiehi_0": "sg13g2_tiehi", "tiehi_1": "sg13g2_tiehi",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2", "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1", "buf": "sg13g2_buf_4", "delay": "sg13g2_dlygate4sd3_1",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")
SPARE_REACH_MAX = 200.0
SPARE_SAMPLE_STEP = 9.6


def row_intervals(design):
    """Row spans by the bottom of their rows."""
    rows = {}
    for row in design["rows"]:
        rows.setdefault(round(row["y"], 3), []).append([row["x"], row["x"] + row["count"] * row["step"]])
    return {y: merge_intervals(spans) for y, spans in rows.items()}


def merge_intervals(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def subtract_intervals(spans, cuts):
    for cut_start, cut_end in cuts:
        left = []
        for start, end in spans:
            if cut_end <= start or cut_start >= end:
                left.append([start, end])
                continue
            if start < cut_start:
                left.append([start, cut_start])
            if cut_end < end:
                left.append([cut_end, end])
        spans = left
    return spans


def free_intervals(rows, regions):
    """Row spans by row bottom, less every region that reaches into the row."""
    free = {}
    for y, spans in rows.items():
        cuts = [(r[0], r[2]) for r in regions if r[1] < y + ROW_HEIGHT - 1e-6 and r[3] > y + 1e-6]
        free[y] = subtract_intervals([list(span) for span in spans], cuts)
    return free


def cluster_area(free, width, height_rows):
    """Row spans that a cluster of the given width and number of rows can cover at some legal place."""
    heights = sorted(free)
    area = {y: [] for y in heights}
    for index in range(len(heights) - height_rows + 1):
        stack = heights[index:index + height_rows]
        if any(abs(b - a - ROW_HEIGHT) > 0.01 for a, b in zip(stack, stack[1:])):
            continue
        common = free[stack[0]]
        for y in stack[1:]:
            common = [[max(a[0], b[0]), min(a[1], b[1])] for a in common for b in free[y]
                      if min(a[1], b[1]) - max(a[0], b[0]) > 0]
        for start, end in common:
            if end - start >= width - 1e-6:
                for y in stack:
                    area[y].append([start, end])
    return {y: merge_intervals(spans) for y, spans in area.items()}


def sample_points(spans_by_row):
    points = []
    for y, spans in spans_by_row.items():
        for start, end in spans:
            x = start + SPARE_SAMPLE_STEP / 2
            while x < end:
                points.append((x, y + ROW_HEIGHT / 2))
                x += SPARE_SAMPLE_STEP
    return points


def nearest_centre(points, centres):
    """Manhattan distance from each point to its nearest centre."""
    import numpy
    if not points:
        return numpy.zeros(0)
    array = numpy.array(points)
    best = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        best = numpy.minimum(best, numpy.abs(array[:, 0] - x) + numpy.abs(array[:, 1] - y))
    return best


def spare_settings(design, settings, check):
    """The SPARE_ settings as lists of numbers, or None when one is missing."""
    values = {}
    for name in ("SPARE_REACH", "SPARE_ADC_KEEPOUT", "SPARE_CHANNEL_MAX", "SPARE_HALO", "SPARE_ADC_COLUMN"):
        # SPARE_HALO refers to MACRO_PLACE_HALO, so it is read as make expands it
        text = settings.get(name) or config_value(design["config"], name)
        if name == "SPARE_ADC_COLUMN" and not text:
            text = "0"
        try:
            values[name] = [float(v) for v in text.split()]
        except ValueError:
            values[name] = []
        if len(values[name]) != (2 if name == "SPARE_HALO" else 1):
            check.fail("%s is missing from the configuration or can't be read: '%s'" % (name, text))
            return None
    return values


def spare_regions(design, masters, values, pe_boxes, adc_box, adc_keepout):
    """Named boxes that no spare cell may overlap, as the flow's cluster placement forbids them."""
    components = design["components"]
    die = design["die"]
    regions = []
    for piece_name, piece in adc_keepout.items():
        regions.append(("the %s of the ADC keep-out" % piece_name, piece))

    # The strip beside the ADC column, from its keep-out to the east edge and between the PE rows
    keepout = values["SPARE_ADC_KEEPOUT"][0]
    if values["SPARE_ADC_COLUMN"][0]:
        bottom = max([box[3] for box in pe_boxes.values() if die[1] < box[3] <= adc_box[1]], default=die[1])
        top = min([box[1] for box in pe_boxes.values() if adc_box[3] <= box[1] < die[3]], default=die[3])
        regions.append(("the band beside the ADC column", (adc_box[0] - keepout, bottom, die[2], top)))

    # Channels: a gap of up to SPARE_CHANNEL_MAX on any side of a PE, to the next PE or the die edge
    channel_max = values["SPARE_CHANNEL_MAX"][0]
    channels = {}
    for pe, box in pe_boxes.items():
        others = [(name, other) for name, other in pe_boxes.items() if name != pe]
        beside = [(name, o) for name, o in others if o[1] < box[3] and box[1] < o[3]]
        above = [(name, o) for name, o in others if o[0] < box[2] and box[0] < o[2]]
        west = max([(o[2], name) for name, o in beside if o[2] <= box[0]], default=(die[0], "the west edge"))
        east = min([(o[0], name) for name, o in beside if o[0] >= box[2]], default=(die[2], "the east edge"))
        south = max([(o[3], name) for name, o in above if o[3] <= box[1]], default=(die[1], "the south edge"))
        north = min([(o[1], name) for name, o in above if o[1] >= box[3]], default=(die[3], "the north edge"))
        gaps = [
            (box[0] - west[0], west[1], (west[0], box[1], box[0], box[3])),
            (east[0] - box[2], east[1], (box[2], box[1], east[0], box[3])),
            (box[1] - south[0], south[1], (box[0], south[0], box[2], box[1])),
            (north[0] - box[3], north[1], (box[0], box[3], box[2], north[0])),
        ]
        for width, neighbour, gap in gaps:
            if 0.0 < width <= channel_max:
                pair = " and ".join(sorted([pe, neighbour], key=lambda name: name.startswith("the ")))
                channels.setdefault(tuple(round(v, 3) for v in gap), "the %.2f um channel between %s" % (width, pair))
    regions += [(name, gap) for gap, name in channels.items()]

    # Macros and PEs with their halo
    halo_x, halo_y = values["SPARE_HALO"]
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") and component["x"] is not None:
            box = box_of(component, master)
            regions.append(("the halo of %s" % name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))

    for blockage in design["blockages"]:
        if blockage["kind"] == "PLACEMENT" and blockage["hard"]:
            for rect in blockage["rects"]:
                regions.append(("a placement blockage at (%.2f, %.2f)" % rect[:2], rect))
    return regions


def check_spares(design, masters, settings, pe_boxes, adc_box, adc_keepout, check):
    """Spare clusters whole and out of the forbidden regions, every point of their area and every register within
    reach, and the rows beyond reach under placement blockages."""
    components = design["components"]
    check.group("spare clusters")
    values = spare_settings(design, settings, check)
    if values is None:
        return
    if values["SPARE_REACH"][0] > SPARE_REACH_MAX:
        check.fail("SPARE_REACH is %.0f um, over the plan's %.0f um" % (values["SPARE_REACH"][0], SPARE_REACH_MAX))
    if values["SPARE_CHANNEL_MAX"][0] < PE_CHANNEL_MAX:
        check.fail("SPARE_CHANNEL_MAX is %.0f um, so channels of up to %.0f um are open to spares"
                   % (values["SPARE_CHANNEL_MAX"][0], PE_CHANNEL_MAX))
    if values["SPARE_ADC_KEEPOUT"][0] < ADC_KEEPOUT:
        check.fail("SPARE_ADC_KEEPOUT is %.0f um, under the ADC's keep-out of %.0f um"
                   % (values["SPARE_ADC_KEEPOUT"][0], ADC_KEEPOUT))

    # Whole clusters
    clusters = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault("spare_" + match.group(1), {})[match.group(2)] = component
    if not clusters:
        check.fail("no spare cluster in the design")
        return
    centres = {}
    for cluster, cells in sorted(clusters.items()):
        missing = sorted(set(SPARE_CLUSTER) - set(cells))
        if missing:
            check.fail("cluster %s lacks %d of its %d cells: %s"
                       % (cluster, len(missing), len(SPARE_CLUSTER), ", ".join(missing)))
        for role, component in sorted(cells.items()):
            if role not in SPARE_CLUSTER:
                check.fail("cluster %s has a cell %s_%s that is not one of its own" % (cluster, cluster, role))
            elif component["master"] != SPARE_CLUSTER[role]:
                check.fail("%s_%s is %s, the cluster has %s" % (cluster, role, component["master"], SPARE_CLUSTER[role]))
            if component["status"] not in ("FIXED", "FIRM"):
                check.fail("%s_%s is %s, not fixed" % (cluster, role, component["status"]))
        boxes = [box_of(c, masters[c["master"]]) for c in cells.values() if c["x"] is not None]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Forbidden regions
    regions = spare_regions(design, masters, values, pe_boxes, adc_box, adc_keepout)
    for cluster, cells in sorted(clusters.items()):
        entered = {}
        for role, component in sorted(cells.items()):
            if component["x"] is None:
                continue
            box = box_of(component, masters[component["master"]])
            for index, (name, region) in enumerate(regions):
                if overlaps(box, region):
                    entered.setdefault(name, (index, "%s_%s at (%.2f, %.2f)" % (cluster, role, box[0], box[1])))
        if entered:
            names = sorted(entered, key=lambda name: entered[name][0])
            where = " and ".join([", ".join(names[:-1]), names[-1]] if len(names) > 1 else names)
            check.fail("cluster %s lies in %s, such as %s" % (cluster, where, entered[names[0]][1]))

    # Reach of every cell with a scan enable, as the flow measures it after global placement. In this kit those
    # are the scan flops, the spare flops among them, and the clock gates.
    reach = values["SPARE_REACH"][0]
    farthest = (None, -1.0)
    beyond = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "SCE" not in master["pins"]:
            continue
        if component["x"] is None:
            check.fail("register %s is not placed" % name)
            continue
        box = box_of(component, master)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=float("inf"))
        if nearest > farthest[1]:
            farthest = (name, nearest)
        beyond += nearest > reach
    if farthest[0] is None:
        check.fail("no register with a scan enable in the design")
        return
    check.note("%d spare clusters, farthest register %s at %.1f um from a cluster centre"
               % (len(clusters), farthest[0], farthest[1]))
    if beyond:
        check.fail("%d registers lie beyond %.0f um of every cluster centre, the farthest %s at %.1f um"
                   % (beyond, reach, farthest[0], farthest[1]))

    # The grid: every point of the area where a cluster may stand within reach of a centre
    rows = row_intervals(design)
    widths = []
    for cells in clusters.values():
        boxes = [box_of(c, masters[c["master"]]) for c in cells.values() if c["x"] is not None]
        if boxes:
            widths.append(max(b[2] for b in boxes) - min(b[0] for b in boxes))
    width = max(widths, default=0.0)
    allowed = cluster_area(free_intervals(rows, [region for _, region in regions]), width, 3)
    allowed_points = sample_points(allowed)
    if not allowed_points:
        check.fail("no area where a cluster of %.2f um may stand" % width)
        return
    distance = nearest_centre(allowed_points, centres.values())
    worst = int(distance.argmax())
    check.note("grid: %d points of the area where a cluster may stand, the farthest at (%.1f, %.1f), %.1f um "
               "from a cluster centre" % (len(allowed_points), allowed_points[worst][0], allowed_points[worst][1],
                                          distance[worst]))
    if distance[worst] > reach:
        check.fail("the grid leaves %d points of the area where a cluster may stand beyond %.0f um of every "
                   "cluster centre, such as (%.1f, %.1f) at %.1f um"
                   % (int((distance > reach).sum()), reach, allowed_points[worst][0], allowed_points[worst][1],
                      distance[worst]))

    # Rows outside that area and beyond reach must lie under a placement blockage, so that no register lands there
    hard = [rect for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["hard"] for rect in b["rects"]]
    every = [rect for b in design["blockages"] if b["kind"] == "PLACEMENT" for rect in b["rects"]]
    outside = {y: subtract_intervals(spans, [tuple(a) for a in allowed.get(y, [])])
               for y, spans in free_intervals(rows, hard).items()}
    outside_points = sample_points(outside)
    distance = nearest_centre(outside_points, centres.values())
    open_points = [point for point, far in zip(outside_points, distance > reach)
                   if far and not any(r[0] <= point[0] <= r[2] and r[1] <= point[1] <= r[3] for r in every)]
    kept = sum(1 for far in distance > reach if far)
    check.note("%d points where cells may stand lie beyond %.0f um of every cluster centre, outside the grid's area; "
               "%d of them under placement blockages" % (kept, reach, kept - len(open_points)))
    if open_points:
        check.fail("%d points where cells may stand lie beyond %.0f um of every cluster centre with no placement "
                   "blockage to keep registers out, such as (%.1f, %.1f)"
                   % (len(open_points), reach, open_points[0][0], open_points[0][1]))


def check_chain_ends(design, masters, rules, check):
    """Chain ends: never a synchronizer's first stage, which would drive PE 0's pin as well as its second stage."""
    components = design["components"]
    check.group("top chain ends")
    drivers = {}
    inputs = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance not in components:
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                inputs.setdefault(instance, net)
    for index in range(rules["chains"]):
        net = chain_tail_net(rules, design, index, None)
        last = drivers.get(net)
        while last is not None and REPEATER.match(components[last]["master"]):
            last = drivers.get(inputs.get(last))
        if last is None:
            check.fail("%s is not driven by a flop" % (rules["chain_tail"] % index))
        elif fnmatch.fnmatchcase(last, "*stage_first*"):
            check.fail("chain %d ends on %s, a synchronizer's first stage" % (index, last))
        else:
            check.note("chain %d ends on %s at x = %.2f" % (index, last, components[last]["x"]))


# Compact outline: two PE rows facing a strip, the ADC at the strip's east end against the die edge

RATIO_MAX = 1.6
# The ring's openings reach 1 um past the ADC's outermost west pins, and its pins are entered on Metal2 in a
# band of 2 um against its west side
PIN_REACH = 1.0
PIN_BAND = 2.0
DEF_ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PLACE_POINT = {
    "N": lambda width, height, x, y: (x, y),
    "W": lambda width, height, x, y: (height - y, x),
    "S": lambda width, height, x, y: (width - x, height - y),
    "E": lambda width, height, x, y: (y, width - x),
    "FN": lambda width, height, x, y: (width - x, y),
    "FS": lambda width, height, x, y: (x, height - y),
    "FW": lambda width, height, x, y: (y, x),
    "FE": lambda width, height, x, y: (height - y, width - x),
}


def placed_shape(component, master, shape):
    """A (layer, x1, y1, x2, y2) shape of a master's view where the component places it."""
    layer, x1, y1, x2, y2 = shape
    turn = PLACE_POINT[component["orient"]]
    (ax, ay), (bx, by) = [turn(master["width"], master["height"], x, y) for x, y in ((x1, y1), (x2, y2))]
    return (layer, component["x"] + min(ax, bx), component["y"] + min(ay, by),
            component["x"] + max(ax, bx), component["y"] + max(ay, by))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def uncovered(region, covers):
    """Parts of a rectangle that no cover reaches, as cells of the grid that every cover's edges cut."""
    xs = sorted({region[0], region[2]} | {v for c in covers for v in (c[0], c[2]) if region[0] < v < region[2]})
    ys = sorted({region[1], region[3]} | {v for c in covers for v in (c[1], c[3]) if region[1] < v < region[3]})
    gaps = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            # Slivers under 5 nm are rounding between the DEF and the LEF
            if x2 - x1 < 0.005 or y2 - y1 < 0.005:
                continue
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(c[0] <= middle_x <= c[2] and c[1] <= middle_y <= c[3] for c in covers):
                gaps.append((x1, y1, x2, y2))
    return gaps


def report_gaps(check, what, piece_name, gaps):
    if gaps:
        area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps)
        check.fail("%s leave %.2f um2 of the %s open, such as (%.2f, %.2f) to (%.2f, %.2f)"
                   % (what, area, piece_name, gaps[0][0], gaps[0][1], gaps[0][2], gaps[0][3]))


def flow_script_value(config, script_variable, name):
    """A number set in one of the flow's Tcl scripts (set NAME VALUE), or None."""
    path = config_value(config, script_variable)
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.search(r"^\s*set\s+%s\s+([\d.]+)\s*$" % name, handle.read(), re.M)
    return float(match.group(1)) if match else None


def check_top_2x2(design, masters, settings, placed, check):
    components = design["components"]
    pins = design["pins"]
    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]

    def box(name):
        component = components[name]
        return box_of(component, masters[component["master"]])

    # Outline: the longer side at most 1.6 times the shorter
    check.group("compact outline")
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = max(width, height) / min(width, height)
    check.note("die %.2f x %.2f um, %.4f mm2, sides %.4f to 1" % (width, height, width * height / 1e6, ratio))
    if ratio > RATIO_MAX:
        check.fail("the longer side is %.4f times the shorter, over %.1f" % (ratio, RATIO_MAX))

    # PE rows: u_pe0 and u_pe1 in R0 on the core's bottom, u_pe3 and u_pe2 in R180 straight above them, every
    # PE's own north edge on the strip
    check.group("PE rows")
    plan = {"u_pe0": ("south", "N"), "u_pe1": ("south", "N"), "u_pe3": ("north", "S"), "u_pe2": ("north", "S")}
    for name, (row, orient) in plan.items():
        if name not in components or components[name]["x"] is None:
            check.fail("%s is missing or not placed" % name)
            return
        if components[name]["orient"] != orient:
            check.fail("%s in the %s row is %s (%s), so its north edge faces away from the strip; the plan has %s (DEF %s)"
                       % (name, row, DEF_ORIENTS.get(components[name]["orient"], components[name]["orient"]),
                          components[name]["orient"], DEF_ORIENTS[orient], orient))
    boxes = {name: box(name) for name in plan}
    if abs(boxes["u_pe0"][1] - core[1]) > 0.005:
        check.fail("u_pe0 sits at y = %.2f, not on the core's bottom at %.2f" % (boxes["u_pe0"][1], core[1]))
    for west, east in (("u_pe0", "u_pe1"), ("u_pe3", "u_pe2")):
        if abs(boxes[west][1] - boxes[east][1]) > 0.005:
            check.fail("%s and %s are not in one row: y = %.2f and %.2f" % (west, east, boxes[west][1], boxes[east][1]))
        gap = boxes[east][0] - boxes[west][2]
        if not 0.0 <= gap <= PE_CHANNEL_MAX:
            check.fail("channel of %.2f um between %s and %s, the plan has 0 to %.0f um"
                       % (gap, west, east, PE_CHANNEL_MAX))
    for south, north in (("u_pe0", "u_pe3"), ("u_pe1", "u_pe2")):
        if abs(boxes[south][0] - boxes[north][0]) > 0.005:
            check.fail("%s is not straight above %s: x = %.2f and %.2f"
                       % (north, south, boxes[north][0], boxes[south][0]))
    strip_bottom = max(boxes["u_pe0"][3], boxes["u_pe1"][3])
    strip_top = min(boxes["u_pe3"][1], boxes["u_pe2"][1])
    strip = strip_top - strip_bottom
    configured = flow_script_value(design["config"], "MACRO_PLACEMENT_TCL", "strip_height")
    track = flow_script_value(design["config"], "MACRO_PLACEMENT_TCL", "track_y")
    if configured is None or track is None:
        check.fail("no strip_height or track_y in the macro placement script")
    elif not configured - track - 0.005 <= strip <= configured + 0.005:
        check.fail("strip of %.2f um between the rows, the flow sets %.2f um on a %.2f um grid"
                   % (strip, configured, track))
    check.note("PE channels %.2f um (south) and %.2f um (north), strip %.2f um from y = %.2f to %.2f"
               % (boxes["u_pe1"][0] - boxes["u_pe0"][2], boxes["u_pe2"][0] - boxes["u_pe3"][2],
                  strip, strip_bottom, strip_top))

    # Staging SRAMs in R0 inside the strip
    check.group("strip")
    stages = sorted(name for name, c in components.items() if c["master"].startswith("RM_IHPSG13_2P_"))
    if len(stages) != 2:
        check.fail("%d staging SRAMs, the plan has 2" % len(stages))
    for name in stages:
        if components[name]["orient"] != "N":
            check.fail("%s is %s, the plan has R0" % (name, components[name]["orient"]))
        if box(name)[1] < strip_bottom - 0.005 or box(name)[3] > strip_top + 0.005:
            check.fail("%s lies outside the strip" % name)

    # ADC: R270, which the DEF writes as E, flush with the east die edge
    check.group("ADC")
    adc = [name for name, c in components.items() if c["master"] == "adc_4ch12"]
    if len(adc) != 1:
        check.fail("%d ADC macros, the plan has 1" % len(adc))
        return
    adc_name = adc[0]
    adc_master = masters["adc_4ch12"]
    adc_box = box(adc_name)
    orient = components[adc_name]["orient"]
    if orient != "E":
        check.fail("%s is %s (%s), the plan has R270 (DEF E)" % (adc_name, DEF_ORIENTS.get(orient, orient), orient))
    lane = die[2] - adc_box[2]
    if lane > 0.005:
        check.fail("%s ends %.2f um short of the die's east edge, leaving a lane beside it" % (adc_name, lane))

    # The ring: 40 um on the west, north and south sides, the north and south arms out to the die edge, and
    # any lane between the ADC and the edge
    ring = {
        "west arm": (adc_box[0] - ADC_KEEPOUT, adc_box[1] - ADC_KEEPOUT, adc_box[0], adc_box[3] + ADC_KEEPOUT),
        "north arm": (adc_box[0], adc_box[3], die[2], adc_box[3] + ADC_KEEPOUT),
        "south arm": (adc_box[0], adc_box[1] - ADC_KEEPOUT, die[2], adc_box[1]),
    }
    if lane > 0.005:
        ring["lane"] = (adc_box[2], adc_box[1], die[2], adc_box[3])
    if ring["north arm"][3] > die[3] + 0.005 or ring["south arm"][1] < die[1] - 0.005:
        check.fail("the ring runs off the die")
    for name, component in components.items():
        if name == adc_name or component["x"] is None:
            continue
        if masters[component["master"]]["class"].startswith("BLOCK"):
            for piece_name, piece in ring.items():
                if overlaps(box(name), piece):
                    check.fail("macro %s lies in the %s of the ADC's keep-out" % (name, piece_name))
                    break

    # Openings for the ADC's own west pins
    west_pins = [placed_shape(components[adc_name], adc_master, shape)
                 for pin, shapes in adc_master["shapes"].items() if adc_master["pins"][pin][1] in ("SIGNAL", "CLOCK")
                 for shape in shapes]
    west_pins = [shape for shape in west_pins if shape[1] <= adc_box[0] + PIN_BAND]
    if west_pins:
        pin_low = min(shape[2] for shape in west_pins) - PIN_REACH
        pin_high = max(shape[4] for shape in west_pins) + PIN_REACH
        openings = {
            "Metal3": [(ring["west arm"][0], pin_low, adc_box[0], pin_high)],
            "Metal2": [(adc_box[0] - PIN_BAND, pin_low, adc_box[0], pin_high)],
        }
    else:
        check.fail("%s has no signal pins on its west side" % adc_name)
        pin_low = pin_high = adc_box[1]
        openings = {}

    # Blockages and obstructions over the whole ring
    check.group("ADC keep-out ring")
    unreadable = [b for b in design["blockages"] if b["kind"] is None or not b["readable"]]
    if unreadable:
        check.fail("%d blockages of the DEF could not be read" % len(unreadable))
    placement = [r for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["hard"] for r in b["rects"]]
    for piece_name, piece in ring.items():
        report_gaps(check, "hard placement blockages", piece_name, uncovered(piece, placement))

    adc_nets = nets_of_instance(design, adc_name)
    wiring, signal_wires = keepout_wiring(design, ring, adc_nets, check)
    signal_layers = LAYER_ORDER[:LAYER_ORDER.index(LEVELS["lullaby_top_2x2"]["routing_layer"]) + 1]
    obstructions = {layer: [r for b in design["blockages"] if b["kind"] == layer for r in b["rects"]]
                    for layer in signal_layers}
    if any(obstructions.values()) or not signal_wires:
        for layer in signal_layers:
            covers = obstructions[layer] + openings.get(layer, [])
            for piece_name, piece in ring.items():
                report_gaps(check, "%s obstructions" % layer, piece_name, uncovered(piece, covers))
    else:
        check.note("the routed DEF carries no routing obstructions, so its wires are held to the ring instead")

    # The ADC's own wires enter only across the west arm, within its pins' span
    entry = (ring["west arm"][0], pin_low, adc_box[0], pin_high)
    strays = {}
    entering = 0
    for net in adc_nets:
        for layer, *shape in wiring["NETS"].get(net, []):
            entering += any(overlaps(shape, piece) for piece in ring.values())
            for piece_name, piece in ring.items():
                if overlaps(shape, piece) and not (shape[1] >= entry[1] - 0.005 and shape[3] <= entry[3] + 0.005
                                                   and piece_name == "west arm"):
                    strays.setdefault(net, "%s on %s at (%.2f, %.2f)" % (piece_name, layer, shape[0], shape[1]))
    for net in sorted(strays)[:10]:
        check.fail("net %s of %s has wire outside its pins' span, in the %s" % (net, adc_name, strays[net]))

    # Cells are judged once they are legalized, as in the base
    inside = [name for name, component in components.items() if component["x"] is not None
              and not masters[component["master"]]["class"].startswith("BLOCK")
              and any(overlaps(box(name), piece) for piece in ring.values())]
    if inside and placed:
        check.fail("%d cells in the keep-out, such as %s" % (len(inside), inside[0]))
    elif inside:
        check.note("%d cells of the unlegalized placement overlap the keep-out" % len(inside))

    # Supplies: only the TopMetal2 stripes that cross the west arm onto the ADC's own VDD and VSS bars
    bars = {net: [placed_shape(components[adc_name], adc_master, shape)[1:]
                  for shape in adc_master["shapes"].get(net, []) if shape[0] == "TopMetal1"]
            for net in ("VDD", "VSS")}

    def own_supply(net, layer, arm_name, shape):
        return (net in bars and layer == "TopMetal2" and arm_name == "west arm" and shape[2] >= adc_box[0]
                and any(shape[1] >= bar[1] - 0.005 and shape[3] <= bar[3] + 0.005 for bar in bars[net]))

    keepout_supplies(wiring, ring, own_supply, check, summary=True)
    check.note("ring from x = %.2f to the east edge at %.2f and y = %.2f to %.2f; pins entered from y = %.2f to %.2f; "
               "%d signal wire shapes in the DEF, %d of them of the ADC's own nets in the ring"
               % (ring["west arm"][0], die[2], ring["south arm"][1], ring["north arm"][3], pin_low, pin_high,
                  signal_wires, entering))

    # Pin spans: digital ports beside the strip, analog ports beside the ADC
    check.group("compact pins")
    west = LEVELS["lullaby_top_2x2"]["sides"]["west"]
    for name, pin in pins.items():
        if pin["y"] is None:
            continue
        if matches(name, west) and not strip_bottom <= pin["y"] <= strip_top:
            check.fail("west pin %s at y = %.2f lies outside the strip, %.2f to %.2f"
                       % (name, pin["y"], strip_bottom, strip_top))
        if matches(name, ["adc_vin*"]) and not adc_box[1] <= pin["y"] <= adc_box[3]:
            check.fail("east pin %s at y = %.2f lies outside the ADC, %.2f to %.2f"
                       % (name, pin["y"], adc_box[1], adc_box[3]))

    # AVDD and AVSS: on the east edge beside the ADC, and never on a VDD or VSS shape
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and pin["shapes"] is None:
            check.fail("the shapes of supply pin %s can't be read" % name)
    digital = [shape for name, pin in pins.items() if pin["net"] in ("VDD", "VSS") for shape in pin["shapes"] or []]
    digital += [tuple(shape) for net in ("VDD", "VSS") for shape in wiring["SPECIALNETS"].get(net, [])]
    digital += [placed_shape(components[adc_name], adc_master, shape) for net in ("VDD", "VSS")
                for shape in adc_master["shapes"].get(net, [])]
    for name in ("AVDD", "AVSS"):
        if name not in pins or not pins[name]["shapes"]:
            check.fail("supply pin %s is missing or its shapes can't be read" % name)
            continue
        if pins[name]["net"] != name:
            check.fail("supply pin %s is on net %s" % (name, pins[name]["net"]))
        for layer, *shape in pins[name]["shapes"]:
            if abs(shape[2] - die[2]) > 0.005 or shape[1] < adc_box[1] or shape[3] > adc_box[3]:
                check.fail("supply pin %s has a %s shape at (%.2f, %.2f) off the east edge beside the ADC"
                           % (name, layer, shape[0], shape[1]))
        analog = list(pins[name]["shapes"]) + [tuple(shape) for shape in wiring["SPECIALNETS"].get(name, [])]
        shorts = {}
        for layer, *shape in analog:
            for other_layer, *other in digital:
                if other_layer == layer and touches(shape, other):
                    shorts.setdefault(layer, (shape, other))
        for layer, (shape, other) in sorted(shorts.items()):
            check.fail("%s meets a VDD or VSS shape on %s at (%.2f, %.2f)"
                       % (name, layer, max(shape[0], other[0]), max(shape[1], other[1])))

    check_spares(design, masters, settings, boxes, adc_box, ring, check)
    check_chain_ends(design, masters, LEVELS["lullaby_top_2x2"], check)


def level_lefs(level, config):
    """The kit's cells, its SRAMs and, where the level asks for them, the configuration's own LEFs."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(kit, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
    if LEVELS[level].get("lefs_from_config"):
        lefs += config_lefs(config)
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow configuration (config.mk)")
    parser.add_argument("--placed", action="store_true", help="the cells are legalized: check keep-outs and the scan_en tree")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    result = Check()
    design = read_def(arguments.def_file)
    masters = read_lefs(level_lefs(arguments.level, arguments.config) + arguments.lef)
    settings = read_config(arguments.config)
    check(arguments.level, design, masters, settings, arguments.placed, result)
    if "extra" in LEVELS[arguments.level]:
        design["def_file"] = arguments.def_file
        design["config"] = arguments.config
        LEVELS[arguments.level]["extra"](design, masters, settings, arguments.placed, result)
    for note in result.notes:
        print("note: %s" % note)
    for group, fault in result.faults:
        print("FAIL %s: %s" % (group, fault))
    failed = {group for group, _ in result.faults}
    print("%d passed, %d failed" % (len(result.groups) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
