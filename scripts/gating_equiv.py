#!/usr/bin/env python3
"""Release 1.2 against release 1.1 with every clock gate read as the load enable of its registers."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_2"
BUFFER_CELL = "sg13g2_buf_4"
CLOCK_CELLS = {GATE_CELL, MUX_CELL, BUFFER_CELL}
REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}

# Inputs held at 0 in each level. scan_en opens every gate, and test_mode at the top picks clk for
# axi_clk and adc_clk and bypasses the reset synchronizers. The PE does not read test_mode.
CONSTANTS = {"lullaby_pe": ["scan_en"], "lullaby_top": ["scan_en", "test_mode"]}
BOXED_MODULES = {"lullaby_pe": [], "lullaby_top": ["lullaby_pe"]}


class ProofError(Exception):
    pass


def run(command, log, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ProofError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


def liberty_files(root):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [kit] + [srams / f"RM_IHPSG13_{name}_c2_bm_bist_slow_1p08V_125C.lib"
                     for name in ("1P_512x64", "1P_512x32", "2P_512x32")]
    files.append(root / "views/adc_4ch12/adc_4ch12_slow_1p08V_125C.lib")
    for path in files:
        if not path.is_file():
            raise ProofError(f"no library {path}")
    return files


# ---- Elaboration ----

def extract_reference(commit, folder):
    """Sources of the reference release, taken from the repository afresh on every run."""
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", commit, "rtl", "designs"], capture_output=True)
    if archive.returncode != 0:
        raise ProofError(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)


def elaborate(root, level, libraries, out_json, log, yosys):
    """Flat word-level netlist of one level, with kit cells, macros and boxed modules as instances."""
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    files = [str(root / name) for name in design["files"]]
    script = [f"read_liberty -lib {path}" for path in libraries]
    script.append("read_slang --ignore-assertions --no-implicit-memories --keep-hierarchy "
                  f"--top {level} " + " ".join(files))
    script.append(f"hierarchy -top {level}")
    script += [f"blackbox {module} {module}$*" for module in BOXED_MODULES[level]]
    script += ["proc", f"write_json {out_json.with_suffix('.hierarchy.json')}",
               "flatten", "opt_clean", f"write_json {out_json}"]
    run([yosys, "-p", "; ".join(script)], log)


# ---- Netlist transform ----

class Netlist:
    def __init__(self, path, level):
        data = json.loads(Path(path).read_text())
        self.hierarchy = Path(path).with_suffix(".hierarchy.json")
        self.level = level
        self.module = data["modules"][level]
        self.ports = self.module["ports"]
        self.cells = self.module["cells"]
        self.netnames = self.module["netnames"]
        self.next_bit = 1 + max([b for n in self.netnames.values() for b in n["bits"] if isinstance(b, int)]
                                + [b for p in self.ports.values() for b in p["bits"] if isinstance(b, int)])
        self.new_cells = 0

    def new_net(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, connections, parameters):
        self.new_cells += 1
        self.cells[f"$gating_equiv${kind[1:]}${self.new_cells}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "connections": connections}

    def logic(self, kind, a, b=None):
        """One-bit $and, $or or $not, folded where an input is constant."""
        if kind == "$not":
            if a in ("0", "1"):
                return "1" if a == "0" else "0"
            y = self.new_net()
            self.add_cell(kind, {"A": [a], "Y": [y]}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
            return y
        dominant, neutral = ("0", "1") if kind == "$and" else ("1", "0")
        if dominant in (a, b):
            return dominant
        if a == neutral:
            return b
        if b == neutral:
            return a
        y = self.new_net()
        self.add_cell(kind, {"A": [a], "B": [b], "Y": [y]},
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
        return y

    def mux(self, select, when_low, when_high):
        if select == "1":
            return when_high
        if select == "0":
            return when_low
        y = self.new_net()
        self.add_cell("$mux", {"A": [when_low], "B": [when_high], "S": [select], "Y": [y]}, {"WIDTH": 1})
        return y


def instance_modules(hierarchy_path, level):
    """Module of every instance path, from the netlist before it was flattened."""
    modules = json.loads(Path(hierarchy_path).read_text())["modules"]
    instances = {(): level}
    pending = [()]
    while pending:
        path = pending.pop()
        for cell_name, cell in modules[instances[path]]["cells"].items():
            if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
                child = path + tuple(cell_name.split("."))
                instances[child] = cell["type"]
                pending.append(child)
    inputs = {}
    for path, module in instances.items():
        inputs[path] = {name for name, port in modules[module]["ports"].items() if port["direction"] == "input"}
    return {path: module.split("$")[0] for path, module in instances.items()}, inputs


def bit_names(netlist):
    """Name of each register bit: a wire or output port of the module whose source assigns the register
    (one module a file), the deepest such name, one made only of register bits first. Other bits take the
    deepest name that holds them."""
    modules, inputs = instance_modules(netlist.hierarchy, netlist.level)
    register_bits = {}
    for cell in netlist.cells.values():
        if cell["type"] in REGISTER_CELLS:
            source = Path(cell["attributes"].get("src", "").split(":")[0]).stem
            for b in cell["connections"]["Q"]:
                if isinstance(b, int):
                    register_bits[b] = source
    best = {}
    for name, net in netlist.netnames.items():
        if net.get("hide_name"):
            continue
        parts = net.get("attributes", {}).get("hdlname", name).split(" ")
        path = max((tuple(parts[:k]) for k in range(len(parts)) if tuple(parts[:k]) in modules), key=len)
        local = ".".join(parts[len(path):])
        bits = net["bits"]
        whole = all(b in register_bits for b in bits)
        offset = int(net.get("offset", 0))
        upto = int(net.get("upto", 0))
        for i, b in enumerate(bits):
            if not isinstance(b, int):
                continue
            index = offset + (len(bits) - 1 - i if upto else i)
            label = f"{name}[{index}]" if len(bits) > 1 or offset else name
            owner = b in register_bits and modules[path] == register_bits[b] and local not in inputs[path]
            rank = (not owner, -len(parts), not whole, len(name), name)
            if b not in best or rank < best[b][0]:
                best[b] = (rank, label)
    names = {b: label for b, (rank, label) in best.items()}

    # The elaborator names each register's driver after the variable it assigns, which is the surest name.
    for cell_name, cell in netlist.cells.items():
        if cell["type"] not in REGISTER_CELLS or ".$driver$" not in cell_name.replace("$flatten\\", ""):
            continue
        path, variable = cell_name.replace("$flatten\\", "").split(".$driver$", 1)
        wire = path + "." + re.sub(r"(\[[0-9:]+\])+$", "", variable)
        net = netlist.netnames.get(wire)
        if net is None:
            continue
        offset = int(net.get("offset", 0))
        for b in cell["connections"]["Q"]:
            if b in net["bits"]:
                i = net["bits"].index(b)
                index = offset + (len(net["bits"]) - 1 - i if net.get("upto") else i)
                names[b] = f"{wire}[{index}]" if len(net["bits"]) > 1 or offset else wire
    return names


def transform(netlist, level, mode, rename):
    """Gates to enables, then registers and boxes to ports (mode cut) or boxes alone (mode sequential).

    Returns the registers found, each with its clock, and the ports made for boxes."""
    for port in CONSTANTS[level]:
        if port not in netlist.ports:
            raise ProofError(f"{level} has no input {port} to hold at 0")
    held = {b: "0" for port in CONSTANTS[level] for b in netlist.ports[port]["bits"]}

    for cell in netlist.cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [held.get(b, b) for b in bits]

    drivers = {}
    for name, cell in netlist.cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if cell["type"] in REGISTER_CELLS:
                is_output = pin == "Q"
            elif cell["type"].startswith("$"):
                is_output = pin == "Y"
            else:
                if pin not in directions:
                    raise ProofError(f"no direction for pin {pin} of {name} ({cell['type']})")
                is_output = directions[pin] == "output"
            if is_output:
                for b in bits:
                    if isinstance(b, int):
                        drivers[b] = (name, pin)
    input_bits = {b: name for name, port in netlist.ports.items() if port["direction"] == "input"
                  for b in port["bits"] if isinstance(b, int)}
    names = bit_names(netlist)
    clock_outputs = {b for name, cell in netlist.cells.items() if cell["type"] in CLOCK_CELLS
                     for pin, bits in cell["connections"].items() if pin in ("GCLK", "X") for b in bits}

    def resolve_clock(bit, where):
        """Root clock of a clock pin and the enable that the gates on its way make."""
        enable = "1"
        while True:
            if not isinstance(bit, int):
                raise ProofError(f"constant clock at {where}")
            if bit in input_bits:
                return input_bits[bit], bit, enable
            if bit not in drivers:
                raise ProofError(f"undriven clock at {where}")
            name, pin = drivers[bit]
            cell = netlist.cells[name]
            pins = cell["connections"]
            if cell["type"] == GATE_CELL:
                enable = netlist.logic("$and", enable, netlist.logic("$or", pins["GATE"][0], pins["SCE"][0]))
                bit = pins["CLK"][0]
            elif cell["type"] == BUFFER_CELL:
                bit = pins["A"][0]
            elif cell["type"] == MUX_CELL:
                select = pins["S"][0]
                if select not in ("0", "1"):
                    raise ProofError(f"clock mux {name} on the way to {where} has a select that is not held")
                bit = pins["A1"][0] if select == "1" else pins["A0"][0]
            elif cell["type"] in REGISTER_CELLS:
                return names.get(bit, f"{name}.Q"), bit, enable
            else:
                raise ProofError(f"clock at {where} comes from {name} ({cell['type']})")

    # A gated clock read as data cannot be taken as an enable.
    for name, cell in netlist.cells.items():
        if cell["type"] in CLOCK_CELLS:
            continue
        for pin, bits in cell["connections"].items():
            clock_pin = (cell["type"] in REGISTER_CELLS and pin == "CLK") or not cell["type"].startswith("$")
            if not clock_pin and any(b in clock_outputs for b in bits):
                raise ProofError(f"{name}.{pin} reads a clock from a clock cell as data")

    def renamed(label):
        return rename.get(label, label)

    registers = {}
    outputs = {}
    new_inputs = {}
    removed = []
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]
        if kind in REGISTER_CELLS:
            root, root_bit, enable = resolve_clock(pins["CLK"][0], name)
            polarity = parameter(parameters, "CLK_POLARITY")
            if "EN" in pins:
                en_polarity = parameter(parameters, "EN_POLARITY")
                own = pins["EN"][0] if en_polarity else netlist.logic("$not", pins["EN"][0])
                enable = netlist.logic("$and", enable, own)
            load, load_value = "0", None
            if kind in ("$adff", "$adffe"):
                load = pins["ARST"][0] if parameter(parameters, "ARST_POLARITY") else netlist.logic("$not", pins["ARST"][0])
                load_value = constant_bits(parameters["ARST_VALUE"], len(pins["Q"]))
            elif kind in ("$aldff", "$aldffe"):
                load = pins["ALOAD"][0] if parameter(parameters, "ALOAD_POLARITY") else netlist.logic("$not", pins["ALOAD"][0])
                load_value = pins["AD"]
            for i, (d, q) in enumerate(zip(pins["D"], pins["Q"])):
                if not isinstance(q, int):
                    raise ProofError(f"{name} drives a constant")
                label = renamed(names.get(q, f"{name}.Q[{i}]"))
                if label in registers:
                    raise ProofError(f"two registers named {label}")
                registers[label] = {"clock": (root, polarity)}
                next_state = netlist.mux(enable, q, d)
                if mode == "cut":
                    new_inputs[f"Q:{label}"] = q
                    outputs[f"D:{label}"] = next_state
                    outputs[f"L:{label}"] = load
                    outputs[f"V:{label}"] = load_value[i] if load_value else "0"
                else:
                    pins["D"][i] = next_state
            if mode == "cut":
                removed.append(name)
            else:
                pins["CLK"] = [root_bit]
                if "EN" in pins:
                    pins["EN"] = ["1"] if parameter(parameters, "EN_POLARITY") else ["0"]
        elif not kind.startswith("$") and kind not in CLOCK_CELLS:
            directions = cell["port_directions"]
            for pin, bits in pins.items():
                for i, b in enumerate(bits):
                    label = renamed(f"{name}.{pin}[{i}]")
                    if directions[pin] == "output":
                        if isinstance(b, int):
                            new_inputs[f"B:{label}"] = b
                    elif mode == "cut":
                        if b in clock_outputs:
                            root, root_bit, enable = resolve_clock(b, f"{name}.{pin}")
                            registers[f"pin {label}"] = {"clock": (root, 1)}
                            outputs[f"P:{label}"] = enable
                        else:
                            outputs[f"P:{label}"] = b
            removed.append(name)

    # A clock forwarded to an output is compared as the enable of its gates and by its root.
    for port, value in netlist.ports.items():
        if value["direction"] != "output":
            continue
        for i, b in enumerate(value["bits"]):
            if b in clock_outputs:
                root, root_bit, enable = resolve_clock(b, f"output {port}")
                registers[f"pin output {port}[{i}]"] = {"clock": (root, 1)}
                value["bits"][i] = enable

    removed += [n for n, c in netlist.cells.items() if c["type"] in CLOCK_CELLS]
    for name in removed:
        del netlist.cells[name]

    for port, bit in new_inputs.items():
        netlist.ports[port] = {"direction": "input", "bits": [bit]}
    for port, bit in outputs.items():
        netlist.ports[port] = {"direction": "output", "bits": [bit]}
    return registers


def parameter(parameters, key):
    value = parameters[key]
    return int(value, 2) if isinstance(value, str) else int(value)


def constant_bits(value, width):
    if isinstance(value, int):
        value = format(value, f"0{width}b")
    return list(reversed(value[-width:].rjust(width, "0")))


def write_module(netlist, name, path):
    # Only ports keep their names, so that nothing inside is matched across the two designs.
    netlist.module["netnames"] = {port: {"hide_name": 0, "bits": value["bits"], "attributes": {}}
                                  for port, value in netlist.ports.items()}
    Path(path).write_text(json.dumps({"creator": "scripts/gating_equiv.py", "modules": {name: netlist.module}}))


def read_names(path):
    """Register bits renamed from the reference to the candidate: NAME[HIGH:LOW] NAME[HIGH:LOW]."""
    rename = {}
    pattern = re.compile(r"^(\S+?)\[(\d+):(\d+)\]$")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ProofError(f"{path}:{number}: need a reference and a candidate name")
        spans = [pattern.match(field) for field in fields]
        if None in spans:
            raise ProofError(f"{path}:{number}: names must give a bit range, as name[7:0]")
        (ref, ref_high, ref_low), (cand, cand_high, cand_low) = [m.groups() for m in spans]
        width = int(ref_high) - int(ref_low)
        if width != int(cand_high) - int(cand_low) or width < 0:
            raise ProofError(f"{path}:{number}: the two ranges differ in width")
        for k in range(width + 1):
            rename[f"{ref}[{int(ref_low) + k}]"] = f"{cand}[{int(cand_low) + k}]"
    return rename


# ---- Proofs ----

def prove_cut(work, level, reference, candidate, yosys, timeout):
    """Every matched register bit, box pin and output proved combinationally, with matched state shared."""
    for side in (reference, candidate):
        side["inputs"] = {p for p, v in side["netlist"].ports.items() if v["direction"] == "input"}
        side["outputs"] = {p for p, v in side["netlist"].ports.items() if v["direction"] == "output"}
    common = reference["outputs"] & candidate["outputs"]
    for side, other in ((reference, candidate), (candidate, reference)):
        netlist = side["netlist"]
        for port in side["outputs"] - common:
            del netlist.ports[port]
        for port in other["inputs"] - side["inputs"]:
            netlist.ports[port] = {"direction": "input", "bits": [netlist.new_net()]}
        write_module(netlist, side["role"], work / f"{side['role']}.cut.json")

    script = [f"read_json {work / 'reference.cut.json'}", f"read_json {work / 'candidate.cut.json'}",
              "opt_clean -purge", "equiv_make reference candidate equiv", "hierarchy -top equiv",
              "opt_merge", "equiv_simple", "equiv_status"]
    log = work / "cut.log"
    run([yosys, "-p", "; ".join(script)], log, timeout=timeout)
    text = log.read_text()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                        text)
    if not summary:
        raise ProofError(f"no summary of the proof in {log}")
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+) \\(\S+)", text):
        unproven.add(match.group(1))
    if len(unproven) != int(summary.group(3)):
        raise ProofError(f"{log}: {summary.group(3)} unproven cells, {len(unproven)} names read")
    return int(summary.group(1)), unproven, common


def point_of(port):
    """Register, box pin or output that a compared port belongs to, and the kind of difference."""
    kind, _, label = port.partition(":")
    label = re.sub(r"\[\d+\]$", "", label) if label else re.sub(r"\[\d+\]$", "", port)
    if kind in ("D", "L", "V"):
        return label, {"D": "next state", "L": "reset", "V": "reset value"}[kind]
    if kind == "P":
        return f"pin {label}", "box pin"
    return f"output {label}", "output"


def strip_bit(port):
    return re.sub(r"_gold$|_gate$", "", port)


def prove_level(args, level, rename):
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    sides = []
    for role, root in (("reference", args.reference_root), ("candidate", args.candidate_root)):
        libraries = liberty_files(args.candidate_root)
        elaborate(root, level, libraries, work / f"{role}.json", work / f"{role}.elaborate.log", args.yosys)
        netlist = Netlist(work / f"{role}.json", level)
        registers = transform(netlist, level, "cut", rename if role == "reference" else {})
        sides.append({"role": role, "netlist": netlist, "registers": registers})
    reference, candidate = sides

    count, unproven, common = prove_cut(work, level, reference, candidate, args.yosys, args.timeout)
    differing = defaultdict(set)

    # Pins and outputs of one design alone; a register of one design alone is listed below.
    for side in (reference, candidate):
        for port in side["outputs"] - common:
            point, reason = point_of(port)
            if reason not in ("next state", "reset", "reset value"):
                differing[point].add(f"only in the {side['role']}")
    for port in unproven:
        point, reason = point_of(strip_bit(port))
        differing[point].add(reason)

    for label, record in reference["registers"].items():
        other = candidate["registers"].get(label)
        if other and other["clock"] != record["clock"]:
            differing[re.sub(r"\[\d+\]$", "", label)].add(f"clock {record['clock']} against {other['clock']}")

    only = {}
    for side, other in ((reference, candidate), (candidate, reference)):
        groups = {re.sub(r"\[\d+\]$", "", label) for label in side["registers"]
                  if label not in other["registers"] and not label.startswith("pin ")}
        only[side["role"]] = sorted(groups)
        for group in groups:
            differing[group].add(f"only in the {side['role']}")
    elapsed = time.time() - started
    return {"count": count, "differing": differing, "only": only, "seconds": elapsed,
            "registers": (len(reference["registers"]), len(candidate["registers"]))}


def prove_sequential(args, level, rename):
    """Both levels whole, gates as enables, boxes cut, outputs compared: PDR on the miter."""
    work = args.work / level
    for role, root in (("reference", args.reference_root), ("candidate", args.candidate_root)):
        netlist = Netlist(work / f"{role}.json", level)
        transform(netlist, level, "sequential", rename if role == "reference" else {})
        write_module(netlist, role, work / f"{role}.sequential.json")
    script = [f"read_json {work / 'reference.sequential.json'}", f"read_json {work / 'candidate.sequential.json'}",
              "miter -equiv -flatten -ignore_gold_x reference candidate miter",
              "hierarchy -top miter", "async2sync", "dffunmap", "techmap", "aigmap", "setundef -zero", "setundef -init -zero", "opt_clean", "select -assert-none t:$mem*",
              f"write_aiger -zinit -map {work / 'miter.map'} {work / 'miter.aig'}"]
    run([args.yosys, "-p", "; ".join(script)], work / "miter.log")
    started = time.time()
    log = work / "pdr.log"
    command = [args.abc, "-c", f"read_aiger {work / 'miter.aig'}; strash; pdr -T {args.sequential_timeout}"]
    run(command, log, timeout=args.sequential_timeout + 120)
    text = log.read_text()
    elapsed = time.time() - started
    if re.search(r"Property proved", text):
        return "proved", elapsed, ""
    failed = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
    if failed:
        return "failed", elapsed, f"trace of {failed.group(1)} frames"
    frame = re.search(r"timeout \(\d+ seconds\) in frame (\d+)", text)
    return "undecided", elapsed, f"stopped at frame {frame.group(1) if frame else '?'} after {args.sequential_timeout} s"


def read_expected(path):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2 if line.split(None, 1)[0] in ("output", "pin") else 1)
        if fields[0] in ("output", "pin"):
            fields = [f"{fields[0]} {fields[1]}"] + fields[2:]
        if len(fields) < 2:
            raise ProofError(f"{path}:{number}: a register needs its reason")
        expected[fields[0]] = fields[1].strip()
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--reference", required=True, help="commit of the reference release")
    parser.add_argument("--candidate-root", type=Path, default=Path("."))
    parser.add_argument("--expected", required=True, help="expected list of each level, {level} in its path")
    parser.add_argument("--names", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=2, help="levels proved at once")
    parser.add_argument("--sequential", action="store_true")
    parser.add_argument("--sequential-timeout", type=int, default=300)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.reference_root = args.work / f"reference-{args.reference}"

    failed = False
    try:
        rename = read_names(args.names)
        extract_reference(args.reference, args.reference_root)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda level: prove_level(args, level, rename), args.level))
        for level, result in zip(args.level, results):
            expected = read_expected(args.expected.format(level=level))
            found = set(result["differing"])
            print(f"{level}: {result['count']} points compared, {result['registers'][0]} reference and "
                  f"{result['registers'][1]} candidate register bits, {result['seconds']:.0f} s")
            for point in sorted(found):
                mark = "expected" if point in expected else "UNEXPECTED"
                print(f"  differs  {point:44s} {', '.join(sorted(result['differing'][point]))}  ({mark})")
            for point in sorted(set(expected) - found):
                print(f"  MISSING  {point:44s} expected to differ: {expected[point]}")
            if found != set(expected):
                failed = True
                print(f"{level}: FAIL, the registers that differ are not the expected list")
            else:
                print(f"{level}: PASS, {len(found)} registers differ, as expected")
            if args.sequential:
                verdict, seconds, detail = prove_sequential(args, level, rename)
                print(f"{level}: sequential proof of the outputs {verdict} ({detail}) in {seconds:.0f} s")
                if verdict != "proved":
                    failed = True
    except (ProofError, subprocess.TimeoutExpired) as error:
        print(f"gating equivalence: ERROR {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
