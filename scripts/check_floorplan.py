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
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as makefile:
        makefile.write("include %s\nshow:\n\t@echo $(ADDITIONAL_LEFS)\n" % os.path.abspath(config))
        makefile.flush()
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile.name, "show"],
                                capture_output=True, text=True, check=True)
    return result.stdout.split()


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

    adc_nets = {net for net, terms in design["nets"].items() if any(instance == adc[0] for instance, _ in terms)}
    tech = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    wiring = read_wiring(design["def_file"], layer_widths([tech]))
    signal_wires = sum(len(boxes) for boxes in wiring["NETS"].values())
    if not signal_wires:
        check.note("the DEF has no signal wiring yet, so only cells and supplies are held to the keep-out")
    foreign = {}
    for net, boxes in wiring["NETS"].items():
        if net in adc_nets:
            continue
        for layer, *shape in boxes:
            for arm_name, arm in arms.items():
                if overlaps(shape, arm):
                    foreign.setdefault(net, "%s on %s at (%.2f, %.2f)" % (arm_name, layer, shape[0], shape[1]))
    for net in sorted(foreign)[:10]:
        check.fail("net %s has wire in the %s" % (net, foreign[net]))
    if len(foreign) > 10:
        check.fail("%d nets in all have wire in the keep-out" % len(foreign))

    # Supplies: only the VDD and VSS TopMetal2 stripes that cross the west arm onto the ADC's own pins
    for net, boxes in wiring["SPECIALNETS"].items():
        for layer, *shape in boxes:
            for arm_name, arm in arms.items():
                if not overlaps(shape, arm):
                    continue
                own = (net in ("VDD", "VSS") and layer == "TopMetal2" and arm_name == "west arm"
                       and shape[1] >= adc_box[1] and shape[3] <= adc_box[3] and shape[2] >= adc_box[0])
                if not own:
                    check.fail("supply %s has %s wire in the %s at (%.2f, %.2f)" % (net, layer, arm_name, shape[0], shape[1]))
                    break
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

    # Chain ends: never a synchronizer's first stage, which would drive PE 0's pin as well as its second stage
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
    for index in range(LEVELS["lullaby_top"]["chains"]):
        net = chain_tail_net(LEVELS["lullaby_top"], design, index, None)
        last = drivers.get(net)
        while last is not None and REPEATER.match(components[last]["master"]):
            last = drivers.get(inputs.get(last))
        if last is None:
            check.fail("u_pe0/scan_in[%d] is not driven by a flop" % index)
        elif fnmatch.fnmatchcase(last, "*stage_first*"):
            check.fail("chain %d ends on %s, a synchronizer's first stage" % (index, last))
        else:
            check.note("chain %d ends on %s at x = %.2f" % (index, last, components[last]["x"]))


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
    if LEVELS[arguments.level].get("lefs_from_config"):
        lefs += config_lefs(arguments.config)
    design = read_def(arguments.def_file)
    masters = read_lefs(lefs)
    settings = read_config(arguments.config)
    check(arguments.level, design, masters, settings, arguments.placed, result)
    if "extra" in LEVELS[arguments.level]:
        design["def_file"] = arguments.def_file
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
