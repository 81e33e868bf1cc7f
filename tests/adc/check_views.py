#!/usr/bin/env python3
"""Holds the ADC macro's views to each other and to the macro's figures."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

CELL = "adc_4ch12"
WIDTH = 360.0
HEIGHT = 280.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "AVDD": "POWER", "AVSS": "GROUND"}
DIGITAL = ["CLK", "EN"] + [f"DOUT[{bit}]" for bit in range(48)]
ANALOG = [f"VIN[{channel}]" for channel in range(4)]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# AVDD and AVSS must sit where straps from the north edge land
NORTH_BAND = 30.0

# the obstruction may leave this much free around a pin shape, for spacing
PIN_MARGIN = 2.0

SETUP_NS = 1.2
HOLD_NS = 0.4
CLOCK_TO_OUTPUT_NS = {"slow": 2.0, "typ": 1.0, "fast": 0.5}
SUPPLY_MA = {"VDD": 1.0, "AVDD": 3.0}
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08),
    "typ": ("typ_1p20V_25C", 1.20),
    "fast": ("fast_1p32V_m40C", 1.32),
}

TOLERANCE = 1e-6


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, faults):
        faults = [fault for fault in faults if fault]
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     and {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"ok   {name}")


# LEF

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for raw in path.read_text().splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
            section = "macro"
        elif section == "macro" and key in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY"):
            macro[key] = words[1:]
        elif section == "macro" and key == "SIZE":
            macro["SIZE"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "ports": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            section = "macro"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif section == "pin" and key in ("DIRECTION", "USE"):
            pin[key] = words[1]
        elif section == "pin" and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin[key] = float(words[1])
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section == "pin":
            pin["ports"].append((layer, tuple(float(v) for v in words[1:5])))
        elif key == "RECT" and section == "obs":
            macro["obs"].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return macro


def read_tech_layers(path):
    layers = {}
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1]}
        elif words[0] == "END" and layer and len(words) == 2 and words[1] == layer["name"]:
            layers[layer["name"]] = layer
            layer = None
        elif layer and words[0] in ("DIRECTION", "TYPE") and len(words) == 2:
            layer[words[0]] = words[1]
        elif layer and words[0] in ("PITCH", "WIDTH", "AREA") and len(words) == 2:
            layer[words[0]] = float(words[1])
    return layers


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
            top = max(top, high)
        area += covered * (right - left)
    return area


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def grow(rect, margin):
    return (max(rect[0] - margin, 0.0), max(rect[1] - margin, 0.0),
            min(rect[2] + margin, WIDTH), min(rect[3] + margin, HEIGHT))


def on_pitch(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


# Liberty

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                body(child)
                position += 1
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(arguments)

    root = Group("root", [])
    body(root)
    return root.groups[0]


def table_values(group):
    values = group.get("values", [[]])[0]
    return [float(value) for row in values for value in row.replace(",", " ").split()]


def liberty_pins(library, cell):
    types = {kind.names[0]: kind for kind in library.all("type")}
    pins = {}
    groups = {}
    for group in cell.groups:
        if group.kind == "pin":
            names = group.names
        elif group.kind == "bus":
            kind = types[group.get("bus_type")]
            low, high = sorted((int(kind.get("bit_from")), int(kind.get("bit_to"))))
            names = [f"{group.names[0]}[{bit}]" for bit in range(low, high + 1)]
        else:
            continue
        for name in names:
            pins[name] = group.get("direction")
            groups[name] = group
    return pins, groups


# CDL and model

def read_cdl(path):
    lines = []
    for raw in path.read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    subckt = None
    directions = {}
    devices = []
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and words[1] == CELL:
            subckt = words[2:]
            inside = True
        elif words[0].upper() == ".ENDS":
            inside = False
        elif words[0].upper() == "*.PININFO" and inside:
            for item in words[1:]:
                name, way = item.rsplit(":", 1)
                directions[name] = {"I": "input", "O": "output", "B": "inout"}.get(way.upper(), way)
        elif inside and not words[0].startswith("*"):
            devices.append(line.strip())
    return subckt, directions, devices


def read_model(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(rf"\bmodule\s+{CELL}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        return None
    pins = {}
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                         declaration)
        if not match:
            pins[declaration.strip()] = "unreadable"
            continue
        way, first, last, name = match.groups()
        if first is None:
            pins[name] = way
        else:
            low, high = sorted((int(first), int(last)))
            pins.update({f"{name}[{bit}]": way for bit in range(low, high + 1)})
    return pins


def compare_pins(reference, view, label):
    faults = [f"{label} lacks {name}" for name in reference if name not in view]
    faults += [f"only {label} has {name}" for name in view if name not in reference]
    faults += [f"{name} is {view[name]} in {label} and {way} in the LEF" for name, way in reference.items()
               if name in view and view[name] != way]
    return faults


# GDS

def gds_faults(path, lef):
    import klayout.db as db

    numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
    layout = db.Layout()
    layout.read(str(path))
    cells = [cell for cell in layout.top_cells()]
    if len(cells) != 1 or cells[0].name != CELL:
        return [f"top cells are {[cell.name for cell in cells]}, not {CELL} alone"]
    cell = cells[0]
    dbu = layout.dbu
    faults = []

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        region = db.Region(cell.begin_shapes_rec(index)).merged()
        return sorted((round(box.left * dbu, 3), round(box.bottom * dbu, 3), round(box.right * dbu, 3), round(box.top * dbu, 3))
                      for box in (polygon.bbox() for polygon in region.each()))

    if boxes(189, 4) != [(0.0, 0.0, WIDTH, HEIGHT)]:
        faults.append(f"boundary 189/4 is {boxes(189, 4)}")

    for layer, number in numbers.items():
        wanted = sorted(rect for pin in lef["pins"].values() for shape_layer, rect in pin["ports"] if shape_layer == layer)
        for datatype in (0, 2):
            drawn = boxes(number, datatype)
            faults += [f"LEF {layer} shape {rect} is missing from {number}/{datatype}" for rect in wanted if rect not in drawn]
            faults += [f"{number}/{datatype} shape {rect} is not in the LEF" for rect in drawn if rect not in wanted]

        index = layout.find_layer(number, 25)
        labels = []
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, shape.text_dpos.x, shape.text_dpos.y))
        for name, pin in lef["pins"].items():
            rects = [rect for shape_layer, rect in pin["ports"] if shape_layer == layer]
            if not rects:
                continue
            inside = [label for label in labels if label[0] == name and
                      any(rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3] for rect in rects)]
            if not inside:
                faults.append(f"{name} has no label on {number}/25 inside its {layer} shape")
        known = set(lef["pins"])
        faults += [f"label {label[0]} on {number}/25 names no pin" for label in labels if label[0] not in known]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "views" / CELL)
    parser.add_argument("--gds", type=Path, help="also hold this GDS to the LEF")
    args = parser.parse_args()

    checks = Checks()
    views = args.views
    print(f"views in {views}")

    # every view must be there before the rest can run
    missing = [name for name in [f"{CELL}.lef", f"{CELL}.cdl", f"{CELL}.sv", f"{CELL}_stim.sv"]
               + [f"{CELL}_{corner}.lib" for corner, _ in CORNERS.values()] if not (views / name).is_file()]
    checks.expect("all views present", [f"{name} is missing" for name in missing])
    flow_home = os.environ.get("FLOW_HOME")
    tech_path = Path(flow_home or "/nonexistent") / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    checks.expect("technology LEF found", [] if tech_path.is_file() else [f"{tech_path} not found (FLOW_HOME)"])
    if missing or not tech_path.is_file():
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    lef = read_lef(views / f"{CELL}.lef")
    tech = read_tech_layers(tech_path)
    pins = lef["pins"]

    # LEF header and outline
    checks.expect("LEF macro header", [
        None if lef.get("name") == CELL else f"MACRO is {lef.get('name')}",
        None if lef.get("CLASS") == ["BLOCK"] else f"CLASS is {lef.get('CLASS')}",
        None if lef.get("ORIGIN") == ["0", "0"] else f"ORIGIN is {lef.get('ORIGIN')}",
        None if lef.get("FOREIGN") == [CELL, "0", "0"] else f"FOREIGN is {lef.get('FOREIGN')}",
        None if lef.get("SYMMETRY") else "no SYMMETRY",
    ])
    checks.expect(f"LEF size {WIDTH:g} x {HEIGHT:g} um",
                  [None if lef.get("SIZE") == (WIDTH, HEIGHT) else f"SIZE is {lef.get('SIZE')}"])

    # pin set and use
    wanted = set(DIGITAL + ANALOG) | set(SUPPLIES)
    checks.expect("LEF pin set", [f"LEF lacks {name}" for name in sorted(wanted - set(pins))]
                  + [f"unexpected LEF pin {name}" for name in sorted(set(pins) - wanted)])
    uses = {name: pin.get("USE") for name, pin in pins.items()}
    expected_use = {name: "CLOCK" if name == "CLK" else "SIGNAL" for name in DIGITAL}
    expected_use.update({name: "ANALOG" for name in ANALOG})
    expected_use.update(SUPPLIES)
    checks.expect("LEF pin USE", [f"{name} has USE {uses.get(name)}, not {use}" for name, use in expected_use.items()
                                  if name in pins and uses.get(name) != use])

    lef_signals = {name: pin.get("DIRECTION", "").lower() for name, pin in pins.items() if pin.get("USE") not in ("POWER", "GROUND")}
    checks.expect("LEF directions", [f"{name} is {way}" for name, way in lef_signals.items()
                                     if way != ("output" if name.startswith("DOUT") else "input")]
                  + [f"{name} is {pins[name].get('DIRECTION')}" for name in SUPPLIES if name in pins and pins[name].get("DIRECTION") != "INOUT"])

    checks.expect("LEF antenna figures", [f"input {name} has no ANTENNAGATEAREA" for name, way in lef_signals.items()
                                          if way == "input" and not pins[name].get("ANTENNAGATEAREA")]
                  + [f"output {name} has no ANTENNADIFFAREA" for name, way in lef_signals.items()
                     if way == "output" and not pins[name].get("ANTENNADIFFAREA")])

    # pin sides and layers
    faults = []
    for name in DIGITAL + ANALOG:
        for layer, rect in pins.get(name, {"ports": []})["ports"]:
            edge = 0.0 if name in DIGITAL else HEIGHT
            side = "south" if name in DIGITAL else "north"
            if not (rect[1] == edge or rect[3] == edge):
                faults.append(f"{name} {rect} is not on the {side} edge")
            if tech.get(layer, {}).get("DIRECTION") != "VERTICAL":
                faults.append(f"{name} is on {layer}, which the router does not run north to south")
            centre = (rect[0] + rect[2]) / 2
            if not on_pitch(centre, tech[layer]["PITCH"]):
                faults.append(f"{name} centre {centre:g} is off the {layer} pitch of {tech[layer]['PITCH']:g}")
            if min(rect[2] - rect[0], rect[3] - rect[1]) < tech[layer]["WIDTH"] - TOLERANCE:
                faults.append(f"{name} is narrower than {tech[layer]['WIDTH']:g} um")
            if (rect[2] - rect[0]) * (rect[3] - rect[1]) < tech[layer].get("AREA", 0.0) - TOLERANCE:
                faults.append(f"{name} is smaller than {tech[layer]['AREA']:g} um2")
        if not pins.get(name, {"ports": []})["ports"]:
            faults.append(f"{name} has no shape")
    for name, use in SUPPLIES.items():
        shapes = pins.get(name, {"ports": []})["ports"]
        if not shapes:
            faults.append(f"{name} has no shape")
        for layer, rect in shapes:
            if layer != "TopMetal1":
                faults.append(f"{name} is on {layer}, not TopMetal1")
            if name.startswith("A") and rect[1] < HEIGHT - NORTH_BAND:
                faults.append(f"{name} {rect} reaches below the north {NORTH_BAND:g} um")
    checks.expect("pin sides, layers and sizes", faults)

    # obstruction
    faults = []
    for layer in OBSTRUCTED:
        obstruction = lef["obs"].get(layer, [])
        if not obstruction:
            faults.append(f"no obstruction on {layer}")
            continue
        shapes = [rect for pin in pins.values() for shape_layer, rect in pin["ports"] if shape_layer == layer]
        faults += [f"{layer} obstruction {rect} covers a pin shape" for rect in obstruction
                   if any(overlap(rect, shape) for shape in shapes)]
        covered = union_area(obstruction + [grow(shape, PIN_MARGIN) for shape in shapes])
        if covered < WIDTH * HEIGHT - TOLERANCE:
            faults.append(f"{layer} has {WIDTH * HEIGHT - covered:.3f} um2 open beyond the pins")
    checks.expect("obstruction of Metal1 to TopMetal1", faults)

    # Liberty per corner
    for corner, (suffix, volts) in CORNERS.items():
        path = views / f"{CELL}_{suffix}.lib"
        library = read_liberty(path)
        cell = next((group for group in library.all("cell") if group.names == [CELL]), None)
        if cell is None:
            checks.expect(f"{path.name} cell", [f"no cell {CELL}"])
            continue
        lib_pins, lib_groups = liberty_pins(library, cell)
        checks.expect(f"{path.name} pins and directions", compare_pins(lef_signals, lib_pins, path.name))

        voltages = {arguments[0]: float(arguments[1]) for arguments in library.get("voltage_map", [])}
        pg_pins = {group.names[0]: group for group in cell.all("pg_pin")}
        faults = [f"nom_voltage {library.get('nom_voltage')}" if abs(float(library.get("nom_voltage", 0)) - volts) > TOLERANCE else None]
        faults += [f"{path.name} lacks pg_pin {name}" for name in SUPPLIES if name not in pg_pins]
        faults += [f"pg_pin {name} is {group.get('pg_type')}" for name, group in pg_pins.items()
                   if group.get("pg_type") != ("primary_power" if SUPPLIES.get(name) == "POWER" else "primary_ground")]
        faults += [f"voltage_map {name} is {voltages.get(name)}" for name in SUPPLIES
                   if abs(voltages.get(name, -1.0) - (volts if SUPPLIES[name] == "POWER" else 0.0)) > TOLERANCE]
        unit = library.get("leakage_power_unit", "")
        leakage = {group.get("related_pg_pin"): float(group.get("value", "nan")) for group in cell.all("leakage_power")}
        for name, milliamps in SUPPLY_MA.items():
            expected = milliamps * volts * 1000.0
            if unit != "1uW" or abs(leakage.get(name, -1.0) - expected) > 0.5:
                faults.append(f"leakage on {name} is {leakage.get(name)} {unit}, not {expected:g} 1uW")
        checks.expect(f"{path.name} supplies and power", faults)

        faults = []
        clock = lib_groups.get("CLK")
        if clock is None or clock.get("clock") != "true":
            faults.append("CLK is not a clock pin")
        enable = lib_groups.get("EN")
        arcs = {timing.get("timing_type"): timing for timing in (enable.all("timing") if enable else [])}
        for kind, figure in (("setup_rising", SETUP_NS), ("hold_rising", HOLD_NS)):
            arc = arcs.get(kind)
            if arc is None or arc.get("related_pin") != "CLK":
                faults.append(f"EN has no {kind} arc to CLK")
                continue
            values = [value for table in arc.groups for value in table_values(table)]
            if not values or any(abs(value - figure) > TOLERANCE for value in values):
                faults.append(f"EN {kind} is {values}, not {figure:g} ns")
        for name in [pin for pin in DIGITAL if pin.startswith("DOUT")]:
            group = lib_groups.get(name)
            timing = [arc for arc in (group.all("timing") if group else []) if arc.get("timing_type") == "rising_edge"
                      and arc.get("related_pin") == "CLK"]
            if not timing:
                faults.append(f"{name} has no rising_edge arc from CLK")
                continue
            for table in timing[0].groups:
                values = table_values(table)
                if table.kind in ("cell_rise", "cell_fall"):
                    if abs(min(values) - CLOCK_TO_OUTPUT_NS[corner]) > TOLERANCE:
                        faults.append(f"{name} {table.kind} starts at {min(values):g}, not {CLOCK_TO_OUTPUT_NS[corner]:g} ns")
                if values != sorted(values):
                    faults.append(f"{name} {table.kind} falls with load")
        checks.expect(f"{path.name} setup {SETUP_NS:g}, hold {HOLD_NS:g}, clock to output {CLOCK_TO_OUTPUT_NS[corner]:g} ns",
                      sorted(set(faults)))

    # CDL
    subckt, directions, devices = read_cdl(views / f"{CELL}.cdl")
    if subckt is None:
        checks.expect("CDL subcircuit", [f"no .SUBCKT {CELL}"])
    else:
        faults = compare_pins(lef_signals, {name: directions.get(name, "none") for name in subckt if name not in SUPPLIES}, "the CDL")
        faults += [f"the CDL lacks supply {name}" for name in SUPPLIES if name not in subckt]
        faults += [f"supply {name} is {directions.get(name)} in the CDL" for name in SUPPLIES if name in subckt and directions.get(name) != "inout"]
        faults += [f"device line: {line}" for line in devices]
        checks.expect("CDL pins, directions and no devices", faults)

    # behavioural model
    model = read_model(views / f"{CELL}.sv")
    if model is None:
        checks.expect("model ports", [f"no module {CELL}"])
    else:
        faults = compare_pins(lef_signals, model, "the model")
        faults += [f"the model has a supply port {name}" for name in SUPPLIES if name in model]
        checks.expect("model ports and directions", faults)
    stim = (views / f"{CELL}_stim.sv").read_text()
    checks.expect("stimulus package", [
        None if re.search(rf"\bpackage\s+{CELL}_stim\b", stim) else f"no package {CELL}_stim",
        None if re.search(r"\[11:0\]\s*level\s*\[4\]", stim) else "no 12-bit level[4]",
    ])

    # layout against the abstract
    if args.gds:
        if not args.gds.is_file():
            checks.expect("GDS against the LEF", [f"{args.gds} not found"])
        else:
            checks.expect("GDS against the LEF", gds_faults(args.gds, lef))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
