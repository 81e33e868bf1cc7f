#!/usr/bin/env python3
"""One run of the top's bench with every register and memory of the design starting from random values."""

import argparse
import json
import secrets
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ADC_MODEL = ["views/adc_4ch12/adc_4ch12_stim.sv", "views/adc_4ch12/adc_4ch12.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description whose sources and bench are run")
    parser.add_argument("--models", default="tests/reset/rtl_models.f", help="file list of the SRAM and cell models")
    parser.add_argument("--run", default="+test=core_reset", help="plusargs of one bench run")
    parser.add_argument("--seed", type=int, help="seed of the start values, drawn afresh when not given")
    parser.add_argument("--work", default="build/verify/random")
    parser.add_argument("--simulate", default=f"bash {ROOT / 'tools/simulate.sh'}")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    seed = args.seed if args.seed is not None else secrets.randbelow(2**31 - 1) + 1
    print(f"random start seed {seed} (make bench-random RANDOM_SEED={seed} repeats this run)", flush=True)

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    files = ADC_MODEL + design["files"] + bench["files"]
    missing = [name for name in [args.models] + files if not (ROOT / name).exists()]
    if missing:
        print(f"random start seed {seed}: FAIL, missing {', '.join(missing)}")
        return 1

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("// Written by scripts/bench_random.py\n" + "\n".join([f"-f {args.models}"] + files) + "\n")

    command = shlex.split(args.simulate) + ["--random-start", str(seed), "--random-module", design["top"]]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += [str(file_list), bench["top"]] + shlex.split(args.run)

    log = work / f"seed{seed}.log"
    shown = log.relative_to(ROOT)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"random start seed {seed}: FAIL, no end after {args.timeout} s, see {shown}")
            return 1

    # The bench ends with its own verdict, and the simulator exits 1 on a failed assertion.
    lines = [line.rstrip() for line in log.read_text().splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    if len(errors) > 20:
        print(f"... {len(errors) - 20} more in {shown}")
    summary = next((line for line in reversed(lines) if line.endswith(" errors")), "no summary line")
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    print(summary)
    print(f"random start seed {seed}, {args.run}: {'PASS' if passed else 'FAIL'} (exit {status}, {shown})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
