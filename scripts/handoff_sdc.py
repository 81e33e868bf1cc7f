#!/usr/bin/env python3
"""Stand-alone constraints of one level for the hand-off, one file for each mode and corner."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/port_arrivals.tcl"

# Library names of each corner, and sign-off's name for it
CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C",
             "adc": "slow_1p08V_125C", "text": "slow corner (1.08 V, 125 C)"},
    "typ": {"signoff": "typ_1p20V_25C", "cells": "typ_1p20V_25C", "sram": "typ_1p20V_25C",
            "adc": "typ_1p20V_25C", "text": "typical corner (1.20 V, 25 C)"},
    "fast": {"signoff": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C",
             "adc": "fast_1p32V_m40C", "text": "fast corner (1.32 V, -40 C)"},
}
MODES = ["func", "shift"]
# Module of each level. lullaby_top_2x2 lays out lullaby_top's netlist in another outline, and each _eco2
# level is one of the two outlines after the metal-only ECO 2.
MODULES = {"lullaby_pe": "lullaby_pe", "lullaby_top": "lullaby_top", "lullaby_top_2x2": "lullaby_top",
           "lullaby_top_eco2": "lullaby_top", "lullaby_top_2x2_eco2": "lullaby_top",
           "lullaby_pe_1k": "lullaby_pe_1k"}
SRAMS = {
    "lullaby_pe": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
    "lullaby_pe_1k": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
    "lullaby_top": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
}
LAYOUTS = {"lullaby_pe": "build/pe/lullaby_pe.def", "lullaby_top": "build/top/lullaby_top.def",
           "lullaby_top_2x2": "build/top_2x2/lullaby_top_2x2.def",
           "lullaby_top_eco2": "build/eco2/lullaby_top/lullaby_top.def",
           "lullaby_top_2x2_eco2": "build/eco2/lullaby_top_2x2/lullaby_top_2x2.def",
           "lullaby_pe_1k": "build/pe_1k/lullaby_pe_1k.def"}

# Lines of the project's constraints that use sign-off's procedures
HELPER = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(\S.*)$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|signoff")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def liberty(level, corner, pe_dir=None, adc_dir=None):
    """Cell, SRAM and macro libraries of a level at a corner: the kit's from the installed kit, the others
    from the folders given."""
    missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
    if missing:
        raise ValueError("set " + " and ".join(missing))
    names = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / f"lib/sg13g2_stdcell_{names['cells']}.lib"]
    files += [sram_dir / f"{sram}_{names['sram']}.lib" for sram in SRAMS[MODULES[level]]]
    if MODULES[level] == "lullaby_top":
        files.append(Path(adc_dir) / f"adc_4ch12_{names['adc']}.lib")
        files.append(Path(pe_dir) / f"lullaby_pe_{corner}.lib")
    return [file.resolve() for file in files]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_layout(level, signoff, path=None):
    """The checksum of the level's layout, which sign-off must have judged in the run kept in signoff."""
    report = Path(signoff) / "report.json"
    if not report.exists():
        raise ValueError(f"no sign-off run in {signoff}")
    path = path or LAYOUTS[level]
    judged = json.loads(report.read_text()).get("inputs", {}).get(path)
    layout = ROOT / path
    if not layout.exists():
        raise ValueError(f"no {path}")
    checksum = sha256(layout)
    if judged != checksum:
        raise ValueError(f"{path} is not the layout that the sign-off run in {signoff} judged")
    return checksum


def signoff_references(signoff, mode, corner):
    """{clock: register clock pin} that the sign-off run counted the port budgets of a mode and corner from."""
    path = Path(signoff) / "timing" / mode / CORNERS[corner]["signoff"] / "effective.sdc"
    if not path.exists():
        raise ValueError(f"no {path}")
    found = {}
    for clock, pin in REFERENCE.findall(path.read_text()):
        if found.setdefault(clock, pin) != pin:
            raise ValueError(f"{path} counts {clock} from both {found[clock]} and {pin}")
    if not found:
        raise ValueError(f"{path} names no reference register")
    return found


def measure(timer, folder, variables):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(SCRIPT)], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ValueError(f"the timing session ended with {status}; see {folder / 'run.log'}")
    return read_arrivals(folder / "arrivals.tsv")


def read_arrivals(path):
    """{clock: (mean, register, early, late)} in ns; None for a clock that reaches no register."""
    if not path.exists():
        raise ValueError(f"no {path}")
    found = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "clock" and len(fields) == 3 and fields[2] == "none":
            found[fields[1]] = None
        elif fields[0] == "clock" and len(fields) == 6:
            found[fields[1]] = (float(fields[2]), fields[3], float(fields[4]), float(fields[5]))
        else:
            raise ValueError(f"{path}: cannot read the line {line!r}")
    if not ended:
        raise ValueError(f"{path} stops before its end")
    return found


def rewrite(source, arrivals, header, references=False):
    """The project's constraints with each arrival of sign-off's procedures written as a number."""
    lines = list(header)
    named = {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        where = f"{source.relative_to(ROOT)}:{number}"
        if HELPER.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if not arrivals.get(clock):
                raise ValueError(f"{where}: the timer found no register arrival of {clock}")
            mean, register, early, late = arrivals[clock]
            named[variable] = clock
            chosen = "the register that the sign-off run counted from" if references else \
                f"the register nearest its mean arrival of {mean:.4f} ns"
            lines.append(f"# {clock} reaches {register}, {chosen}, "
                         f"{early:.4f} ns (early) to {late:.4f} ns (late) after its edge")
            continue
        match = DELAY.match(line)
        if match:
            indent, direction, variable, side, budget, targets = match.groups()
            if variable not in named:
                raise ValueError(f"{where}: ${variable} is not an arrival of at_mean_arrival")
            clock = named[variable]
            _, _, early, late = arrivals[clock]
            arrival = late if side == "-max" else early
            delay = float(budget) + arrival if direction == "input" else float(budget) - arrival
            lines.append(f"{indent}set_{direction}_delay -clock {clock} {side} {delay:.4f} -source_latency_included "
                         f"{targets}")
            continue
        if LEFTOVER.search(line) and not line.lstrip().startswith("#"):
            raise ValueError(f"{where}: cannot write this line without sign-off's procedures: {line.strip()}")
        if any(f"${variable}" in line for variable in named):
            raise ValueError(f"{where}: uses an arrival in a way that cannot be written out: {line.strip()}")
        lines.append(line)
    lines += ["", "# Clocks",
              "# The port delays above count from the built tree, so every clock is propagated.",
              "set_propagated_clock [all_clocks]"]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines).strip() + "\n")
    return text


def header_lines(level, mode, corner, source, checksum, layout, references=False):
    register = ["# arrival at the register nearest the mean, the late one for -max and the early one for -min, added"]
    if references:
        register = ["# arrival at the register that the sign-off run counted the budget from, the one nearest the mean",
                    "# in its session, the late one for -max and the early one for -min, added"]
    return [
        f"# Generated by scripts/handoff_sdc.py from {source.relative_to(ROOT)}; do not edit.",
        f"# {level}, {mode} mode, {CORNERS[corner]['text']}. This file stands alone and sources nothing.",
        f"# It was derived from the signed-off layout {layout} (sha256 {checksum[:16]}), timed at",
        f"# this corner with the parasitics handed off beside it ({level}_{corner}.spef). Each port budget",
        "# counts from the mean arrival of its clock at the registers. That arrival is written here as the",
        *register,
        "# to an input delay and taken off an output delay. It already holds the path from the clk port",
        "# through any clock generator, so these delays carry -source_latency_included. The numbers hold",
        "# for this layout and corner only.",
        "",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", required=True, choices=sorted(MODULES))
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--spef-dir", required=True, help="folder of the parasitics that are handed off")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run, which must have judged the layout")
    parser.add_argument("--pe-views", help="folder of the PE's timing views, for the top")
    parser.add_argument("--layout", help="the level's DEF as its sign-off configuration names it, if not "
                        "the release 1.0 one")
    parser.add_argument("--adc-views", default=str(ROOT / "views/adc_4ch12"))
    parser.add_argument("--out", required=True, help="folder for the constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff-references", action="store_true",
                        help="count each budget from the register that the sign-off run counted it from, as its "
                        "timing/MODE/CORNER/effective.sdc names it, in place of the register nearest the mean here")
    args = parser.parse_args()
    module = MODULES[args.level]
    if module == "lullaby_top" and not args.pe_views:
        parser.error("the top needs --pe-views")

    sessions = []
    try:
        checksum = signed_layout(args.level, args.signoff, args.layout)
        for mode in args.modes:
            for corner in args.corners:
                folder = Path(args.work).resolve() / f"{args.level}_{mode}_{corner}"
                libraries = liberty(args.level, corner, args.pe_views, args.adc_views)
                references = {}
                if args.signoff_references:
                    folder.mkdir(parents=True, exist_ok=True)
                    references = {"ARRIVAL_REFERENCES": folder.parent / f"{args.level}_{mode}_{corner}.references"}
                    references["ARRIVAL_REFERENCES"].write_text("".join(
                        f"{clock}\t{pin}\n" for clock, pin in signoff_references(args.signoff, mode, corner).items()))
                variables = {
                    "ARRIVAL_OUT": folder / "arrivals.tsv",
                    "ARRIVAL_CORNER": corner,
                    "ARRIVAL_LIBERTY": " ".join(map(str, libraries)),
                    "ARRIVAL_NETLIST": Path(args.netlist).resolve(),
                    "ARRIVAL_TOP": module,
                    "ARRIVAL_SPEF": (Path(args.spef_dir) / f"{args.level}_{corner}.spef").resolve(),
                    "ARRIVAL_SDC": ROOT / f"constraints/{module}.{mode}.sdc",
                    **references,
                }
                sessions.append((mode, corner, folder, libraries, variables))
    except ValueError as error:
        print(f"handoff_sdc: {error}")
        return 1

    def attempt(session):
        mode, corner, folder, libraries, variables = session
        try:
            inputs = [variables["ARRIVAL_NETLIST"], variables["ARRIVAL_SPEF"], variables["ARRIVAL_SDC"], *libraries]
            missing = [str(path) for path in inputs if not Path(path).exists()]
            if missing:
                raise ValueError(f"no {missing[0]}")
            return measure(args.timer, folder, variables), None
        except ValueError as error:
            return None, str(error)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(attempt, sessions))

    Path(args.out).mkdir(parents=True, exist_ok=True)
    for stale in Path(args.out).glob(f"{args.level}_*.sdc"):
        stale.unlink()
    failures = []
    for (mode, corner, folder, _, variables), (arrivals, error) in zip(sessions, results):
        label = f"{args.level} {mode} {corner}"
        if error:
            failures.append(f"{label}: {error}")
            continue
        source = variables["ARRIVAL_SDC"]
        try:
            header = header_lines(args.level, mode, corner, source, checksum, args.layout or LAYOUTS[args.level],
                                  args.signoff_references)
            text = rewrite(source, arrivals, header, args.signoff_references)
        except ValueError as error:
            failures.append(f"{label}: {error}")
            continue
        target = Path(args.out) / f"{args.level}_{mode}_{corner}.sdc"
        target.write_text(text)
        used = ", ".join(f"{clock} {value[0]:.4f} ns" for clock, value in arrivals.items() if value)
        print(f"{label}: {target} (mean arrivals {used})")

    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
