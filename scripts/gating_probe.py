#!/usr/bin/env python3
"""Counts of the gating review's cases in every run of the locked bench, from the bound probe."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ADC_MODEL = ["views/adc_4ch12/adc_4ch12_stim.sv", "views/adc_4ch12/adc_4ch12.sv"]
PROBES = ["tests/probes/issue_cases.sv", "tests/probes/staging_cases.sv"]
LINE = re.compile(r"^PROBE (\S+) (\S+) (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/lullaby_top.json")
    parser.add_argument("--models", default="tests/reset/rtl_models.f")
    parser.add_argument("--work", default="build/gating_probe")
    parser.add_argument("--simulate", default=f"bash {ROOT / 'tools/simulate.sh'}")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    files = ADC_MODEL + design["files"] + bench["files"] + PROBES
    file_list.write_text("// Written by scripts/gating_probe.py\n" + "\n".join([f"-f {args.models}"] + files) + "\n")

    command = shlex.split(args.simulate)
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]

    counts = defaultdict(dict)
    failed = []
    for run in bench["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9]+", "_", run).strip("_")
        log = work / f"{name}.log"
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command + [str(file_list), bench["top"]] + shlex.split(run), cwd=ROOT,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        lines = log.read_text(errors="replace").splitlines()
        found = [LINE.match(line) for line in lines]
        found = [match for match in found if match]
        if status != 0 or not found:
            failed.append(f"{run} (exit {status}, {len(found)} probe lines, {log.relative_to(ROOT)})")
            continue
        for match in found:
            # Sum over the PEs and the two data SRAMs
            case = re.sub(r"dmem\d_", "dmem_", match.group(2))
            counts[case][name] = counts[case].get(name, 0) + int(match.group(3))

    runs = [re.sub(r"[^A-Za-z0-9]+", "_", run).strip("_") for run in bench["plusargs"]]
    for case in sorted(counts):
        reached = [f"{run} {counts[case][run]}" for run in runs if counts[case].get(run)]
        total = sum(counts[case].values())
        print(f"{case}: {total} in all; {', '.join(reached) if reached else 'no run'}")
    for line in failed:
        print(f"probe run FAIL: {line}")
    return 1 if failed or not counts else 0


if __name__ == "__main__":
    sys.exit(main())
