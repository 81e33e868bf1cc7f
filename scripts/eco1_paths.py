#!/usr/bin/env python3
"""Setup and hold of the paths into and out of the held ADC_EN copy, at each corner, from the hand-off."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from handoff_sdc import liberty

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/top/eco1_paths.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    top = handoff / "lullaby_top"
    lines = []
    failed = False
    for corner in args.corners:
        folder = Path(args.work).resolve() / corner
        folder.mkdir(parents=True, exist_ok=True)
        variables = {
            "PATHS_CORNER": corner,
            "PATHS_LIBERTY": " ".join(map(str, liberty("lullaby_top", corner, handoff / "lullaby_pe",
                                                       handoff / "adc_4ch12"))),
            "PATHS_NETLIST": top / "lullaby_top.v",
            "PATHS_SPEF": top / f"lullaby_top_{corner}.spef",
            "PATHS_SDC": top / f"lullaby_top_func_{corner}.sdc",
        }
        missing = [str(value) for key, value in variables.items() if key != "PATHS_CORNER" and key != "PATHS_LIBERTY"
                   and not Path(value).exists()]
        if missing:
            lines.append(f"FAIL {corner}: no {missing[0]}")
            failed = True
            continue
        environment = dict(os.environ, **{key: str(value) for key, value in variables.items()})
        report = folder / "paths.txt"
        with open(report, "w") as log:
            status = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], cwd=folder, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        text = report.read_text()
        if status != 0 or "paths reported" not in text:
            lines.append(f"FAIL {corner}: the session stopped; see {report}")
            failed = True
            continue
        paths = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?Path Type: (\w+).*?(-?\d+\.\d+)\s+slack \((\w+)\)",
                           text, re.S)
        # One path a path group and check: out of the copy (adc_clk and clk groups) and into it
        if len(paths) < 4:
            lines.append(f"FAIL {corner}: only {len(paths)} paths found in {report}")
            failed = True
            continue
        for start, end, kind, slack, verdict in paths:
            lines.append(f"{corner:5} {'setup' if kind == 'max' else 'hold':5} {float(slack):+8.3f} ns  {start} -> {end}")
            failed |= verdict != "MET"
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
