#!/usr/bin/env python3
"""Setup and hold of the hand-off files alone, against sign-off's figures for each level, mode and corner."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import CORNERS, LAYOUTS, MODES, MODULES, liberty, sha256

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/readback_timing.tcl"
LEVELS = ["lullaby_pe", "lullaby_top"]
CHECKS = {"setup": "max", "hold": "min"}


def read_causes(path):
    """Rows of the known causes, each with its level, mode, corner and check (or *) and its bounds in ps."""
    rows = []
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(lines):
        try:
            rows.append(dict(row, lowest_ps=float(row["lowest_ps"]), highest_ps=float(row["highest_ps"])))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: cannot read the row {row}")
    return rows


def find_cause(causes, level, mode, corner, check, difference):
    for row in causes:
        keys = (row["level"], row["mode"], row["corner"], row["check"])
        if all(key in ("*", value) for key, value in zip(keys, (level, mode, corner, check))) \
                and row["lowest_ps"] <= difference <= row["highest_ps"]:
            return row
    return None


def signoff_figures(folder, level, handoff, judged=None):
    """Sign-off's figures of a level, from a run that judged the layout in the hand-off folder."""
    report = Path(folder) / "report.json"
    if not report.exists():
        raise ValueError(f"no {report}")
    record = json.loads(report.read_text())
    layout = handoff / level / f"{level}.def"
    if not layout.exists():
        raise ValueError(f"no {layout}")
    if record.get("inputs", {}).get(judged or LAYOUTS[level]) != sha256(layout):
        raise ValueError(f"the run in {folder} judged another layout than {layout}")
    return record.get("figures", {})


def session_files(handoff, level, mode, corner):
    folder = handoff / level
    files = {
        "netlist": folder / f"{level}.v",
        "spef": folder / f"{level}_{corner}.spef",
        "sdc": folder / f"{level}_{mode}_{corner}.sdc",
    }
    libraries = liberty(level, corner, handoff / "lullaby_pe", handoff / "adc_4ch12")
    return files, libraries


def run(timer, folder, level, corner, files, libraries):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    missing = [str(path) for path in [*files.values(), *libraries] if not path.exists()]
    if missing:
        raise ValueError(f"no {missing[0]}")
    variables = {
        "READBACK_OUT": folder,
        "READBACK_CORNER": corner,
        "READBACK_LIBERTY": " ".join(map(str, libraries)),
        "READBACK_NETLIST": files["netlist"],
        "READBACK_TOP": MODULES[level],
        "READBACK_SPEF": files["spef"],
        "READBACK_SDC": files["sdc"],
    }
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(SCRIPT)], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ValueError(f"the timing session ended with {status}; see {folder / 'run.log'}")

    text = (folder / "summary.txt").read_text() if (folder / "summary.txt").exists() else ""
    found = {}
    for check, side in CHECKS.items():
        match = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
        if not match:
            raise ValueError(f"{folder / 'summary.txt'} has no worst {side} slack")
        found[check] = float(match.group(1))
    annotation = (folder / "unannotated.txt").read_text() if (folder / "unannotated.txt").exists() else ""
    if len(re.findall(r"Found (\d+) unannotated drivers", annotation)) != 1:
        raise ValueError(f"cannot read {folder / 'unannotated.txt'}")
    if not (folder / "unannotated_loaded.txt").exists():
        raise ValueError(f"no {folder / 'unannotated_loaded.txt'}")
    found["unannotated"] = [line for line in (folder / "unannotated_loaded.txt").read_text().splitlines() if line]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's sign-off run, whose report.json holds the figures")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level's DEF as its sign-off configuration names it, if not the release 1.0 one")
    parser.add_argument("--known", default=str(ROOT / "scripts/handoff_known_causes.csv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=sorted(MODULES))
    parser.add_argument("--table", help="where the read-back table goes, in place of readback.txt in the folder")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    signoff = dict(entry.split("=", 1) for entry in args.signoff)
    args.layout = dict(entry.split("=", 1) for entry in args.layout)
    handoff = Path(args.handoff).resolve()

    failures = []
    try:
        causes = read_causes(args.known)
    except (OSError, ValueError) as error:
        print(f"handoff_readback: {error}")
        return 1

    figures = {}
    for level in args.levels:
        try:
            if level not in signoff:
                raise ValueError("no --signoff given")
            figures[level] = signoff_figures(signoff[level], level, handoff, args.layout.get(level))
        except (OSError, ValueError) as error:
            failures.append(f"{level}: sign-off figures cannot be read ({error})")

    sessions = [(level, mode, corner) for level in args.levels if level in figures
                for mode in args.modes for corner in args.corners]

    def attempt(session):
        level, mode, corner = session
        folder = Path(args.work).resolve() / f"{level}_{mode}_{corner}"
        try:
            return run(args.timer, folder, level, corner, *session_files(handoff, level, mode, corner)), None
        except (OSError, ValueError) as error:
            return None, str(error)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(attempt, sessions))

    rows = []
    passed = 0
    used = set()
    for (level, mode, corner), (found, error) in zip(sessions, results):
        label = f"{level} {mode} {corner}"
        if error:
            failures.append(f"{label}: cannot be judged ({error})")
            continue
        if found["unannotated"]:
            failures.append(f"{label}: {len(found['unannotated'])} loaded drivers have no parasitics, "
                            f"such as {found['unannotated'][0]}")
        for check in CHECKS:
            key = f"{check}_slack_{mode}_{CORNERS[corner]['signoff']}_ns"
            if key not in figures[level]:
                failures.append(f"{label}: sign-off's report has no {key}")
                continue
            reference = figures[level][key]
            difference = (found[check] - reference) * 1000
            verdict = "match"
            if abs(difference) > args.tolerance_ps:
                cause = find_cause(causes, level, mode, corner, check, difference)
                if cause:
                    verdict = f"known: {cause['cause']}"
                    used.add(id(cause))
                else:
                    verdict = "FAIL"
                    failures.append(f"{label}: {check} slack {found[check]:.4f} ns against sign-off's "
                                    f"{reference:.4f} ns ({difference:+.1f} ps), no known cause")
            if verdict != "FAIL":
                passed += 1
            rows.append((level, mode, corner, check, reference, found[check], difference, verdict))

    known = Path(args.known).resolve()
    width = max(len(level) for level in ["level", *args.levels])
    lines = [
        "Written by scripts/handoff_readback.py: timing of the hand-off files alone against sign-off",
        f"Slack in ns and difference in ps (read-back less sign-off), with a tolerance of {args.tolerance_ps:g} ps.",
        f"Known causes are explained in {known.relative_to(ROOT) if known.is_relative_to(ROOT) else known}.",
        "",
        f"{'level':{width}} {'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'read-back':>9} {'diff':>8}  verdict",
    ]
    for level, mode, corner, check, reference, value, difference, verdict in rows:
        lines.append(f"{level:{width}} {mode:6} {corner:6} {check:6} {reference:9.4f} {value:9.4f} "
                     f"{difference:+8.1f}  {verdict}")
    lines.append("")
    lines += [f"note: {level} {mode} {corner} {check} slack is negative in the read-back ({value:.4f} ns)"
              for level, mode, corner, check, _, value, _, _ in rows if value < 0]
    if not failures:
        lines += [f"note: the known cause of {row['level']} {row['mode']} {row['corner']} {row['check']} "
                  f"({row['cause']}) matched nothing" for row in causes
                  if id(row) not in used and row["level"] in args.levels + ["*"]
                  and row["mode"] in args.modes + ["*"] and row["corner"] in args.corners + ["*"]]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{passed} passed, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        Path(args.table).write_text(text)
    elif handoff.is_dir():
        (handoff / "readback.txt").write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
