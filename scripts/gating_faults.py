#!/usr/bin/env python3
"""Seeded faults for the assertions that guard the release 1.2 clock gates."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ADC_MODEL = ["views/adc_4ch12/adc_4ch12_stim.sv", "views/adc_4ch12/adc_4ch12.sv"]

# Each fault is one wrong edit of the RTL, the bench run that reaches it and the assertion that must fire.
# The edit's old text must occur exactly once in its file.
FAULTS = [
    {
        "name": "cfg_read_unqualified",
        "file": "rtl/pe/pe_cfg.sv",
        "old": "assign read_request = request_valid & ~request_write;",
        "new": "assign read_request = ~request_write;",
        "run": "+test=axi",
        "assertion": r"\.u_cfg\.request_read_when_valid",
    },
    {
        "name": "dmem_write_through",
        "file": "rtl/lib/sram_1p_512x32.sv",
        "old": ".A_REN       (enable & ~write),",
        "new": ".A_REN       (enable),",
        "run": "+test=datapath",
        "assertion": r"\.u_dmem\.g_held_checks\[\d\]\.output_held_between_reads",
    },
    # No run of the locked bench leaves a sequencer word in the instruction register with valid_i low, so
    # these two take the PE's own bench, whose programs put a JUMP and a LOOP0 after a HALT.
    {
        "name": "jump_without_valid",
        "file": "rtl/pe/pe_issue.sv",
        "old": "assign jump = valid_i & (kind == 3'd3);",
        "new": "assign jump = (kind == 3'd3);",
        "bench": "pe",
        "assertion": r"\.u_issue\.ir_read_when_valid",
    },
    {
        "name": "add_stage_unissued",
        "file": "rtl/pe/pe_issue.sv",
        "old": "add_stage <= {add_stage[Stages-2:0], issue & ir[60]};",
        "new": "add_stage <= {add_stage[Stages-2:0], ir[60]};",
        "run": "+test=axi",
        "assertion": r"\.u_issue\.g_stage_checks\[\d\]\.stage_bits_with_valid",
    },
    {
        "name": "queue_accepts_idle",
        "file": "rtl/pe/pe_queue.sv",
        "old": "assign accepted = arrived & ~flush;",
        "new": "assign accepted = ~flush;",
        "run": "+test=datapath",
        "assertion": r"\.arrived_data_when_valid",
    },
    {
        "name": "loop_without_valid",
        "file": "rtl/pe/pe_issue.sv",
        "old": "assign loop0_load = valid_i & (kind == 3'd1);",
        "new": "assign loop0_load = (kind == 3'd1);",
        "bench": "pe",
        "assertion": r"\.u_sequencer\.pc_i_read_when_valid",
    },
    {
        "name": "group_gate_on_take",
        "file": "rtl/top/adc_capture.sv",
        "old": ".enable      (slice_valid | ~rst_n),",
        "new": ".enable      (take | ~rst_n),",
        "run": "+test=datapath",
        "assertion": r"\.u_capture\.group_data_follows_slice",
    },
    {
        "name": "read_gate_misses_clear",
        "file": "rtl/top/prog_broadcast.sv",
        "old": ".enable      ((|return_valid) | read_valid | ~rst_n),",
        "new": ".enable      ((|return_valid) | ~rst_n),",
        "run": "+test=axi",
        "assertion": r"\.u_broadcast\.read_data_zero_when_idle",
    },
    {
        "name": "return_gate_late",
        "file": "rtl/top/prog_broadcast.sv",
        "old": ".enable      (sts_rvalid[k] | ~rst_n),",
        "new": ".enable      (return_valid[k] | ~rst_n),",
        "run": "+test=axi",
        "assertion": r"\.u_broadcast\.g_return_checks\[\d\]\.return_data_when_valid",
    },
    {
        "name": "result_push_unqualified",
        "file": "rtl/top/result_out.sv",
        "old": "assign push = arrived & ~bypass;",
        "new": "assign push = ~bypass;",
        "run": "+test=datapath",
        "assertion": r"\.u_result\.arrived_data_when_valid",
    },
    {
        "name": "stage0_read_on_zero",
        "file": "rtl/top/staging_body.svh",
        "old": ".read_enable   (send_word),",
        "new": ".read_enable   (send),",
        "run": "+test=overrun",
        "assertion": r"\.u_staging\.output0_held_between_reads",
    },
    {
        "name": "stage1_read_on_write",
        "file": "rtl/top/staging_body.svh",
        "old": ".read_enable   (send | host_read_now),",
        "new": ".read_enable   (send | host_pending),",
        "run": "+test=config_write",
        "assertion": r"\.u_staging\.output1_held_between_reads",
    },

    # Gate enables stuck at 1, which only cost power, against the assertions on the gated clocks
    {
        "name": "dmem_control_gate_open",
        "file": "rtl/pe/pe_dmem.sv",
        "old": ".enable      (start | issue | (~stall & (|write_stage)) | ~rst_n),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_dmem\.control_clock_with_work",
    },
    {
        "name": "ir_gate_open",
        "file": "rtl/pe/pe_issue.sv",
        "old": ".enable      (valid_f2 & ~stall),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_issue\.ir_clock_with_fetch",
    },
    {
        "name": "advance_open",
        "file": "rtl/pe/pe_issue.sv",
        "old": "assign advance = valid_stage[Stages-2:0] & {(Stages-1){~stall}};",
        "new": "assign advance = '1;",
        "run": "+test=axi",
        "assertion": r"\.u_issue\.g_advance_checks\[\d\]\.advance_with_valid",
    },
    {
        "name": "cfg_read_gate_open",
        "file": "rtl/pe/pe_cfg.sv",
        "old": ".enable      (read_request | ~rst_n),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_cfg\.read_clock_with_read",
    },
    {
        "name": "target_gate_open",
        "file": "rtl/top/top_regs.sv",
        "old": ".enable      (target_load | ~rst_n),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_regs\.target_clock_with_answer",
    },
    {
        "name": "result_output_gate_open",
        "file": "rtl/top/result_out.sv",
        "old": ".enable      (refill | bypass | ~rst_n),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_result\.output_clock_with_word",
    },
    {
        "name": "word1_gate_open",
        "file": "rtl/top/staging_body.svh",
        "old": ".enable      (send_first | host_read_first),",
        "new": ".enable      (1'b1),",
        "run": "+test=axi",
        "assertion": r"\.u_staging\.word1_clock_after_read",
    },
]

# The PE's own bench of the gating cases, by its file list and top
PE_BENCH = ("tests/pe/gating.f", "pe_gating_tb")

FAILED_SCOPE = re.compile(r"Scope:\s+(\S+)")


def write_file_lists(copy, models, files):
    # The copy's rtl/ stands in for the project's, the benches and models stay where they are
    source = copy.relative_to(ROOT)
    lines = [f"-f {models}"] + files
    pe_lines = (ROOT / PE_BENCH[0]).read_text().splitlines()
    for name, entries in (("top.f", lines), ("pe.f", pe_lines)):
        moved = [str(source / entry) if entry.startswith("rtl/") else entry for entry in entries]
        (copy / name).write_text("// Written by scripts/gating_faults.py\n" + "\n".join(moved) + "\n")


def command_for(fault_or_run, copy, base, bench):
    if isinstance(fault_or_run, dict) and fault_or_run.get("bench") == "pe":
        return base + [str(copy / "pe.f"), PE_BENCH[1]]
    run = fault_or_run["run"] if isinstance(fault_or_run, dict) else fault_or_run
    timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []
    return base + timescale + [str(copy / "top.f"), bench["top"]] + shlex.split(run)


def label(fault):
    return "pe_gating_tb" if fault.get("bench") == "pe" else fault["run"]


def simulate(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
    return status


def failed_assertions(log):
    scopes = []
    lines = log.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if "assertion failed" in line and index + 1 < len(lines):
            found = FAILED_SCOPE.search(lines[index + 1])
            scopes.append(found.group(1) if found else "(no scope)")
    return lines, scopes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/lullaby_top.json")
    parser.add_argument("--models", default="tests/reset/rtl_models.f")
    parser.add_argument("--work", default="build/gating_faults")
    parser.add_argument("--simulate", default=f"bash {ROOT / 'tools/simulate.sh'}")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run")
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    files = ADC_MODEL + design["files"] + bench["files"]
    base = shlex.split(args.simulate)

    faults = [fault for fault in FAULTS if not args.only or fault["name"] in args.only]
    unknown = set(args.only or []) - {fault["name"] for fault in FAULTS}
    if unknown or not faults:
        print(f"gating faults: FAIL, unknown names {sorted(unknown)}")
        return 1

    work = ROOT / args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    results = []

    # Reference: the same runs on an untouched copy must pass
    reference = work / "reference"
    shutil.copytree(ROOT / "rtl", reference / "rtl")
    write_file_lists(reference, args.models, files)
    for run in sorted({label(fault) for fault in faults}):
        log = reference / (re.sub(r"[^A-Za-z0-9]+", "_", run).strip("_") + ".log")
        target = {"bench": "pe"} if run == "pe_gating_tb" else run
        status = simulate(command_for(target, reference, base, bench), log, args.timeout)
        lines, scopes = failed_assertions(log)
        passed = status == 0 and not scopes and bool(lines) and lines[-1].strip() == "BENCH PASS"
        verdict = "PASS" if passed else "FAIL"
        detail = "timeout" if status is None else f"exit {status}, {len(scopes)} failed assertions"
        print(f"reference {run}: {verdict} ({detail})", flush=True)
        results.append(passed)

    # Faults
    for fault in faults:
        copy = work / fault["name"]
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        target = copy / fault["file"]
        text = target.read_text()
        if text.count(fault["old"]) != 1:
            print(f"{fault['name']}: FAIL, the edit's text occurs {text.count(fault['old'])} times in {fault['file']}")
            results.append(False)
            continue
        target.write_text(text.replace(fault["old"], fault["new"]))
        write_file_lists(copy, args.models, files)

        log = copy / "run.log"
        status = simulate(command_for(fault, copy, base, bench), log, args.timeout)
        if status is None:
            print(f"{fault['name']}: FAIL, no end after {args.timeout} s ({log.relative_to(ROOT)})")
            results.append(False)
            continue
        lines, scopes = failed_assertions(log)
        expected = [scope for scope in scopes if re.search(fault["assertion"] + "$", scope)]
        others = sorted({re.sub(r"\[\d+\]", "[k]", scope.split(".", 2)[-1]) for scope in scopes} -
                        {re.sub(r"\[\d+\]", "[k]", scope.split(".", 2)[-1]) for scope in expected})
        caught = status != 0 and bool(expected)
        summary = f"exit {status}, expected assertion failed {len(expected)} times"
        if expected:
            summary += f", first {expected[0]}"
        if others:
            summary += f"; also {', '.join(others)}"
        elif not scopes:
            built = any("BENCH" in line for line in lines)
            summary += "" if built else ", no bench output (build failed?)"
        print(f"{fault['name']} ({fault['file']}, {label(fault)}): {'PASS' if caught else 'FAIL'}, {summary}",
              flush=True)
        results.append(caught)

    print(f"gating faults: {sum(results)} of {len(results)} checks pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
