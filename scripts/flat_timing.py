#!/usr/bin/env python3
"""Flat timing of the top with its four PE copies, in every mode, at the corners given (slow and fast unless
--corners names others; make flat-timing adds the typical one).

Each session also holds slew, capacitance and fanout to Liberty's limits with every copy's own wires loaded,
which the top alone reads only through the PE's abstract.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from clock_report import CORNERS, LEVEL_SRAMS, PE_INSTANCES, liberty

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/flat_timing.tcl"


def level_of(inputs, role):
    """Name and entry of the PE or the top among the levels that clock_report.py left"""
    for name, entry in inputs.items():
        if entry.get("role", "pe" if name == "lullaby_pe" else "top") == role:
            return name, entry
    raise KeyError(f"no {role} level in the inputs")


def session_variables(args, inputs, mode, corner, folder):
    pe_level, pe = level_of(inputs, "pe")
    top_level, top = level_of(inputs, "top")
    return {
        "FLAT_OUT": folder,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(map(str, liberty(corner, LEVEL_SRAMS[pe_level] + LEVEL_SRAMS[top_level], adc=True))),
        "FLAT_TOP_MODULE": top_level,
        "FLAT_PE_NETLIST": pe["netlist"],
        "FLAT_TOP_NETLIST": top["netlist"],
        "FLAT_PE_SPEF": pe["spef"][corner],
        "FLAT_TOP_SPEF": top["spef"][corner],
        "FLAT_PE_INSTANCES": " ".join(PE_INSTANCES),
        "FLAT_SDC": args.sdc.get(mode, ROOT / f"constraints/{top_level}.{mode}.sdc"),
        "FLAT_PATHS": args.paths,
    }


def run(timer, folder, variables, script=SCRIPT):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        return subprocess.run(shlex.split(timer) + [str(script)], cwd=folder, env=environment,
                              stdout=log, stderr=subprocess.STDOUT).returncode


def read_summary(path):
    found = {}
    for key, pattern in (("setup_wns", r"^worst slack max (\S+)"), ("setup_tns", r"^tns max (\S+)"),
                         ("hold_wns", r"^worst slack min (\S+)"), ("hold_tns", r"^tns min (\S+)")):
        match = re.search(pattern, path.read_text(), re.M)
        if not match:
            raise ValueError(f"{path} has no line for {key}")
        found[key] = float(match.group(1))
    return found


def read_forwarded(path):
    """Mean clk register arrival and the hold slack at axi_aclk, from a shift-mode session."""
    text = path.read_text()
    reference = re.search(r"^mean_clk_arrival (-?[0-9.]+)$", text, re.M)
    slack = re.search(r"^axi_aclk \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)", text, re.M)
    if not reference or not slack:
        raise ValueError(f"{path} holds no mean arrival or no slack at axi_aclk")
    return float(reference.group(1)), float(slack.group(1))


def failing_endpoints(path):
    """Failing endpoints, and how many of them are ports."""
    failing = [line for line in path.read_text().splitlines() if line.rstrip().endswith("(VIOLATED)")]
    ports = [line for line in failing if re.match(r"^\S+ \((input|output|inout)\)", line)]
    return len(failing), len(ports)


def electrical_violations(path):
    """Violations of slew, capacitance and fanout limits, each as its check and its line."""
    text = path.read_text()
    if "electrical check done" not in text:
        raise ValueError(f"{path} is cut short")
    found, check = [], None
    for line in text.splitlines():
        heading = re.match(r"^(max \w+)\s*$", line)
        if heading:
            check = heading.group(1)
        elif line.rstrip().endswith("(VIOLATED)"):
            found.append(f"{check}: {' '.join(line.split())}")
    return found


def owner(pin):
    head = pin.split("/", 1)[0]
    return head if head in PE_INSTANCES and "/" in pin else "top"


def read_paths(path):
    """Each path as its slack (ns), group, start and end, worst first."""
    if not path.exists() or not path.read_text().strip():
        return []
    text = path.read_text()
    if text.startswith("No paths"):
        return []
    paths = [{"slack": check["slack"] * 1e9, "group": check.get("path_group", ""),
              "start": check["startpoint"], "end": check["endpoint"]}
             for check in json.loads(text)["checks"]]
    return sorted(paths, key=lambda entry: entry["slack"])


def show_paths(title, paths, count):
    print(title)
    if not paths:
        print("  none")
    for entry in paths[:count]:
        crossing = f"{owner(entry['start'])} -> {owner(entry['end'])}"
        print(f"  {entry['slack']:8.3f}  {entry['group']:13} {crossing:16} {entry['start']}  ->  {entry['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--levels", default=str(ROOT / "build/verify_flat/levels"),
                        help="folder where clock_report.py left each level's netlist and parasitics")
    parser.add_argument("--work", default=str(ROOT / "build/verify_flat/flat"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of constraints/lullaby_top.MODE.sdc")
    parser.add_argument("--paths", type=int, default=10, help="worst paths kept for each path group")
    parser.add_argument("--show", type=int, default=8, help="worst paths printed for each mode and corner")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--script", default=str(SCRIPT), help="timing session script, which links FLAT_TOP_MODULE")
    args = parser.parse_args()
    args.sdc = {mode: Path(file).resolve() for mode, file in (entry.split("=", 1) for entry in args.sdc)}
    args.script = Path(args.script).resolve()

    inputs_file = Path(args.levels) / "inputs.json"
    if not inputs_file.exists():
        sys.exit(f"flat_timing: no {inputs_file}; run clock_report.py first")
    inputs = json.loads(inputs_file.read_text())
    missing = [path for level in inputs.values() for path in [level["netlist"], *level["spef"].values()]
               if not Path(path).exists()]

    sessions = [(mode, corner, Path(args.work).resolve() / f"{mode}_{corner}")
                for mode in args.modes for corner in args.corners]
    failures = []
    passed = 0
    if missing:
        failures.append(f"no {missing[0]}")
        sessions = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(
            lambda session: run(args.timer, session[2], session_variables(args, inputs, *session), args.script),
            sessions))

    for level, entry in inputs.items():
        print(f"{level}: {entry['netlist']}, parasitics {entry['parasitics']}")
    for mode in args.modes:
        if mode in args.sdc:
            print(f"{mode}: constraints from {args.sdc[mode]}")
    print()

    rows = []
    results = {}
    for (mode, corner, folder), status in zip(sessions, statuses):
        label = f"{mode} {corner}"
        try:
            if status != 0:
                raise ValueError(f"the session ended with {status}")
            summary = read_summary(folder / "summary.txt")
            for side in ("setup", "hold"):
                summary[f"{side}_failing"], summary[f"{side}_failing_ports"] = failing_endpoints(
                    folder / f"{side}_endpoints.txt")
            unannotated = [line for line in (folder / "unannotated_loaded.txt").read_text().splitlines() if line]
            electrical = electrical_violations(folder / "electrical.txt")
            summary["electrical"] = len(electrical)
            paths = {name: read_paths(folder / f"{name}.json")
                     for name in ("setup", "hold", "crossing_setup", "crossing_hold")}
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{label}: cannot be judged ({error}); see {folder / 'run.log'}")
            continue

        if mode == "shift":
            try:
                summary["aclk_reference"], summary["aclk_hold"] = read_forwarded(folder / "forwarded_clock.txt")
            except (OSError, ValueError) as error:
                failures.append(f"{label}: no hold figure at axi_aclk ({error})")
            else:
                if summary["aclk_hold"] < 0:
                    failures.append(f"{label}: hold slack {summary['aclk_hold']:.3f} ns at axi_aclk, "
                                    "without credit for the shared clock buffers")
                else:
                    passed += 1
        results[f"{mode}_{corner}"] = dict(summary, unannotated=len(unannotated))
        rows.append((mode, corner, summary))
        for side in ("setup", "hold"):
            if summary[f"{side}_wns"] < 0:
                failures.append(f"{label}: {side} slack {summary[side + '_wns']:.3f} ns, "
                                f"{summary[side + '_failing']} failing endpoints, "
                                f"{summary[side + '_failing_ports']} of them ports")
            else:
                passed += 1
        if unannotated:
            failures.append(f"{label}: {len(unannotated)} loaded drivers have no parasitics, "
                            f"such as {unannotated[0]}")
        else:
            passed += 1
        if electrical:
            failures.append(f"{label}: {len(electrical)} slew, capacitance or fanout violations, "
                            f"such as {electrical[0]}")
        else:
            passed += 1

        show_paths(f"Worst setup paths, {label} (slack ns, group, levels, start and end)", paths["setup"], args.show)
        show_paths(f"Worst hold paths, {label}", paths["hold"], args.show)
        show_paths(f"Setup across a PE boundary, {label}", paths["crossing_setup"], args.show)
        show_paths(f"Hold across a PE boundary, {label}", paths["crossing_hold"], args.show)
        print()

    print("Flat timing (ns), and violations of Liberty's slew, capacitance and fanout limits")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
          f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8} {'electrical':>11}")
    for mode, corner, summary in rows:
        print(f"{mode:6} {corner:6} {summary['setup_wns']:10.3f} {summary['setup_tns']:10.3f} "
              f"{summary['setup_failing']:8d} {summary['hold_wns']:10.3f} {summary['hold_tns']:10.3f} "
              f"{summary['hold_failing']:8d} {summary['electrical']:11d}")
    forwarded = [(corner, summary) for mode, corner, summary in rows if "aclk_hold" in summary]
    if forwarded:
        print()
        print("axi_aclk in shift mode, no credit for shared clock buffers (ns)")
        print(f"{'corner':6} {'mean clk arrival':>17} {'hold slack':>11}")
        for corner, summary in forwarded:
            print(f"{corner:6} {summary['aclk_reference']:17.3f} {summary['aclk_hold']:11.3f}")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    record = {"inputs": inputs, "results": results}
    (Path(args.work) / "flat_timing.json").write_text(json.dumps(record, indent=2) + "\n")

    print()
    for failure in failures:
        print("FAIL", failure)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
