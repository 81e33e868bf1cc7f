#!/usr/bin/env python3
"""Abstract and timing views of one level from the parasitics of its sign-off run, one corner a session."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import CORNERS, MODULES, liberty, sha256

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/common/signoff_views.tcl"


def judged_layout(signoff, layout):
    """Refuse parasitics of a sign-off run that judged another layout than the one given."""
    report = Path(signoff) / "report.json"
    if not report.exists():
        raise ValueError(f"no sign-off run in {signoff}")
    record = json.loads(report.read_text())
    if not Path(layout).exists():
        raise ValueError(f"no {layout}")
    if record.get("inputs", {}).get(str(layout)) != sha256(layout):
        raise ValueError(f"the sign-off run in {signoff} did not judge {layout} as it stands")
    return record.get("verdict", "unknown")


def view_constraints(source, target):
    """The layout's constraints without set_driving_cell, which would count the slow library's driver into
    every arc of every corner."""
    lines = [line for line in Path(source).read_text().splitlines() if not line.startswith("set_driving_cell")]
    Path(target).write_text("\n".join(lines) + "\n")


def run(timer, folder, variables):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(shlex.split(timer) + [str(SCRIPT)], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ValueError(f"the session ended with {status}; see {folder / 'run.log'}")
    if "views written" not in (folder / "run.log").read_text():
        raise ValueError(f"the session stopped before its end; see {folder / 'run.log'}")
    missing = (folder / "unannotated_loaded.txt").read_text().split()
    if missing:
        raise ValueError(f"{len(missing)} loaded drivers have no parasitics, such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--level", required=True, choices=sorted(MODULES))
    parser.add_argument("--odb", required=True, help="routed database whose layout sign-off judged")
    parser.add_argument("--sdc", required=True, help="the database's constraints")
    parser.add_argument("--def", dest="layout", required=True,
                        help="the DEF of that database, as the sign-off configuration names it")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--pe-views", help="folder of the PE's timing views, for the top")
    parser.add_argument("--adc-views", default=str(ROOT / "views/adc_4ch12"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if MODULES[args.level] == "lullaby_top" and not args.pe_views:
        parser.error("the top needs --pe-views")

    work = Path(args.work).resolve()
    out = Path(args.out).resolve()
    try:
        verdict = judged_layout(args.signoff, args.layout)
        for path in (args.odb, args.sdc):
            if not Path(path).exists():
                raise ValueError(f"no {path}")
        work.mkdir(parents=True, exist_ok=True)
        constraints = work / f"{args.level}_views.sdc"
        view_constraints(args.sdc, constraints)
        sessions = []
        for corner in args.corners:
            spef = Path(args.signoff).resolve() / "parasitics" / f"{CORNERS[corner]['signoff']}.spef"
            libraries = liberty(args.level, corner, args.pe_views, args.adc_views)
            missing = [str(path) for path in [spef, *libraries] if not path.exists()]
            if missing:
                raise ValueError(f"no {missing[0]}")
            sessions.append((corner, {
                "VIEW_CORNER": corner,
                "VIEW_OUT": work / corner,
                "VIEW_LIBERTY": " ".join(map(str, libraries)),
                "VIEW_ODB": Path(args.odb).resolve(),
                "VIEW_SDC": constraints,
                "VIEW_SPEF": spef,
                "VIEW_NAME": args.level,
                "VIEW_LEF": work / corner / f"{args.level}.lef" if corner == "slow" else "",
                "PLATFORM_DIR": Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2",
            }))
    except (OSError, ValueError) as error:
        print(f"signoff_views: {error}")
        return 1

    def attempt(session):
        corner, variables = session
        try:
            run(args.timer, variables["VIEW_OUT"], variables)
            return None
        except (OSError, ValueError) as error:
            return f"{args.level} {corner}: {error}"

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        failures = [failure for failure in pool.map(attempt, sessions) if failure]
    if failures:
        for failure in failures:
            print("FAIL", failure)
        return 1

    # Nothing is replaced until every corner has its view, and the abstract goes last, since make dates the
    # views by it.
    out.mkdir(parents=True, exist_ok=True)
    for corner, variables in sessions:
        shutil.copy(variables["VIEW_OUT"] / f"{args.level}_{corner}.lib", out)
    for corner, variables in sessions:
        if variables["VIEW_LEF"]:
            shutil.copy(variables["VIEW_LEF"], out)
    print(f"{args.level}: views of {', '.join(args.corners)} in {args.out}, from the parasitics of "
          f"{args.signoff} (verdict {verdict})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
