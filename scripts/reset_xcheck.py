#!/usr/bin/env python3
"""Four-state reset check: no control output of the PE or the top is unknown after reset."""

import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Core cycles after the release of the power-up reset from which every control output must be known.
# With both resets low the synchronizers and the clock generator are cleared at once, so every control
# output is already known in reset and no settling window is given.
SETTLE_CYCLES = 0

LEVELS = {
    "pe": {"bench": "tests/reset/pe_reset_tb.sv", "bench_top": "pe_reset_tb", "resets": ["both"]},
    "top": {"bench": "tests/reset/top_reset_tb.sv", "bench_top": "top_reset_tb",
            "resets": ["both", "core", "axi"]},
}
ADC_MODEL = ["views/adc_4ch12/adc_4ch12_stim.sv", "views/adc_4ch12/adc_4ch12.sv"]
MID_RUN = ("core_reset", "after_core", "axi_reset", "after_axi")


def design_files(top):
    description = json.loads((ROOT / "designs" / f"{top}.json").read_text())
    return description["files"]


def sources(level, kind, args):
    """File list entries for one level, RTL or netlist, with the models that it needs."""
    if kind == "rtl":
        files = ["-f tests/reset/rtl_models.f"] + args.model
        if level == "top":
            files += ADC_MODEL
        files += design_files(args.top_module if level == "top" else args.pe_module)
        return [args.replace.get(name, name) for name in files]
    files = ["-f tests/reset/gate_models.f"] + args.model
    if level == "top":
        files += ADC_MODEL + [args.top_netlist]
    files.append(args.pe_netlist)
    return files


def bench(path, args, work):
    """The level's bench, as a copy with the level's module names where they are not lullaby_top and lullaby_pe"""
    names = {"lullaby_top": args.top_module, "lullaby_pe": args.pe_module}
    if all(old == new for old, new in names.items()):
        return path
    text = (ROOT / path).read_text()
    for old, new in names.items():
        text = re.sub(r"\b%s\b" % old, new, text)
    copy = work / Path(path).name
    copy.write_text(text)
    return str(copy)


def read_trace(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    outputs = header[4:]
    samples = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            continue
        samples.append({"phase": fields[0], "cycle": int(fields[1]), "values": dict(zip(outputs, fields[4:]))})
    return outputs, samples


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def same_netlist(report, top_netlist, copies):
    """The top netlist that is simulated must be the one that each named layout was laid out from."""
    if not (ROOT / top_netlist).exists():
        report.fail("top netlist", "-", "read", f"no {top_netlist}")
        return
    digest = sha256(ROOT / top_netlist)
    print(f"top netlist read: {top_netlist} (sha256 {digest[:16]})")
    for copy in copies:
        if not (ROOT / copy).exists():
            report.fail("top netlist", "-", "laid out from it", f"no {copy}")
        elif sha256(ROOT / copy) != digest:
            report.fail("top netlist", "-", "laid out from it", f"{copy} is another netlist")
        else:
            report.passed += 1
            print(f"top netlist is the one laid out in {copy}")


def known(value):
    return all(bit in "01" for bit in value)


def unknown_outputs(outputs, samples):
    return [name for name in outputs if any(not known(sample["values"][name]) for sample in samples)]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, run, output, check, failure):
        if failure:
            self.fail(run, output, check, failure)
        else:
            self.passed += 1
            print(f"{run:12} {output:14} {check:22} pass")

    def fail(self, run, output, check, why):
        self.failed += 1
        print(f"{run:12} {output:14} {check:22} FAIL  {why}")


def judge_full_reset(run, outputs, samples, settle, report):
    """After the power-up release, and through a reset of each domain alone, every control output is known."""
    release = next((sample["cycle"] for sample in samples if sample["phase"] == "run"), None)
    if release is None:
        report.fail(run, "-", "trace", "no samples after release")
        return
    settled = [sample for sample in samples if sample["phase"] == "run" and sample["cycle"] >= release + settle]
    mid_run = [sample for sample in samples if sample["phase"] in MID_RUN]
    for name in outputs:
        first_bad = next((sample for sample in settled if not known(sample["values"][name])), None)
        report.check(run, name, f"known from cycle {settle}", first_bad and
                     f"{first_bad['values'][name]} in cycle {first_bad['cycle'] - release} after release")
        if not mid_run:
            report.fail(run, name, "known in mid-run reset", "no samples of a mid-run reset")
            continue
        first_bad = next((sample for sample in mid_run if not known(sample["values"][name])), None)
        report.check(run, name, "known in mid-run reset", first_bad and
                     f"{first_bad['values'][name]} in {first_bad['phase']}, cycle {first_bad['cycle'] - release}")


def show_single_reset(run, outputs, samples):
    """Power-up with one reset only. Not judged: the clock generator is cleared only by both resets."""
    in_reset = [sample for sample in samples if sample["phase"] == "reset"][-2:]
    late = [sample for sample in samples if sample["phase"] == "run"][-100:]
    unknown_reset = unknown_outputs(outputs, in_reset)
    unknown_late = unknown_outputs(outputs, late)
    print(f"{run:12} known at end of reset: {', '.join(n for n in outputs if n not in unknown_reset) or 'none'}")
    print(f"{run:12} known after release:   {', '.join(n for n in outputs if n not in unknown_late) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default="pe,top", help="comma-separated: pe, top")
    parser.add_argument("--sources", default="rtl,netlist", help="comma-separated: rtl, netlist")
    parser.add_argument("--pe-netlist", default="build/pe/synth/lullaby_pe.v")
    parser.add_argument("--top-netlist", default="build/top/synth/lullaby_top.v")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--settle", type=int, default=SETTLE_CYCLES)
    parser.add_argument("--work", default="build/verify/reset")
    parser.add_argument("--simulate", default=str(ROOT / "tools/simulate.sh"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--laid-out", action="append", default=[], metavar="NETLIST",
                        help="a layout's own copy of the top netlist, which must equal --top-netlist")
    parser.add_argument("--model", action="append", default=[], metavar="FILE",
                        help="a model beyond those of tests/reset, such as another SRAM's")
    parser.add_argument("--top-module", default="lullaby_top", help="module of the top netlist and its design")
    parser.add_argument("--pe-module", default="lullaby_pe", help="module of the PE netlist and its design")
    args = parser.parse_args()
    args.replace = dict(entry.split("=", 1) for entry in args.replace)

    report = Report()
    if args.laid_out:
        same_netlist(report, args.top_netlist, args.laid_out)
    for level in args.levels.split(","):
        setup = LEVELS[level]
        for kind in args.sources.split(","):
            files = sources(level, kind, args)
            missing = [name for name in files if not name.startswith("-") and not (ROOT / name).exists()]
            if missing:
                report.fail(f"{level} {kind}", "-", "sources", f"missing {', '.join(missing)}")
                continue
            work = Path(args.work).resolve() / f"{level}_{kind}"
            work.mkdir(parents=True, exist_ok=True)
            file_list = work / "files.f"
            file_list.write_text("// Written by scripts/reset_xcheck.py\n"
                                 + "\n".join(files + [bench(setup["bench"], args, work)]) + "\n")

            for reset in setup["resets"]:
                run = f"{level} {kind} {reset}"
                trace = work / f"{reset}.trace"
                trace.unlink(missing_ok=True)
                log = work / f"{reset}.log"
                command = shlex.split(args.simulate)
                if kind == "netlist":
                    command.append("--netlist")
                # With one reset at power-up the clock generator stays unknown, which the chain assertions
                # would report on every cycle, so these runs go without assertions.
                if reset != "both":
                    command.append("--no-assertions")
                command += ["--seed", str(args.seed), str(file_list), setup["bench_top"],
                            f"+reset={reset}", f"+trace={trace}"]
                with open(log, "w") as handle:
                    status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
                if status != 0 or not trace.exists():
                    report.fail(run, "-", "simulation", f"exit {status}, see {log}")
                    continue
                outputs, samples = read_trace(trace)
                if reset == "both":
                    judge_full_reset(run, outputs, samples, args.settle, report)
                else:
                    show_single_reset(run, outputs, samples)

    print(f"reset check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
