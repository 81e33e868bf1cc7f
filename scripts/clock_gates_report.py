#!/usr/bin/env python3
"""Clock gates of routed levels: where each gate sits against its registers, and the tree above and below it."""

import argparse
import re
import statistics
import sys
from pathlib import Path

GATE_OUTPUT = "GCLK"
MUX_PINS = {"A0", "A1", "S", "X"}
MACRO_CLOCK_PIN = re.compile(r"^(clk|CLK|[A-Z]_CLK)$")
TREE_NAMES = ("clkbuf", "clkload")
ROTATED = {"E", "W", "FE", "FW"}


class ReportError(Exception):
    pass


# LEF views

def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReportError(f"{path}: {error.strerror}")
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE" and len(words) >= 4:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[name]["pins"][pin] = None
            elif name and pin and words[0] == "DIRECTION" and len(words) > 1:
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if cells[name]["size"] is None:
                    raise ReportError(f"{path}:{number}: cell {name} has no SIZE")
                name = None
                pin = None
    if not cells:
        raise ReportError("no cells in the LEF files " + " ".join(map(str, paths)))
    return cells


def cell_role(cell, view):
    """What a library cell does to a clock that reaches one of its pins."""
    if view is None:
        return "macro"
    outputs = {pin for pin, direction in view["pins"].items() if direction == "OUTPUT"}
    inputs = {pin for pin, direction in view["pins"].items() if direction == "INPUT"}
    if GATE_OUTPUT in outputs:
        return "gate"
    if not outputs:
        return "passive"
    if {"CLK", "GATE", "GATE_N"} & inputs and {"Q", "Q_N"} & outputs:
        return "register"
    if MUX_PINS <= set(view["pins"]) and outputs == {"X"}:
        return "mux"
    if len(outputs) == 1 and inputs == {"A"} and re.search(r"buf|inv|dly", cell):
        return "buffer"
    return "logic"


def clock_pin(view):
    pins = view["pins"]
    return next(pin for pin in ("CLK", "GATE", "GATE_N") if pins.get(pin) == "INPUT")


# Routed DEF

def statements(lines, first, section):
    """The statements of one DEF section, each joined from its lines, with the line it starts on."""
    text = []
    start = first
    for number in range(first, len(lines)):
        line = lines[number].strip()
        if line.startswith("END " + section):
            if text:
                raise ReportError(f"line {start + 1}: statement not closed before END {section}")
            return number
        if not text:
            if not line:
                continue
            if not line.startswith("- "):
                raise ReportError(f"line {number + 1}: expected a new {section} entry, found: {line[:60]}")
            start = number
        text.append(line)
        if line.endswith(";"):
            yield start + 1, " ".join(text)
            text = []
    raise ReportError(f"no END {section}")


def section_header(lines, section):
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == section and words[2] == ";":
            return number, int(words[1])
    raise ReportError(f"no {section} section")


def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    try:
        return parse_def(lines)
    except ReportError as error:
        raise ReportError(f"{path}: {error}")
    except ValueError as error:
        raise ReportError(f"{path}: unreadable number ({error})")


def parse_def(lines):
    design = None
    units = None
    for line in lines:
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) >= 2:
            design = words[1]
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:1] == ["COMPONENTS"]:
            break
    if design is None or units is None:
        raise ReportError("no DESIGN or UNITS DISTANCE MICRONS line")

    # Components and their placement
    components = {}
    header, expected = section_header(lines, "COMPONENTS")
    placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    for number, text in statements(lines, header + 1, "COMPONENTS"):
        match = placement.match(text)
        if not match:
            raise ReportError(f"line {number}: component without a placement: {text[:80]}")
        name, cell, x, y, orient = match.groups()
        components[name] = {"cell": cell, "x": int(x), "y": int(y), "orient": orient}
    if len(components) != expected:
        raise ReportError(f"COMPONENTS says {expected}, found {len(components)}")

    # Ports
    ports = {}
    header, expected = section_header(lines, "PINS")
    for number, text in statements(lines, header + 1, "PINS"):
        match = re.match(r"^- (\S+) \+ NET (\S+) .*?\+ DIRECTION (\S+)", text)
        if not match:
            raise ReportError(f"line {number}: unreadable pin: {text[:80]}")
        ports[match.group(1)] = {"net": match.group(2), "direction": match.group(3)}
    if len(ports) != expected:
        raise ReportError(f"PINS says {expected}, found {len(ports)}")

    # Connections of every signal net; the routing after the first '+' is skipped
    nets = {}
    header, expected = section_header(lines, "NETS")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for number, text in statements(lines, header + 1, "NETS"):
        head = text[2:].split(" + ", 1)[0].rstrip(" ;")
        name, _, rest = head.partition(" ")
        pairs = connection.findall(rest)
        if connection.sub("", rest).strip():
            raise ReportError(f"line {number}: unreadable connections of net {name}")
        for instance, _ in pairs:
            if instance != "PIN" and instance not in components:
                raise ReportError(f"line {number}: net {name} names no component {instance}")
        nets[name] = pairs
    if len(nets) != expected:
        raise ReportError(f"NETS says {expected}, found {len(nets)}")
    return {"design": design, "units": units, "components": components, "ports": ports, "nets": nets}


# Clock network

class Level:
    def __init__(self, layout, cells, clock_port, test_port):
        self.layout = layout
        self.components = layout["components"]
        for name, component in self.components.items():
            component["view"] = cells.get(component["cell"])
            component["role"] = cell_role(component["cell"], component["view"])
            if component["view"] is None and component["cell"].startswith("sg13g2_"):
                raise ReportError(f"cell {component['cell']} of {name} is in no LEF that was read")
        self.pin_net = {}
        self.driver = {}
        for net, pairs in layout["nets"].items():
            for instance, pin in pairs:
                self.pin_net[(instance, pin)] = net
                if self.drives(instance, pin):
                    if net in self.driver:
                        raise ReportError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        if clock_port not in layout["ports"]:
            raise ReportError(f"no clock port {clock_port}")
        self.clock_port = clock_port
        self.test_port = test_port

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.layout["ports"].get(pin, {}).get("direction") == "INPUT"
        view = self.components[instance]["view"]
        return view is not None and view["pins"].get(pin) == "OUTPUT"

    def output(self, instance):
        view = self.components[instance]["view"]
        pin = next(pin for pin, direction in view["pins"].items() if direction == "OUTPUT")
        return self.pin_net.get((instance, pin))

    def selected_input(self, mux):
        """The input that a clock mux passes in functional mode, in which the test port is 0."""
        net = self.pin_net.get((mux, "S"))
        inverted = False
        while net is not None:
            instance, pin = self.driver.get(net, (None, None))
            if instance == "PIN":
                if pin != self.test_port:
                    raise ReportError(f"clock mux {mux} selects on port {pin}, not on {self.test_port}")
                return "A1" if inverted else "A0"
            if instance is None or self.components[instance]["role"] != "buffer":
                break
            inverted ^= "inv" in self.components[instance]["cell"]
            net = self.pin_net.get((instance, "A"))
        raise ReportError(f"clock mux {mux}: select does not come from port {self.test_port}")

    def sinks(self):
        for name, component in self.components.items():
            if component["role"] == "register":
                yield name, clock_pin(component["view"])
            elif component["role"] == "gate":
                yield name, "CLK"
            elif component["role"] == "macro":
                for instance, pin in [key for key in self.pin_net if key[0] == name]:
                    if MACRO_CLOCK_PIN.match(pin):
                        yield instance, pin

    def climb(self, instance, pin):
        """Step from a clock input to the net that feeds it through the cell that drives it."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, f"pin {pin} of {plain(instance)} is unconnected"
        source, source_pin = self.driver.get(net, (None, None))
        if source is None:
            return None, f"net {plain(net)} has no driver"
        if source == "PIN":
            if source_pin == self.clock_port:
                return ("port", net), None
            return None, f"net {plain(net)} comes from port {source_pin}"
        component = self.components[source]
        role = component["role"]
        if role == "buffer":
            return (source, "A"), None
        if role == "gate":
            return (source, "CLK"), None
        if role == "mux":
            return (source, self.selected_input(source)), None
        if role == "register":
            return (source, clock_pin(component["view"])), None
        return None, f"net {plain(net)} is driven by {plain(source)} ({component['cell']}) pin {source_pin}"

    def clock_nets(self):
        """Nets on a functional path from any clock input back towards a port or a dead end."""
        marked = set()
        generated = set()
        for instance, pin in self.sinks():
            while True:
                net = self.pin_net.get((instance, pin))
                if net is None or net in marked:
                    break
                marked.add(net)
                step, _ = self.climb(instance, pin)
                if step is None or step[0] == "port":
                    break
                instance, pin = step
                if self.components[instance]["role"] == "register":
                    generated.add(instance)
        return marked, generated

    def diagnose(self, instance, pin):
        seen = set()
        while True:
            step, reason = self.climb(instance, pin)
            if step is None:
                return reason
            if step[0] == "port":
                return f"reaches {self.clock_port} only through a path that the walk did not take"
            if step in seen:
                return f"loops at {plain(step[0])}"
            seen.add(step)
            instance, pin = step

    def walk(self):
        marked, generated = self.clock_nets()
        nodes = {}
        muxes = {}
        other = []
        start = self.layout["ports"][self.clock_port]["net"]
        stack = [(start, None, self.clock_port)]
        visited = set()
        while stack:
            net, gate, root = stack.pop()
            if net in visited:
                raise ReportError(f"clock net {net} is reached twice")
            visited.add(net)
            for instance, pin in self.layout["nets"][net]:
                if instance == "PIN" or (net in self.driver and self.driver[net] == (instance, pin)):
                    continue
                component = self.components[instance]
                role = component["role"]
                if role == "buffer" and pin == "A":
                    out = self.output(instance)
                    if out in marked or instance.startswith(TREE_NAMES):
                        nodes[instance] = {"kind": "buffer", "gate": gate, "root": root}
                        if out is not None:
                            stack.append((out, gate, root))
                    else:
                        other.append((instance, pin))
                elif role == "gate" and pin == "CLK":
                    nodes[instance] = {"kind": "gate", "gate": gate, "root": root}
                    if (instance, GATE_OUTPUT) in self.pin_net:
                        stack.append((self.pin_net[(instance, GATE_OUTPUT)], instance, root))
                elif role == "mux" and pin in ("A0", "A1") and self.output(instance) in marked:
                    selected = self.selected_input(instance)
                    if pin == selected:
                        muxes[instance] = selected
                        stack.append((self.output(instance), gate, root))
                elif role == "register" and pin == clock_pin(component["view"]):
                    if instance in nodes:
                        raise ReportError(f"register {instance} is reached twice")
                    nodes[instance] = {"kind": "register", "gate": gate, "root": root}
                    if instance in generated:
                        for out in ("Q", "Q_N"):
                            if self.pin_net.get((instance, out)) in marked:
                                stack.append((self.pin_net[(instance, out)], gate, instance))
                elif role == "macro" and MACRO_CLOCK_PIN.match(pin):
                    nodes[(instance, pin)] = {"kind": "macro", "gate": gate, "root": root}
                elif role != "passive":
                    other.append((instance, pin))

        missing = [(instance, pin) for instance, pin in self.sinks()
                   if (instance if self.components[instance]["role"] != "macro" else (instance, pin)) not in nodes]
        if missing:
            lines = [f"  {plain(instance)} {pin}: {self.diagnose(instance, pin)}" for instance, pin in missing[:10]]
            more = f"\n  and {len(missing) - 10} more" if len(missing) > 10 else ""
            raise ReportError(f"clock inputs not reached from port {self.clock_port}: {len(missing)}\n"
                              + "\n".join(lines) + more)
        return nodes, muxes, sorted(generated), other

    def centre(self, instance):
        component = self.components[instance]
        width, height = component["view"]["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        scale = self.layout["units"]
        return component["x"] / scale + width / 2, component["y"] / scale + height / 2


def plain(name):
    return name.replace("\\", "")


# Figures

def measure(level):
    nodes, muxes, generated, other = level.walk()
    gates = {name: {"registers": [], "macros": 0, "buffers": 0, "gates": 0}
             for name, node in nodes.items() if node["kind"] == "gate"}
    totals = {"gated": 0, "free": 0, "macros": 0, "gated macros": 0, "above": 0, "below": 0}
    divided = {name: {"registers": 0, "macros": 0} for name in generated}
    for name, node in nodes.items():
        if node["root"] in divided and node["kind"] in ("register", "macro"):
            divided[node["root"]][node["kind"] + "s"] += 1
        owner = gates.get(node["gate"])
        if node["kind"] == "register":
            totals["gated" if owner else "free"] += 1
            if owner:
                owner["registers"].append(name)
        elif node["kind"] == "macro":
            totals["macros"] += 1
            if owner:
                totals["gated macros"] += 1
                owner["macros"] += 1
        elif node["kind"] == "buffer":
            totals["below" if owner else "above"] += 1
            if owner:
                owner["buffers"] += 1
        elif owner:
            owner["gates"] += 1

    for name, gate in gates.items():
        gate_x, gate_y = level.centre(name)
        points = [level.centre(register) for register in gate["registers"]]
        if points:
            centroid_x = sum(x for x, _ in points) / len(points)
            centroid_y = sum(y for _, y in points) / len(points)
            gate["centroid"] = abs(gate_x - centroid_x) + abs(gate_y - centroid_y)
            gate["farthest"] = max(abs(gate_x - x) + abs(gate_y - y) for x, y in points)
        else:
            gate["centroid"] = gate["farthest"] = None
    return {"gates": gates, "totals": totals, "muxes": muxes, "generated": divided, "other": other}


def table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(map(str, widths)))
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


def distance(value):
    return "no registers" if value is None else f"{value:.1f}"


def report(results, limit, worst):
    out = []
    rows = []
    for label, result in results:
        totals = result["totals"]
        registers = totals["gated"] + totals["free"]
        rows.append([label, len(result["gates"]), totals["gated"], totals["free"], registers,
                     f"{totals['macros']} ({totals['gated macros']} gated)",
                     totals["above"], totals["below"], totals["above"] + totals["below"]])
    out.append(table("Clock trees", ["Level", "Gates", "Registers behind gates", "Registers on the free clock",
                                     "Registers", "Macro clock pins", "Buffers above gates",
                                     "Buffers below gates", "Buffers"], rows))

    rows = []
    for label, result in results:
        measured = [gate for gate in result["gates"].values() if gate["centroid"] is not None]
        centroids = [gate["centroid"] for gate in measured]
        farthest = [gate["farthest"] for gate in measured]
        if not measured:
            rows.append([label, 0, "", "", "", "", 0])
            continue
        rows.append([label, len(measured), f"{statistics.median(centroids):.1f}", f"{max(centroids):.1f}",
                     f"{statistics.median(farthest):.1f}", f"{max(farthest):.1f}",
                     sum(1 for value in centroids if value > limit)])
    out.append(table("Gate placement (um, Manhattan, cell centres)",
                     ["Level", "Gates with registers", "To centroid, median", "To centroid, worst",
                      "To farthest, median", "To farthest, worst", f"Over {limit:g} um from centroid"], rows))

    for label, result in results:
        ordered = sorted(result["gates"].items(),
                         key=lambda item: (-(item[1]["centroid"] or 0), item[0]))
        shown = ordered[:worst] if worst else ordered
        title = f"{label}: gates farthest from their registers" if len(shown) < len(ordered) else f"{label}: gates"
        rows = [[f"``{plain(name)}``", len(gate["registers"]), gate["macros"], gate["buffers"], gate["gates"],
                 distance(gate["centroid"]), distance(gate["farthest"])] for name, gate in shown]
        out.append(table(title, ["Gate", "Registers", "Macro pins", "Buffers", "Gates below",
                                 "To centroid (um)", "To farthest (um)"], rows, [44, 9, 8, 8, 8, 11, 11]))

        notes = []
        if result["generated"]:
            notes.append("Clocks from registers: " + ", ".join(
                f"``{plain(name)}`` ({count['registers']} registers, {count['macros']} macro pins)"
                for name, count in sorted(result["generated"].items())) + ".")
        if result["muxes"]:
            notes.append("Clock muxes, functional input: "
                         + ", ".join(f"``{plain(name)}`` {pin}" for name, pin in sorted(result["muxes"].items())) + ".")
        if result["other"]:
            listed = ", ".join(f"``{plain(name)}`` {pin}" for name, pin in result["other"][:5])
            notes.append(f"Other loads on clock nets: {len(result['other'])} ({listed}).")
        if notes:
            out.append(f"{label}: " + " ".join(notes) + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="[LABEL=]DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of the standard cells, repeatable")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--test-port", default="test_mode", help="port that is 0 in functional mode")
    parser.add_argument("--limit", type=float, default=100.0, help="centroid distance that counts as far (um)")
    parser.add_argument("--worst", type=int, default=0, help="list only this many gates a level")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef)
        results = []
        for argument in args.layouts:
            label, _, path = argument.rpartition("=")
            layout = read_def(path)
            try:
                result = measure(Level(layout, cells, args.clock, args.test_port))
            except ReportError as error:
                raise ReportError(f"{path}: {error}")
            results.append((label or layout["design"], result))
    except ReportError as error:
        sys.exit(f"clock_gates_report: {error}")
    print(report(results, args.limit, args.worst))


if __name__ == "__main__":
    main()
