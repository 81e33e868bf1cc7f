#!/usr/bin/env python3
"""Clock skew and insertion delay of both levels at each corner, and the PE's utilization, from the layouts."""

import argparse
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/clock_report.tcl"

# The kit's extraction rules are nominal. Sign-off spreads the capacitance by these factors for the
# slow (max RC) and fast (min RC) corners, takes the typical corner as extracted, and so do we where we
# make our own parasitics.
CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C",
             "adc": "slow_1p08V_125C", "capacitance": 1.12},
    "typ": {"signoff": "typ_1p20V_25C", "cells": "typ_1p20V_25C", "sram": "typ_1p20V_25C",
            "adc": "typ_1p20V_25C", "capacitance": 1.0},
    "fast": {"signoff": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C",
             "adc": "fast_1p32V_m40C", "capacitance": 0.88},
}
PE_SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
TOP_SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]
# The SRAMs of each level that --pe-level and --top-level can name
LEVEL_SRAMS = {
    "lullaby_pe": PE_SRAMS,
    "lullaby_top": TOP_SRAMS,
    "lullaby_pe_1k": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
    "lullaby_top_1k": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
}
ADC = ROOT / "views/adc_4ch12"
PE_INSTANCES = ["u_pe0", "u_pe1", "u_pe2", "u_pe3"]

# The requirements' PE utilization, cells, taps and macros over the core. The outline is derived to come
# within half a point under it.
PE_UTILIZATION_PCT = 56.0
PE_UTILIZATION_FLOOR_PCT = 55.5


def kit():
    missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
    if missing:
        sys.exit("clock_report: set %s" % " and ".join(missing))
    return (Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2",
            Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram")


def liberty(corner, srams, adc=False, pe_views=None, pe_level="lullaby_pe"):
    platform, sram_dir = kit()
    names = CORNERS[corner]
    files = [platform / f"lib/sg13g2_stdcell_{names['cells']}.lib"]
    files += [sram_dir / f"lib/{sram}_{names['sram']}.lib" for sram in dict.fromkeys(srams)]
    if adc:
        files.append(ADC / f"adc_4ch12_{names['adc']}.lib")
    if pe_views:
        files.append(Path(pe_views).resolve() / f"{pe_level}_{corner}.lib")
    return files


def level_files(level, corner, pe_views, pe_level="lullaby_pe"):
    platform, sram_dir = kit()
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"]
    srams = LEVEL_SRAMS[level]
    lefs += [sram_dir / f"lef/{sram}.lef" for sram in srams]
    if level == pe_level:
        return lefs, liberty(corner, srams)
    lefs += [ADC / "adc_4ch12.lef", Path(pe_views).resolve() / f"{pe_level}.lef"]
    return lefs, liberty(corner, srams, adc=True, pe_views=pe_views, pe_level=pe_level)


def signoff_inputs(base, layout, corners):
    """Sign-off's netlist and parasitics of a level, if it read this very layout and they are newer."""
    base = Path(base).resolve()
    record = base / "layout/export.tcl"
    netlist = base / "layout/final.v"
    spefs = {corner: base / f"parasitics/{CORNERS[corner]['signoff']}.spef" for corner in corners}
    files = [netlist, *spefs.values()]
    if not record.exists() or not all(path.exists() for path in files):
        return None
    read = re.search(r'^set ::so::def "(.*)"$', record.read_text(), re.M)
    if not read or Path(read.group(1)).resolve() != layout:
        return None
    if min(path.stat().st_mtime for path in files) < layout.stat().st_mtime:
        return None
    return netlist, spefs


def run(timer, script, folder, variables):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(script)], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    return status


def prepare(args):
    """Level inputs for the flat run, and the sessions that measure the clocks."""
    corners = args.corners
    sessions = []
    inputs = {}
    for level in (args.pe_level, args.top_level):
        layout = Path(args.pe_def if level == args.pe_level else args.top_def).resolve()
        if not layout.exists():
            sys.exit(f"clock_report: no layout {layout}")
        folder = Path(args.work).resolve() / level
        folder.mkdir(parents=True, exist_ok=True)
        found = signoff_inputs(args.signoff.get(level, ROOT / "build/signoff" / level), layout, corners)
        if found:
            netlist, spefs = found
            parasitics = "taken from sign-off's extraction"
        else:
            netlist = folder / f"{level}.v"
            spefs = {corner: folder / f"{corner}.spef" for corner in corners}
            for path in [netlist, *spefs.values()]:
                path.unlink(missing_ok=True)
            parasitics = None
        inputs[level] = {"role": "pe" if level == args.pe_level else "top",
                         "layout": str(layout), "netlist": str(netlist),
                         "spef": {corner: str(path) for corner, path in spefs.items()}, "parasitics": parasitics}

        for mode in args.modes:
            for corner in corners:
                lefs, libraries = level_files(level, corner, args.pe_views, args.pe_level)
                platform, _ = kit()
                first = mode == args.modes[0]
                sessions.append({
                    "level": level, "mode": mode, "corner": corner, "first": first,
                    "folder": folder / f"{mode}_{corner}",
                    "variables": {
                        "CLOCK_OUT": folder / f"{mode}_{corner}",
                        "CLOCK_CORNER": corner,
                        "CLOCK_LEFS": " ".join(map(str, lefs)),
                        "CLOCK_LIBERTY": " ".join(map(str, libraries)),
                        "CLOCK_DEF": layout,
                        "CLOCK_SDC": ROOT / f"constraints/{level}.{mode}.sdc",
                        "CLOCK_SPEF": spefs[corner],
                        "CLOCK_PARASITICS": "make" if not found and first else "read",
                        "CLOCK_NETLIST": netlist if not found and first and corner == corners[0] else "",
                        "CLOCK_RC_SETUP": platform / "setRC.tcl",
                        "CLOCK_RC_RULES": platform / "rcx_patterns.rules",
                        "CLOCK_RC_SCALE": CORNERS[corner]["capacitance"],
                    },
                })
    return inputs, sessions


def run_sessions(args, sessions):
    # The first mode's sessions make the parasitics that the others read.
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for phase in (True, False):
            batch = [session for session in sessions if session["first"] == phase]
            for session, status in zip(batch, pool.map(
                    lambda session: run(args.timer, SCRIPT, session["folder"], session["variables"]), batch)):
                session["status"] = status


def read_sinks(path):
    clocks = {}
    for line in path.read_text().splitlines():
        clock, kind, pin, early, late = line.split("\t")
        entry = clocks.setdefault(clock, {"register": {}, "macro": {}, "untimed": []})
        if late == "none":
            entry["untimed"].append(pin)
        else:
            entry[kind][pin] = float(late)
    return clocks


def figures(latencies):
    values = list(latencies.values())
    if not values:
        return None
    return {"sinks": len(values), "min": min(values), "mean": statistics.fmean(values), "max": max(values),
            "skew": max(values) - min(values)}


def read_utilization(path):
    words = dict((line.split()[0], line.split()[1:]) for line in path.read_text().splitlines())
    used = sum(float(words[kind][1]) for kind in ("cell", "tap", "macro"))
    core = float(words["core"][0])
    return {"core_um2": core, "used_um2": used, "pct": 100.0 * used / core,
            "cells": int(words["cell"][0]), "taps": int(words["tap"][0]), "macros": int(words["macro"][0])}


def flat_estimate(top, pe):
    """Register arrival of the whole chip, with each PE's own tree added to the top's arrival at its clock pin."""
    rows = {"top": (top["register_min"], top["register_max"])}
    for instance in PE_INSTANCES:
        pin = f"{instance}/clk"
        if pin not in top["macros"] or pe is None:
            return None
        rows[instance] = (top["macros"][pin] + pe["min"], top["macros"][pin] + pe["max"])
    low = min(first for first, _ in rows.values())
    high = max(last for _, last in rows.values())
    return {"rows": rows, "spread": high - low}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--pe-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pe-views", required=True,
                        help="folder of the PE abstract and timing views that the top was laid out with")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off's output folder of a level, in place of build/signoff/LEVEL")
    parser.add_argument("--work", default=str(ROOT / "build/verify_flat/levels"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inputs-only", action="store_true",
                        help="only make the netlists and parasitics for the flat run, and judge nothing")
    parser.add_argument("--pe-level", default="lullaby_pe", choices=[name for name in LEVEL_SRAMS if "_pe" in name])
    parser.add_argument("--top-level", default="lullaby_top", choices=[name for name in LEVEL_SRAMS if "_top" in name])
    args = parser.parse_args()
    args.signoff = dict(entry.split("=", 1) for entry in args.signoff)

    inputs, sessions = prepare(args)
    if args.inputs_only:
        sessions = [session for session in sessions
                    if session["first"] and inputs[session["level"]]["parasitics"] is None]
    run_sessions(args, sessions)

    failures = []
    passed = 0
    for level, entry in inputs.items():
        if entry["parasitics"] is None:
            made = [session for session in sessions if session["level"] == level and session["first"]]
            kinds = set()
            for session in made:
                status_file = session["folder"] / "parasitics.txt"
                if session.get("status") == 0 and status_file.exists():
                    kinds.add(status_file.read_text().strip())
            entry["parasitics"] = ("%s here" % " and ".join(sorted(kinds))) if kinds else "missing"

        missing = [path for path in [entry["netlist"], *entry["spef"].values()] if not Path(path).exists()]
        if missing:
            failures.append(f"{level}: no {missing[0]}; see the session logs under {Path(args.work) / level}")
    (Path(args.work) / "inputs.json").write_text(json.dumps(inputs, indent=2) + "\n")

    if args.inputs_only:
        for failure in failures:
            print("FAIL", failure)
        for level, entry in inputs.items():
            print(f"{level}: parasitics {entry['parasitics']}")
        return 1 if failures else 0

    # Clock figures by level, mode, corner and clock
    results = {"levels": {}, "flat_estimate": {}, "utilization": None}
    print("Clock arrival at the sinks of each level (ns, late arrival of the rising edge after the clock's own edge)")
    print(f"{'level':12} {'mode':6} {'corner':6} {'clock':8} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7}  macros")
    measured = {}
    for session in sessions:
        label = f"{session['level']} {session['mode']} {session['corner']}"
        sinks_file = session["folder"] / "sinks.txt"
        if session.get("status") != 0 or not sinks_file.exists():
            failures.append(f"{label}: the session failed, see {session['folder'] / 'run.log'}")
            continue
        clocks = read_sinks(sinks_file)
        if not clocks:
            failures.append(f"{label}: no clock reaches a sink")
            continue
        untimed = [pin for clock in clocks.values() for pin in clock["untimed"]]
        if untimed:
            failures.append(f"{label}: {len(untimed)} sinks have no propagated arrival, such as {untimed[0]}")
        else:
            passed += 1
        for name, clock in sorted(clocks.items()):
            registers = figures(clock["register"])
            macros = clock["macro"]
            key = (session["level"], session["mode"], session["corner"], name)
            measured[key] = {"registers": registers, "macros": macros,
                             "register_min": registers["min"] if registers else None,
                             "register_max": registers["max"] if registers else None}
            results["levels"].setdefault(session["level"], []).append(
                {"mode": session["mode"], "corner": session["corner"], "clock": name,
                 "registers": registers, "macros": macros})
            macro_text = ""
            if macros:
                macro_text = f"{len(macros)} at {min(macros.values()):.3f} to {max(macros.values()):.3f}"
            row = f"{session['level']:12} {session['mode']:6} {session['corner']:6} {name:8}"
            if registers:
                print(f"{row} {registers['sinks']:9d} {registers['min']:7.3f} {registers['mean']:7.3f} "
                      f"{registers['max']:7.3f} {registers['skew']:7.3f}  {macro_text}")
            else:
                print(f"{row} {0:9d} {'':>31}  {macro_text}")

    # The PE clock, as the top's tree and the PE's own tree add up
    print()
    print("clk at the registers of the whole chip, the PE's own tree added to the top's arrival at each PE (ns)")
    columns = " ".join(f"{name:>15}" for name in ["top"] + PE_INSTANCES)
    print(f"{'mode':6} {'corner':6} {columns} {'spread':>7}")
    for mode in args.modes:
        for corner in args.corners:
            top = measured.get((args.top_level, mode, corner, "clk"))
            pe = measured.get((args.pe_level, mode, corner, "clk"))
            if not top or not top["registers"] or not pe:
                continue
            estimate = flat_estimate(top, pe["registers"])
            if estimate is None:
                continue
            results["flat_estimate"][f"{mode}_{corner}"] = estimate
            cells = " ".join(f"{low:7.3f}-{high:<7.3f}" for low, high in estimate["rows"].values())
            print(f"{mode:6} {corner:6} {cells} {estimate['spread']:7.3f}")

    # Utilization of the PE, from the first session that measured it
    print()
    pe_session = next((session for session in sessions if session["level"] == args.pe_level
                       and (session["folder"] / "utilization.txt").exists()), None)
    if pe_session is None:
        failures.append(f"{args.pe_level}: utilization was not measured")
    else:
        utilization = read_utilization(pe_session["folder"] / "utilization.txt")
        results["utilization"] = utilization
        print(f"PE utilization {utilization['pct']:.2f}%: {utilization['used_um2']:.0f} um2 of cells, taps and "
              f"macros ({utilization['cells']} cells, {utilization['taps']} taps, {utilization['macros']} macros) "
              f"over a core of {utilization['core_um2']:.0f} um2, against {PE_UTILIZATION_PCT:.0f}%")
        if utilization["pct"] > PE_UTILIZATION_PCT:
            failures.append(f"{args.pe_level}: utilization {utilization['pct']:.2f}% is over {PE_UTILIZATION_PCT:.0f}%")
        elif utilization["pct"] < PE_UTILIZATION_FLOOR_PCT:
            failures.append(f"{args.pe_level}: utilization {utilization['pct']:.2f}% is under "
                            f"{PE_UTILIZATION_FLOOR_PCT:.1f}%, so the outline is larger than the design needs")
        else:
            passed += 1

    for level, entry in inputs.items():
        print(f"{level}: {entry['layout']}, parasitics {entry['parasitics']}")
    results["inputs"] = inputs
    (Path(args.work) / "clock_report.json").write_text(json.dumps(results, indent=2) + "\n")

    print()
    for failure in failures:
        print("FAIL", failure)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
