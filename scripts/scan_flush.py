#!/usr/bin/env python3
"""Scan shift simulation through every chain of the PE, the top and the flat top."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dly)")
INVERTER = re.compile(r"^sg13g2_inv")
# Plain flops and latches of the kit. The clock gates' own latches are not on any chain.
UNSCANNED = re.compile(r"^sg13g2_(df|dl[hl])")


class NetlistError(Exception):
    pass


def tokenize(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.raw_instances = []
        self.raw_assigns = []
        self.parent = {}
        self.instances = []
        self.loads = {}

    # Nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, reference):
        kind = reference[0]
        if kind == "const":
            return reference[1]
        if kind == "concat":
            return [bit for part in reference[1] for bit in self.bits(part)]
        name = reference[1]
        if kind == "bit":
            return [f"{name}[{reference[2]}]"]
        if kind == "slice":
            msb, lsb = reference[2], reference[3]
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(("name", port))


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"expected {value!r}, found {text!r}")

    def skip_parentheses(self):
        depth = 0
        while True:
            _, text = self.take()
            depth += {"(": 1, ")": -1}.get(text, 0)
            if depth == 0:
                return

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found {text!r}")
        return int(text)

    def expression(self):
        kind, text = self.take()
        if text == "{":
            parts = [self.expression()]
            if self.peek() == "{":
                count = int(parts[0][1][0]) if parts[0][0] == "const" else 1
                inner = self.expression()
                self.expect("}")
                return ("concat", [inner] * count)
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        if kind == "number":
            width, _, _ = text.partition("'")
            if "'" not in text:
                return ("const", [text])
            return ("const", [f"'{text}"] * (int(width) if width else 1))
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {text!r} in an expression")
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                second = self.number()
                self.expect("]")
                return ("slice", text, first, second)
            self.expect("]")
            return ("bit", text, first)
        return ("name", text)

    def module(self):
        module = Module(self.take()[1])
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                kind, text = self.take()
                if kind in ("name", "escaped") and text not in DECLARATIONS:
                    module.ports.append(text)
            self.take()
        self.expect(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.expect("=")
                    module.raw_assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            else:
                self.instance(module)

    def declaration(self, module):
        _, keyword = self.take()
        span = None
        while self.peek() in ("signed", "wire", "logic", "reg"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            span = (msb, lsb)
        while True:
            _, name = self.take()
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def instance(self, module):
        _, cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        _, name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.expect(".")
            _, pin = self.take()
            self.expect("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.expect(")")
        self.take()
        self.expect(";")
        module.raw_instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            _, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
        return found


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())

    # Bit-level connections, with bus pins of known modules counted from their own ranges
    for module in modules.values():
        for target, source in module.raw_assigns:
            for left, right in zip(module.bits(target), module.bits(source)):
                module.join(left, right)
        for cell, name, raw_pins in module.raw_instances:
            pins = {}
            for pin, reference in raw_pins.items():
                if reference is None:
                    continue
                nets = module.bits(reference)
                if len(nets) == 1 and (cell not in modules or pin not in modules[cell].ranges):
                    pins[pin] = module.find(nets[0])
                    continue
                if cell in modules and pin in modules[cell].ranges:
                    pin_bits = modules[cell].port_bits(pin)
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = module.find(net)
            instance = Instance(cell, name, pins)
            module.instances.append(instance)
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((instance, pin))
    return modules


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.parity = 0
        self.own = []
        self.error = None


class Tracer:
    """Follows each chain from scan_in[k] through SCD and Q pins, buffers and blocks."""

    def __init__(self, modules, pass_through):
        self.modules = modules
        self.pass_through = set(pass_through)
        self.cache = {}

    def is_block(self, cell):
        return cell in self.modules or cell in self.pass_through

    def sinks(self, module, ends, starts):
        found = []
        queue = list(starts)
        seen = set()
        while queue:
            net, parity = queue.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if net in ends:
                found.append(("port", ends[net], parity))
            for instance, pin in module.loads.get(net, []):
                if pin == "SCD":
                    found.append(("flop", instance, parity))
                elif pin == "A" and BUFFER.match(instance.cell) and "X" in instance.pins:
                    queue.append((instance.pins["X"], parity))
                elif pin == "A" and INVERTER.match(instance.cell) and "Y" in instance.pins:
                    queue.append((instance.pins["Y"], parity ^ 1))
                elif pin.startswith("scan_in[") and self.is_block(instance.cell):
                    found.append(("block", (instance, pin), parity))
        return found

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        chain = Chain(index)
        self.cache[key] = chain
        if module_name in self.pass_through and module_name not in self.modules:
            return chain
        module = self.modules[module_name]
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        ends = {module.find(bit): bit for bit in module.port_bits("scan_out")}
        starts = [(module.find(start), 0)]
        visited = set()
        where = start

        while True:
            found = self.sinks(module, ends, starts)
            if not found:
                chain.error = f"stops after {where} ({chain.flops} flops)"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:3])
                chain.error = f"branches after {where} to {names}"
                return chain
            kind, item, parity = found[0]

            if kind == "port":
                if item != end:
                    chain.error = f"ends at {item}, not {end}"
                chain.parity = parity
                return chain

            if kind == "flop":
                if item.name in visited:
                    chain.error = f"closes a loop at {item.name}"
                    return chain
                visited.add(item.name)
                chain.own.append(item.name)
                chain.flops += 1
                where = item.name
                starts = []
                if "Q" in item.pins:
                    starts.append((item.pins["Q"], parity))
                if "Q_N" in item.pins:
                    starts.append((item.pins["Q_N"], parity ^ 1))
                continue

            instance, pin = item
            inner = self.chain(instance.cell, int(pin[len("scan_in["):-1]))
            if inner.error:
                chain.error = f"{instance.name}: {inner.error}"
                return chain
            chain.flops += inner.flops
            out_pin = pin.replace("scan_in", "scan_out")
            if out_pin not in instance.pins:
                chain.error = f"{instance.name}/{out_pin} is open"
                return chain
            where = f"{instance.name}/{out_pin}"
            starts = [(instance.pins[out_pin], parity ^ inner.parity)]

    def coverage(self, module_name):
        """Scan flops of a module that no chain passes, and storage cells left without scan."""
        module = self.modules[module_name]
        on_chains = set()
        for (name, _), chain in self.cache.items():
            if name == module_name:
                on_chains.update(chain.own)
        scan_flops = [instance.name for instance in module.instances if "SCD" in instance.pins
                      or re.match(r"^sg13g2_sdf", instance.cell)]
        missing = [name for name in scan_flops if name not in on_chains]
        unscanned = [instance.name for instance in module.instances if UNSCANNED.match(instance.cell)]
        return len(scan_flops), missing, unscanned


def describe(item):
    kind, target, _ = item
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/{target[1]}"


# Patterns
# Chain k gets an alternating run in phase k, long enough to fill the longest chain, then zeros with
# a single one at a place of its own, so that crossed chains show as well as short or long ones.
def make_patterns(longest):
    alternating = longest + 8
    ones = [alternating + 4 + 3 * index for index in range(CHAINS)]
    cycles = ones[-1] + longest + 8
    patterns = []
    for index in range(CHAINS):
        bits = []
        for t in range(cycles):
            if t < alternating:
                bits.append((t + index) % 2)
            else:
                bits.append(1 if t == ones[index] else 0)
        patterns.append(bits)
    return patterns, alternating, cycles


def write_patterns(path, patterns, cycles):
    with open(path, "w") as handle:
        handle.write("// scan_in[3:0] per shift cycle, written by scripts/scan_flush.py\n")
        for t in range(cycles):
            handle.write("".join(str(patterns[index][t]) for index in reversed(range(CHAINS))) + "\n")


def read_capture(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith("@"):
            continue
        rows.append(line.lower())
    return rows


def judge(chain, patterns, captured, alternating, cycles):
    """Two verdicts per chain: the alternating run and the walking one."""
    length = chain.flops
    sent = patterns[chain.index]
    results = {}
    for part, first, last in (("alternating", 0, alternating), ("walking one", alternating, cycles - length)):
        failure = None
        for t_in in range(first, last):
            t_out = t_in + length
            expected = str(sent[t_in] ^ chain.parity)
            seen = captured[t_out][CHAINS - 1 - chain.index] if t_out < len(captured) else "-"
            if seen != expected:
                failure = f"cycle {t_out}: scan_out[{chain.index}] = {seen}, expected {expected}"
                break
        results[part] = failure
    return results


LEVELS = {
    "pe": {"top": "lullaby_pe", "bench": "tests/scan/pe_flush_tb.sv", "bench_top": "pe_flush_tb"},
    "top": {"top": "lullaby_top", "bench": "tests/scan/top_flush_tb.sv", "bench_top": "top_flush_tb"},
    "flat": {"top": "lullaby_top", "bench": "tests/scan/top_flush_tb.sv", "bench_top": "top_flush_tb"},
}


def module_names(args):
    return {"lullaby_top": args.top_module, "lullaby_pe": args.pe_module}


def renamed(path, args, work):
    """A bench or stub written for lullaby_top and lullaby_pe, as a copy with the level's module names"""
    names = module_names(args)
    if all(old == new for old, new in names.items()):
        return Path(path)
    text = Path(path).read_text()
    for old, new in names.items():
        text = re.sub(r"\b%s\b" % old, new, text)
    copy = work / Path(path).name
    copy.write_text(text)
    return copy


def level_sources(level, args, work):
    """Netlists to trace, and the extra models that only the simulation needs."""
    adc = [ROOT / "views/adc_4ch12/adc_4ch12_stim.sv", ROOT / "views/adc_4ch12/adc_4ch12.sv"]
    if level == "pe":
        return [args.pe], []
    if level == "top":
        return [args.top], adc + [renamed(ROOT / "tests/scan/pe_scan_stub.sv", args, work)]
    return [args.top, args.pe], adc


def run_level(level, args, report):
    setup = LEVELS[level]
    work = Path(args.work).resolve() / level
    work.mkdir(parents=True, exist_ok=True)
    netlists, models = level_sources(level, args, work)
    top_module = module_names(args)[setup["top"]]

    # Chains from the netlist
    try:
        modules = read_netlists(netlists)
    except (OSError, NetlistError) as error:
        report.fail(level, "-", "netlist", str(error))
        return
    if top_module not in modules:
        report.fail(level, "-", "netlist", f"no module {top_module} in {', '.join(map(str, netlists))}")
        return
    tracer = Tracer(modules, pass_through=[args.pe_module] if level == "top" else [])
    chains = [tracer.chain(top_module, index) for index in range(CHAINS)]
    for chain in chains:
        report.check(level, chain.index, "trace", chain.error, f"{chain.flops} flops"
                     + (", inverted" if chain.parity else ""))
    for module_name in sorted({name for name, _ in tracer.cache if name in modules}):
        total, missing, unscanned = tracer.coverage(module_name)
        problem = None
        if missing:
            problem = f"{len(missing)} of {total} scan flops on no chain, such as {missing[0]}"
        elif unscanned:
            problem = f"{len(unscanned)} storage cells without scan, such as {unscanned[0]}"
        report.check(level, "-", f"coverage {module_name}", problem, f"{total} scan flops")

    # Shift
    traced = [chain for chain in chains if not chain.error]
    longest = max((chain.flops for chain in traced), default=0)
    patterns, alternating, cycles = make_patterns(longest)
    pattern_file = work / "pattern.mem"
    capture_file = work / "capture.mem"
    write_patterns(pattern_file, patterns, cycles)
    capture_file.unlink(missing_ok=True)
    file_list = work / "files.f"
    with open(file_list, "w") as handle:
        handle.write("// Written by scripts/scan_flush.py\n")
        handle.write(f"-f {ROOT / 'tests/reset/gate_models.f'}\n")
        for model in args.model:
            handle.write(f"{Path(os.path.expandvars(model)).resolve()}\n")
        for path in list(models) + list(netlists) + [renamed(ROOT / setup["bench"], args, work)]:
            handle.write(f"{Path(path).resolve()}\n")
    command = shlex.split(args.simulate) + ["--netlist", "--seed", str(args.seed), str(file_list),
                                            setup["bench_top"], f"+pattern={pattern_file}",
                                            f"+capture={capture_file}", f"+cycles={cycles}"]
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not capture_file.exists():
        for chain in chains:
            for part in ("alternating", "walking one"):
                report.fail(level, chain.index, part, f"simulation failed (exit {status}), see {log}")
        return
    captured = read_capture(capture_file)

    for chain in chains:
        if chain.error:
            for part in ("alternating", "walking one"):
                report.fail(level, chain.index, part, "no chain length")
            continue
        for part, failure in judge(chain, patterns, captured, alternating, cycles).items():
            report.check(level, chain.index, part, failure, f"{cycles} cycles")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, level, chain, name, failure, note=""):
        if failure:
            self.fail(level, chain, name, failure)
        else:
            self.passed += 1
            print(f"{level:5} {str(chain):>5}  {name:30} pass  {note}")

    def fail(self, level, chain, name, why):
        self.failed += 1
        print(f"{level:5} {str(chain):>5}  {name:30} FAIL  {why}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pe", help="PE netlist with its chains stitched")
    parser.add_argument("--top", help="top netlist with its chains stitched")
    parser.add_argument("--levels", default="pe,top,flat", help="comma-separated: pe, top, flat")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--simulate", default=str(ROOT / "tools/simulate.sh"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", action="append", default=[], metavar="FILE",
                        help="a model beyond those of tests/reset/gate_models.f, such as another SRAM's")
    parser.add_argument("--top-module", default="lullaby_top", help="module of the top netlist")
    parser.add_argument("--pe-module", default="lullaby_pe", help="module of the PE netlist")
    args = parser.parse_args()

    report = Report()
    print(f"{'level':5} {'chain':>5}  {'check':30} result")
    for level in args.levels.split(","):
        needed = {"pe": ["pe"], "top": ["top"], "flat": ["pe", "top"]}[level]
        absent = [name for name in needed if not getattr(args, name) or not Path(getattr(args, name)).exists()]
        if absent:
            report.fail(level, "-", "netlist", f"no {' or '.join(absent)} netlist")
            continue
        run_level(level, args, report)

    print(f"scan flush: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
