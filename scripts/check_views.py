#!/usr/bin/env python3
"""Every port arc of a level's timing views against the same ports timed through its netlist and sign-off's
parasitics, at each corner."""

import argparse
import csv
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import CORNERS, MODULES, liberty, sha256

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/check_views.tcl"

# Each arc may differ from its netlist by this much, in ps, for the two timers, plus the error bound of
# linear interpolation in the view's own table at the arc's slews and load. Both are derived in the
# views-1 run record.
TIMERS_PS = 4.0

# Operating point of each corner, as the view's library must state it
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# What a port's slack gives, for inputs and outputs: the arc's name and how it follows from the slack
ARCS = {
    "input": [("setup", "slack_max", lambda slack, period: period - slack),
              ("hold", "slack_min", lambda slack, period: -slack)],
    "output": [("late", "slack_max", lambda slack, period: period - slack),
               ("early", "slack_min", lambda slack, period: slack)],
}

# Constraints of the sessions. Port delays are replaced, clock uncertainty is left out as the views leave
# it out, and the flow's set_propagated_clock lines give way to one for all clocks.
KEPT = {"create_clock", "create_generated_clock", "set_timing_derate", "set_case_analysis", "set_load",
        "set_driving_cell", "set_input_transition"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}
DROPPED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
           "set_output_delay", "set_max_transition", "set_max_capacitance", "set_max_fanout"}
INTERNAL = re.compile(r"\bget_(pins|cells|nets)\b")
PORTS = re.compile(r"get_ports\s+\{?([^\]}]+)\}?\]")


class Constraints:
    """The constraints that the views were written from, sorted for the sessions."""

    def __init__(self, source):
        text = re.sub(r"\\\n\s*", " ", Path(source).read_text())
        self.lines = []
        self.clocks = {}
        self.loads = {}
        self.constant = set()
        self.notes = []
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in DROPPED:
                continue
            command = words[0]
            if command not in KEPT | EXCEPTIONS:
                raise ValueError(f"{source}:{number}: no rule for {command}")
            if command == "create_clock":
                match = re.search(r"-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports \{?([^\]}]+)\}?\]", line)
                if not match:
                    raise ValueError(f"{source}:{number}: cannot read the clock: {line}")
                self.clocks[match.group(1)] = (float(match.group(2)), match.group(3).strip())
            if command == "create_generated_clock" and line.rsplit("[", 1)[-1].startswith("get_ports"):
                # A clock defined on a port is timed as the output that carries it.
                continue
            if command == "set_load":
                value = re.search(r"\s(-?[0-9.]+)\s+\[get_ports", line)
                if not value:
                    raise ValueError(f"{source}:{number}: cannot read the load: {line}")
                self.loads.update((name, float(value.group(1))) for group in PORTS.findall(line)
                                  for name in group.split())
            if command == "set_case_analysis":
                self.constant.update(name for group in PORTS.findall(line) for name in group.split())
            if command in ("set_max_delay", "set_min_delay") and "-ignore_clock_latency" in line:
                # An arc of a view counts from the clock pin, so the view writer times these ports by their
                # clocked check, and so do both sessions.
                names = " ".join(name for group in PORTS.findall(line) for name in group.split())
                self.notes.append(f"{names}: timed by their clocked check, since a view cannot hold {command} "
                                  f"-ignore_clock_latency")
                continue
            internal = bool(INTERNAL.search(line)) or command == "create_generated_clock"
            if command == "set_driving_cell":
                # The driver is taken from the session's own corner.
                line = re.sub(r"\s-library\s+\S+", "", line)
            self.lines.append((command, line, internal))
        if len(self.clocks) != 1:
            raise ValueError(f"{source}: the views relate every arc to one clock pin, and the constraints create "
                             f"{len(self.clocks)} clocks on ports")
        self.clock, (self.period, self.clock_port) = next(iter(self.clocks.items()))

    def session(self, ports, flat, slews=None):
        """A session's constraints. The view has no pins inside, so it keeps only what lies at the ports.
        With slews, every input gets its slew as a transition in place of its driving cell."""
        lines = [line for command, line, internal in self.lines
                 if (flat or not internal) and not (slews is not None and command == "set_driving_cell")]
        lines.append("set_propagated_clock [all_clocks]")
        for direction, bits, name in ports:
            if name == self.clock_port or direction == "inout":
                continue
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} 0 -clock {self.clock} [get_ports {{{name}{'[*]' if bits else ''}}}]")
        for port, (rise, fall) in sorted((slews or {}).items()):
            lines.append(f"set_input_transition -rise {rise:.6f} [get_ports {{{port}}}]")
            lines.append(f"set_input_transition -fall {fall:.6f} [get_ports {{{port}}}]")
        return "\n".join(lines) + "\n"


def ports_of(netlist, top):
    """(direction, range, name) of each port of the netlist's top module, in the header's order."""
    text = Path(netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*(wire|endmodule|\w+\s+\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        raise ValueError(f"{netlist} has no module {top}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declared = {name: (direction, bits or "") for direction, bits, name in
                re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", header.group(2), re.M)}
    missing = [name for name in names if name not in declared]
    if missing:
        raise ValueError(f"{netlist}: no direction for the port {missing[0]}")
    return [(declared[name][0], declared[name][1], name) for name in names]


def wrapper(ports, module):
    """A netlist that holds the view's cell alone, with the module's ports."""
    lines = [f"module {module}_view ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {module} u_view ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_tables(path):
    """Tables of a view by pin: {pin: (capacitance, [(arc, edge, axes, rows, combinational)])}, where axes
    are (variable, index) pairs."""
    text = Path(path).read_text()
    templates = {"scalar": []}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+);", body))
        indices = dict(re.findall(r'index_(\d)\("([^"]+)"\)', body))
        templates[name] = [(variables[key], [float(value) for value in indices[key].split(",")])
                           for key in sorted(variables)]
    pins = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+);", body, re.M)
        tables = []
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+);", group)
            kind = kind.group(1) if kind else "combinational"
            if kind.startswith(("setup", "hold")):
                arc = kind.split("_")[0]
            elif kind in ("rising_edge", "combinational"):
                arc = "early" if "sdf_cond" in group else "late"
            else:
                continue
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                if table.endswith("transition"):
                    continue
                if template not in templates:
                    raise ValueError(f"{path}: pin {name} uses the unknown template {template}")
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
                edge = table.split("_")[-1] if table.startswith("cell") else table.split("_")[0]
                tables.append((arc, edge, templates[template], rows, kind == "combinational"))
        pins[name] = (float(capacitance.group(1)) if capacitance else 0.0, tables)
    if not pins:
        raise ValueError(f"{path} has no pins that can be read")
    return pins


def curvature(index, values, cell):
    """The largest second derivative at the two ends of one cell of an axis, from the table's own points."""
    found = [0.0]
    for node in (cell, cell + 1):
        if 0 < node < len(index) - 1:
            left, right = index[node] - index[node - 1], index[node + 1] - index[node]
            slope_change = (values[node + 1] - values[node]) / right - (values[node] - values[node - 1]) / left
            found.append(abs(2 * slope_change / (left + right)))
    return max(found)


def interpolation_bound(axes, rows, point):
    """Error bound, in ns, of linear interpolation in a table at a point, axis by axis: half the product of
    the distances to the cell's ends times the second derivative there."""
    cells = []
    for (_, index), value in zip(axes, point):
        cell = max(0, min(len(index) - 2, sum(1 for edge in index[1:-1] if value > edge)))
        cells.append(cell)
    bound = 0.0
    for axis, ((_, index), value) in enumerate(zip(axes, point)):
        if len(index) < 3:
            continue
        cell = cells[axis]
        if len(axes) == 1:
            lines = [rows[0]]
        elif axis == 0:
            lines = [[row[column] for row in rows] for column in {cells[1], cells[1] + 1}]
        else:
            lines = [rows[row] for row in {cells[0], cells[0] + 1}]
        spread = abs((value - index[cell]) * (index[cell + 1] - value))
        bound += 0.5 * spread * max(curvature(index, line, cell) for line in lines)
    return bound


def lookup_point(axes, clock_slew, data_slew, load):
    point = []
    for variable, _ in axes:
        if variable in ("related_pin_transition", "input_net_transition"):
            point.append(clock_slew)
        elif variable == "constrained_pin_transition":
            point.append(data_slew)
        elif variable == "total_output_net_capacitance":
            point.append(load)
        else:
            raise ValueError(f"no rule for a table indexed by {variable}")
    return point


def library_conditions(path):
    text = Path(path).read_text(errors="replace")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", text, re.M)
    if not voltage or not temperature:
        raise ValueError(f"{path} states no nominal voltage and temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def read_ports(path):
    """{port: {property: value or None}} of a session's table; None for a port that no path reaches."""
    if not path.exists():
        raise ValueError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} stops before its end")
    names = ["slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall", "slew_max_rise",
             "slew_max_fall"]
    found = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path}: cannot read the line {line!r}")
        values = {}
        for key, value in zip(names, fields[2:]):
            if value.upper() in ("INF", "-INF"):
                values[key] = None
            else:
                try:
                    values[key] = float(value)
                except ValueError:
                    raise ValueError(f"{path}: cannot read {key} {value!r} of {fields[1]}")
        found[fields[1]] = dict(values, direction=fields[0])
    return found


def run(timer, folder, variables):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    variables = dict(variables, VIEWCHECK_OUT=folder)
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(SCRIPT)], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ValueError(f"the timing session ended with {status}; see {folder / 'run.log'}")
    if variables["VIEWCHECK_SPEF"]:
        listing = folder / "unannotated_loaded.txt"
        missing = listing.read_text().split() if listing.exists() else [f"all, for want of {listing.name}"]
        if missing:
            raise ValueError(f"{len(missing)} loaded drivers have no parasitics, such as {missing[0]}")
    return read_ports(folder / "ports.tsv")


def tolerance(tables, constraints, slews, port, arc, edge, timers):
    """The tolerance of one arc in ps: the timers' share and the interpolation bound of the arc's tables."""
    capacitance, candidates = tables.get(port, (0.0, []))
    chosen = [table for table in candidates if table[0] == arc and table[1] == edge]
    if not chosen and arc == "early":
        chosen = [table for table in candidates if table[0] == "late" and table[1] == edge]
    clock = slews[constraints.clock_port]
    bound = 0.0
    for _, _, axes, rows, combinational in chosen:
        clock_slew = clock[1] if combinational and edge == "fall" else clock[0]
        data_slew = slews.get(port, (0.0, 0.0))[0 if edge == "rise" else 1]
        load = constraints.loads.get(port, 0.0) + capacitance
        bound = max(bound, interpolation_bound(axes, rows, lookup_point(axes, clock_slew, data_slew, load)))
    return timers + bound * 1000


# A view is pessimistic where it asks more setup or hold, or puts an output later (late) or earlier (early)
PESSIMISTIC = {"setup": 1, "hold": 1, "late": 1, "early": -1}


def read_known(path, level):
    """Ports whose arcs may be pessimistic by up to a bound, each with its reason."""
    known = []
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["level"] == level:
                known.append((row["port"], float(row["pessimistic_ps"]), row["reason"]))
    return known


def known_bound(known, port):
    for pattern, bound, reason in known:
        if fnmatch.fnmatchcase(port, pattern):
            return bound
    return 0.0


def compare(flat, view, constraints, tables, slews, timers, known=()):
    """Rows (port, arc, edge, view, netlist, difference and tolerance in ps), the failures and how many arcs
    lie outside their tolerance. A known port may be pessimistic by its bound beyond the tolerance, never
    optimistic."""
    rows = []
    failures = []
    outside = 0
    period = constraints.period
    for port in sorted(set(flat) | set(view)):
        if port == constraints.clock_port or port in constraints.constant:
            continue
        if port not in flat or port not in view:
            failures.append(f"{port}: a port of only the {'view' if port in view else 'netlist'}")
            continue
        direction = flat[port]["direction"]
        if direction not in ARCS:
            continue
        for arc, side, convert in ARCS[direction]:
            for edge in ("rise", "fall"):
                key = f"{side}_{edge}"
                truth, modelled = flat[port][key], view[port][key]
                if truth is None and modelled is None:
                    continue
                if truth is None or modelled is None:
                    failures.append(f"{port} {arc} {edge}: "
                                    + ("the view has an arc where the netlist has no path" if truth is None
                                       else "the netlist has a path where the view has no arc"))
                    continue
                truth, modelled = convert(truth, period), convert(modelled, period)
                difference = (modelled - truth) * 1000
                allowed = tolerance(tables, constraints, slews, port, arc, edge, timers)
                rows.append((port, arc, edge, modelled, truth, difference, allowed))
                pessimism = difference * PESSIMISTIC[arc]
                if known_bound(known, port) and -allowed <= pessimism <= allowed + known_bound(known, port):
                    continue
                if abs(difference) > allowed:
                    outside += 1
                    failures.append(f"{port} {arc} {edge}: {modelled:.4f} ns in the view against {truth:.4f} ns "
                                    f"({difference:+.1f} ps, tolerance {allowed:.1f} ps)")
    return rows, failures, outside


def summary(rows):
    """Per arc: the worst time of the view and of the netlist, and the largest difference with its port."""
    lines = []
    for arc, worst in (("setup", max), ("hold", max), ("late", max), ("early", min)):
        chosen = [row for row in rows if row[1] == arc]
        if not chosen:
            continue
        view = worst(chosen, key=lambda row: row[3])
        flat = worst(chosen, key=lambda row: row[4])
        largest = max(chosen, key=lambda row: abs(row[5]))
        widest = max(chosen, key=lambda row: row[6])
        lines.append(f"  {arc:6} {len(chosen):4} arcs  view {view[3]:8.4f} ({view[0]} {view[2]})  "
                     f"netlist {flat[4]:8.4f} ({flat[0]} {flat[2]})  largest difference {largest[5]:+6.1f} ps "
                     f"({largest[0]} {largest[2]})  tolerance up to {widest[6]:.1f} ps")
    return lines


def pe_views_read(signoff, pe_views, corners):
    """The PE views must be those that the top's sign-off run read."""
    record = json.loads((Path(signoff) / "report.json").read_text())
    checksums = set(record.get("inputs", {}).values())
    for corner in corners:
        view = Path(pe_views) / f"lullaby_pe_{corner}.lib"
        if not view.exists():
            raise ValueError(f"no {view}")
        if sha256(view) not in checksums:
            raise ValueError(f"the sign-off run in {signoff} read another PE view than {view}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", required=True, choices=sorted(MODULES))
    parser.add_argument("--views", required=True, help="folder of the timing views to check")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run, with its netlist and parasitics")
    parser.add_argument("--sdc", required=True, help="the constraints that the views were written from")
    parser.add_argument("--pe-views", help="folder of the PE's timing views that the top's sign-off read")
    parser.add_argument("--adc-views", default=str(ROOT / "views/adc_4ch12"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--timers-ps", type=float, default=TIMERS_PS,
                        help="the timers' share of each arc's tolerance")
    parser.add_argument("--drivers", action="store_true",
                        help="drive the inputs of both sessions by the budgets' cells, as a timer that reads the view "
                             "would, so that each difference also holds the driver's delay into the view's pin load")
    parser.add_argument("--known", default=str(ROOT / "scripts/views_known_causes.csv"),
                        help="ports whose arcs may be pessimistic by a stated bound, with the reason")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    module = MODULES[args.level]
    if module == "lullaby_top" and not args.pe_views:
        parser.error("the top needs --pe-views")

    work = Path(args.work).resolve()
    signoff = Path(args.signoff).resolve()
    known = read_known(args.known, args.level)
    sessions = {}
    tables = {}
    slews = {}
    try:
        if not (signoff / "report.json").exists():
            raise ValueError(f"no sign-off run in {args.signoff}")
        if module == "lullaby_top":
            pe_views_read(signoff, args.pe_views, args.corners)
        netlist = signoff / "layout/final.v"
        ports = ports_of(netlist, module)
        constraints = Constraints(args.sdc)
        work.mkdir(parents=True, exist_ok=True)
        (work / "view.v").write_text(wrapper(ports, module))
        (work / "drive.sdc").write_text(constraints.session(ports, flat=True))
        for corner in args.corners:
            view = Path(args.views).resolve() / f"{args.level}_{corner}.lib"
            spef = signoff / "parasitics" / f"{CORNERS[corner]['signoff']}.spef"
            libraries = liberty(args.level, corner, args.pe_views, args.adc_views)
            missing = [str(path) for path in [view, spef, *libraries] if not path.exists()]
            if missing:
                raise ValueError(f"no {missing[0]}")
            if library_conditions(view) != CONDITIONS[corner]:
                raise ValueError(f"{view} states {library_conditions(view)} (V, C), not the {corner} corner")
            tables[corner] = read_tables(view)
            netlist_session = {"VIEWCHECK_CORNER": corner, "VIEWCHECK_TOP": module, "VIEWCHECK_NETLIST": netlist,
                               "VIEWCHECK_LIBERTY": " ".join(map(str, libraries)), "VIEWCHECK_SPEF": spef}
            sessions[corner] = {
                "drive": dict(netlist_session, VIEWCHECK_SDC=work / "drive.sdc"),
                "netlist": dict(netlist_session, VIEWCHECK_SDC=work / f"{corner}_netlist.sdc"),
                "view": {"VIEWCHECK_CORNER": corner, "VIEWCHECK_TOP": f"{module}_view",
                         "VIEWCHECK_NETLIST": work / "view.v", "VIEWCHECK_LIBERTY": f"{libraries[0]} {view}",
                         "VIEWCHECK_SPEF": "", "VIEWCHECK_SDC": work / f"{corner}_view.sdc"},
            }
    except (OSError, ValueError) as error:
        print(f"check_views: {args.level}: {error}")
        return 1

    def attempt(job):
        corner, kind = job
        try:
            return run(args.timer, work / f"{corner}_{kind}", sessions[corner][kind]), None
        except (OSError, ValueError) as error:
            return None, f"{args.level} {corner} {kind} session: {error}"

    # The budgets' drivers give each input its slew, which both sessions then take as a fixed transition, so
    # that a view is judged at the slews of its use without the driver's delay into a lumped pin load.
    failures = []
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, (found, error) in zip(args.corners, pool.map(attempt, [(corner, "drive") for corner in args.corners])):
            if error:
                failures.append(error)
                continue
            slews[corner] = {port: (values["slew_max_rise"], values["slew_max_fall"]) for port, values in found.items()
                             if values["direction"] == "input"}
            fixed = None if args.drivers else slews[corner]
            (work / f"{corner}_netlist.sdc").write_text(constraints.session(ports, flat=True, slews=fixed))
            (work / f"{corner}_view.sdc").write_text(constraints.session(ports, flat=False, slews=fixed))
            results[corner] = {}
        jobs = [(corner, kind) for corner in results for kind in ("netlist", "view")]
        for job, result in zip(jobs, pool.map(attempt, jobs)):
            results[job[0]][job[1]] = result

    lines = [f"{args.level}: views in {args.views} against the netlist and parasitics of {args.signoff}",
             f"Times in ns, differences in ps (view less netlist). Each arc's tolerance is {args.timers_ps:g} ps for "
             f"the timers and the interpolation bound of its table. Setup, hold and clock-to-output (late, early) "
             f"count from the {constraints.clock} pin."]
    if args.drivers:
        lines.append("note: inputs driven by the budgets' cells, so each difference holds the driver's delay into the "
                     "view's pin load")
    lines += [f"note: {note}" for note in constraints.notes]
    lines += [f"note: {pattern} may be up to {bound:g} ps pessimistic beyond its tolerance, never optimistic: {reason}"
              for pattern, bound, reason in known]
    if constraints.constant:
        lines.append(f"note: {' '.join(sorted(constraints.constant))} held constant, so not timed")
    passed = 0
    for corner in results:
        (flat, flat_error), (view, view_error) = results[corner]["netlist"], results[corner]["view"]
        if flat_error or view_error:
            failures += [error for error in (flat_error, view_error) if error]
            continue
        rows, missed, outside = compare(flat, view, constraints, tables[corner], slews[corner], args.timers_ps,
                                        known)
        if not rows:
            missed.append("no port arc was timed")
        passed += len(rows) - outside
        with open(work / f"{corner}_arcs.tsv", "w") as table:
            table.write("port\tarc\tedge\tview_ns\tnetlist_ns\tdifference_ps\ttolerance_ps\n")
            for row in rows:
                table.write("\t".join([*row[:3], f"{row[3]:.5f}", f"{row[4]:.5f}", f"{row[5]:+.2f}", f"{row[6]:.2f}"])
                            + "\n")
        lines.append(f"{corner}: {len(rows)} arcs, {outside} outside the tolerance")
        lines += summary(rows)
        failures += [f"{args.level} {corner} {failure}" for failure in missed]
    shown = failures[:40]
    lines += [f"FAIL {failure}" for failure in shown]
    if len(failures) > len(shown):
        lines.append(f"FAIL and {len(failures) - len(shown)} more")
    lines.append(f"{passed} arcs passed, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
