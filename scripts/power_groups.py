#!/usr/bin/env python3
"""Sign-off's per-instance power of one level, added up by class and by unit, as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ["flops", "clock gates", "clock tree", "logic", "memories", "ADC", "PE instances"]
# Beside another layout, buffers, inverters and delay cells outside the clock tree are a class of their own.
COMPARED = ["flops", "clock gates", "clock tree", "buffers", "logic", "memories", "ADC", "PE instances"]
UNATTRIBUTED = "(unattributed)"


class InputError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in the header")
        index = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                power = [float(fields[index[name]]) for name in COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number: {line.strip()!r}")
            rows.append((fields[index["instance"]], fields[index["cell"]], power))
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def cell_class(cell):
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if cell.startswith("adc_"):
        return "ADC"
    if cell in ("lullaby_pe", "lullaby_pe_1k"):
        return "PE instances"
    return "logic"


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell) is not None


def is_repeater(cell):
    return is_buffer(cell) or cell.startswith("sg13g2_dlygate")


def clean(name):
    return name.strip().lstrip("\\").strip()


def unit_of_name(name):
    return name.split(".")[0] if name.startswith("u_") else None


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    pins = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unread statement: {statement[:120]!r}")
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        connected = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            for token in re.findall(r"\\\S+|[^\s{},]+", expression):
                if re.match(r"\d+'[bhd]", token):
                    continue
                connected.append((pin, clean(token)))
        instances[name] = (cell, connected)
        for pin, net in connected:
            pins[net].append((name, pin))
    return instances, pins


class Attribution:
    def __init__(self, instances, pins, ports):
        self.instances = instances
        self.pins = pins
        self.driver = {}
        self.sinks = defaultdict(list)
        self.memo = {}

        # Drivers: cell outputs first, then macro pins on nets that no cell or port drives
        for name, (cell, connected) in instances.items():
            for pin, net in connected:
                if cell.startswith("sg13g2_") and pin in CELL_OUTPUTS:
                    self.driver[net] = name
        for name, (cell, connected) in instances.items():
            for pin, net in connected:
                if cell.startswith("sg13g2_"):
                    if pin not in CELL_OUTPUTS:
                        self.sinks[net].append((name, pin))
                elif net not in self.driver and net not in ports:
                    self.driver[net] = name
                elif self.driver.get(net) != name:
                    self.sinks[net].append((name, pin))

        # Clock nets: from every clock pin back through buffers and inverters
        self.clock_nets = set()
        work = [net for name, (cell, connected) in instances.items() for pin, net in connected
                if "CLK" in pin.upper() and pin != "GCLK" and not pin.startswith("A_BIST") and not pin.startswith("B_BIST")]
        while work:
            net = work.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            source = self.driver.get(net)
            if source and is_buffer(instances[source][0]):
                work.extend(n for p, n in instances[source][1] if p == "A")

    def outputs(self, name):
        return [net for pin, net in self.instances[name][1] if self.driver.get(net) == name]

    def is_clock_tree(self, name):
        cell = self.instances[name][0]
        return is_buffer(cell) and any(net in self.clock_nets for net in self.outputs(name))

    def clock_sinks(self, name):
        # Units of the registers and macros below a clock cell, through gates
        counts = defaultdict(float)
        seen = set()
        work = list(self.outputs(name))
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in self.sinks[net]:
                cell = self.instances[sink][0]
                if is_buffer(cell) or cell_class(cell) == "clock gates":
                    work.extend(self.outputs(sink))
                else:
                    unit = unit_of_name(sink)
                    if unit:
                        counts[unit] += 1
        return counts

    def logic_units(self, name, visiting):
        if name in self.memo:
            return self.memo[name]
        if name in visiting:
            return {}
        visiting.add(name)
        share = defaultdict(float)
        outputs = self.outputs(name)
        for net in outputs:
            net_unit = unit_of_name(net)
            if net_unit:
                share[net_unit] += 1.0
                continue
            parts = []
            for sink, pin in self.sinks[net]:
                unit = unit_of_name(sink)
                if unit:
                    parts.append({unit: 1.0})
                else:
                    below = self.logic_units(sink, visiting)
                    if below:
                        parts.append(below)
            for part in parts:
                for unit, weight in part.items():
                    share[unit] += weight / len(parts)
        visiting.discard(name)
        total = sum(share.values())
        result = {unit: weight / total for unit, weight in share.items()} if total else {}
        self.memo[name] = result
        return result

    def units(self, name):
        unit = unit_of_name(name)
        if unit:
            return {unit: 1.0}
        if name not in self.instances:
            return {}
        if self.is_clock_tree(name):
            counts = self.clock_sinks(name)
            total = sum(counts.values())
            return {unit: count / total for unit, count in counts.items()} if total else {}
        return self.logic_units(name, set())


def milliwatts(value):
    return f"{value * 1000:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    return "\n".join(lines) + "\n"


def class_totals(rows, instances, attribution, blocks):
    """Cells and power (internal, switching, leakage, total) by class, with buffers apart from logic and
    without the fill cells."""
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, power in rows:
        if re.match(r"sg13g2_fill_", cell):
            continue
        if cell in blocks:
            power = blocks[cell]
        if name in instances and attribution.is_clock_tree(name):
            kind = "clock tree"
        elif is_repeater(cell):
            kind = "buffers"
        else:
            kind = cell_class(cell)
        totals[kind][0] += 1
        for k in range(4):
            totals[kind][k + 1] += power[k]
    return totals


def read_run(table_path, netlist_path, blocks):
    rows = read_table(table_path)
    instances, pins = read_netlist(netlist_path)
    header = Path(netlist_path).read_text(errors="replace").split(");", 1)[0]
    attribution = Attribution(instances, pins, set(re.findall(r"\b(\w+)\b", header)))
    for name, cell, power in rows:
        if cell in blocks and any(power):
            raise InputError(f"{name} ({cell}) has power of its own in {table_path} and a --block table")
    return class_totals(rows, instances, attribution, blocks)


def comparison(title, label, mine, other):
    """This run against another layout's run of the same span, by class and by kind of power. A hardened
    block counts with the same figure in both."""
    name = title.strip() or "this run"

    def change(value):
        return f"{round(value * 1000, 3) + 0.0:+.3f}"

    rows = []
    for kind in COMPARED:
        if kind in mine or kind in other:
            a, b = other[kind], mine[kind]
            rows.append([kind, str(a[0]), str(b[0]), milliwatts(a[4]), milliwatts(b[4]), change(b[4] - a[4]),
                         change(b[2] - a[2])])
    sums = [[sum(entry[k] for entry in run.values()) for k in range(5)] for run in (other, mine)]
    rows.append(["total", str(sums[0][0]), str(sums[1][0]), milliwatts(sums[0][4]), milliwatts(sums[1][4]),
                 change(sums[1][4] - sums[0][4]), change(sums[1][2] - sums[0][2])])
    text = table(f"{title}power beside {label} by class (mW)",
                 ["Class", f"Cells, {label}", f"Cells, {name}", f"Total, {label}", f"Total, {name}", "Change",
                  "Switching change"], rows)
    kinds = [("internal", 1), ("switching (nets: wires and pins)", 2), ("leakage", 3), ("total", 4)]
    rows = [[kind, milliwatts(sums[0][k]), milliwatts(sums[1][k]), change(sums[1][k] - sums[0][k])]
            for kind, k in kinds]
    text += "\n" + table(f"{title}power beside {label} by kind (mW)", ["Power", label, name, "Change"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the level's final Verilog (layout/final.v of the same run)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TABLE",
                        help="a hardened block's own power/instances.tsv, added for each of its instances")
    parser.add_argument("--title", default="", help="caption prefix of the tables")
    parser.add_argument("--beside", nargs=3, metavar=("LABEL", "TABLE", "NETLIST"),
                        help="another layout's run of the same design and span, compared class by class")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        blocks = {}
        for entry in args.block:
            cell, _, path = entry.partition("=")
            if not path:
                raise InputError(f"--block {entry}: expected CELL=TABLE")
            block_rows = read_table(path)
            blocks[cell] = [sum(power[k] for _, _, power in block_rows) for k in range(4)]
        instances, pins = read_netlist(args.netlist)
    except (InputError, OSError) as error:
        sys.exit(f"power_groups: {error}")

    header = Path(args.netlist).read_text(errors="replace").split(");", 1)[0]
    ports = set(re.findall(r"\b(\w+)\b", header))
    attribution = Attribution(instances, pins, ports)

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    flop_count = defaultdict(float)
    for name, cell, power in rows:
        if cell in blocks:
            if any(power):
                sys.exit(f"power_groups: {name} ({cell}) has power of its own in the table and a --block table")
            power = blocks[cell]
        kind = "clock tree" if name in instances and attribution.is_clock_tree(name) else cell_class(cell)
        entry = by_class[kind]
        entry[0] += 1
        for k in range(4):
            entry[k + 1] += power[k]
        shares = attribution.units(name) or {UNATTRIBUTED: 1.0}
        for unit, share in shares.items():
            by_unit[unit][kind] += share * power[3]
            if kind == "flops":
                flop_count[unit] += share

    total = sum(entry[4] for entry in by_class.values())
    class_rows = []
    for kind in CLASSES:
        if kind in by_class:
            count, internal, switching, leakage, power = by_class[kind]
            class_rows.append([kind, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                               milliwatts(power), f"{100 * power / total:.1f}"])
    class_rows.append(["total", str(sum(entry[0] for entry in by_class.values())),
                       *[milliwatts(sum(entry[k] for entry in by_class.values())) for k in (1, 2, 3, 4)], "100.0"])
    print(table(f"{args.title}power by class (mW)",
                ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], class_rows))

    kinds = [kind for kind in CLASSES if kind in by_class]
    units = sorted(u for u in by_unit if u != UNATTRIBUTED) + ([UNATTRIBUTED] if UNATTRIBUTED in by_unit else [])
    unit_rows = []
    for unit in units:
        power = sum(by_unit[unit].values())
        unit_rows.append([unit, f"{flop_count[unit]:.0f}", *[milliwatts(by_unit[unit][kind]) for kind in kinds],
                          milliwatts(power)])
    unit_rows.append(["total", f"{sum(flop_count.values()):.0f}",
                      *[milliwatts(sum(by_unit[u][kind] for u in units)) for kind in kinds], milliwatts(total)])
    print(table(f"{args.title}power by unit (mW)", ["Unit", "Flop count", *[k.capitalize() for k in kinds], "Total"],
                unit_rows))

    if args.beside:
        label, other_table, other_netlist = args.beside
        try:
            other = read_run(other_table, other_netlist, blocks)
        except (InputError, OSError, ValueError) as error:
            sys.exit(f"power_groups: {error}")
        print(comparison(args.title, label, class_totals(rows, instances, attribution, blocks), other))


if __name__ == "__main__":
    main()
