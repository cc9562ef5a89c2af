#!/usr/bin/env python3
"""The bench on ppmrx built with OUTER_STEPS = 2, and mutants of the code that only that value builds.

usage: steps_mutants.py [--work DIR] [--jobs N] [--only NAME ...] [--unchanged] [--bench-only]

OUTER_STEPS is a parameter of ppmrx (1 or 2; the design is built with 1). The sign-off bench runs
the design as it stands, so the radix-4 outer SISO that OUTER_STEPS = 2 builds is not simulated
there, and the sign-off mutant draw, which reads the RTL with its defaults, never lands in it.
This script copies rtl/ and tb/, sets the default of OUTER_STEPS in the copy of rtl/ppmrx.v to 2,
and runs every run of the sign-off bench on the copy through the simulator; each must end with
BENCH PASS. The bench's cases are the model's, which knows no OUTER_STEPS, so the copy is held to
the same decoded words, estimates and corrections as the design.

Then each mutant below, one operator, bit, constant or line changed in code that only
OUTER_STEPS = 2 builds, is applied to its own copy, and the runs go through the simulator in
order until one fails. The first two survived every test that came before this script.
The script fails when the copy without a mutant fails a run, when a mutant's line is not found
once, or when a mutant survives that is not listed with the reason no input can show it.
--unchanged runs the copy without any change as the one mutant, which no run can catch, so the
script must fail. --bench-only runs the bench on the copy and no mutant.
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

PERIOD = "+period_ns=8.7"
RUN_SECONDS = 300
SETTING = ("  parameter OUTER_STEPS = 1\n", "  parameter OUTER_STEPS = 2\n")

SISO = "rtl/outer_siso.v"
BRANCH = "rtl/outer_branch.v"
ALPHA = "rtl/outer_alpha_update.v"
BETA = "rtl/outer_beta_update.v"
ACS = "rtl/outer_acs.v"

# name, file, text as written, text as mutated, and for a mutant that no input can show, the reason
MUTANTS = [
    ("write_data_removed", SISO,
     "      assign bank_write_data = {extrinsic[11:6], extrinsic[17:12], extrinsic[23:18], extrinsic[5:0]};\n",
     ""),
    ("alpha_state1_sign", SISO,
     "alpha_narrow[19:10], alpha_narrow[9], alpha_narrow[9:0], 11'd0};",
     "alpha_narrow[19:10], alpha_narrow[8], alpha_narrow[9:0], 11'd0};"),
    ("alpha_state3_sign", SISO,
     "assign alpha_full = {alpha_narrow[29], alpha_narrow[29:20],",
     "assign alpha_full = {alpha_narrow[28], alpha_narrow[29:20],"),
    ("first_step_alpha_sign", SISO,
     "alpha_low[19:10], alpha_low[9], alpha_low[9:0], 11'd0}),",
     "alpha_low[19:10], alpha_low[8], alpha_low[9:0], 11'd0}),"),
    ("read_order", SISO,
     "assign message_read = {bank_read_data[11:6], bank_read_data[17:12], bank_read_data[23:18], bank_read_data[5:0]};",
     "assign message_read = {bank_read_data[17:12], bank_read_data[11:6], bank_read_data[23:18], bank_read_data[5:0]};"),
    ("write_order", SISO,
     "assign bank_write_data = {extrinsic[11:6], extrinsic[17:12], extrinsic[23:18], extrinsic[5:0]};",
     "assign bank_write_data = {extrinsic[11:6], extrinsic[17:12], extrinsic[5:0], extrinsic[23:18]};"),
    ("middle_branch_bit", SISO,
     "wire [18:0] branch_first  = {backward_branch[94:88],",
     "wire [18:0] branch_first  = {backward_branch[95:89],"),
    ("second_branch_field", SISO,
     "wire [18:0] branch_second = {backward_branch[22:16], backward_branch[5:0], backward_branch[13:8]};",
     "wire [18:0] branch_second = {backward_branch[22:16], backward_branch[13:8], backward_branch[5:0]};"),
    ("decisions_swapped", SISO,
     "        .decision  (decision[1]),\n        .extrinsic (extrinsic[23:12])",
     "        .decision  (decision[0]),\n        .extrinsic (extrinsic[23:12])"),
    ("beta_low_stale", SISO,
     "        beta_low    <= beta_middle;",
     "        beta_low    <= backward_metric;"),
    ("first_metric_sign", BRANCH,
     "assign first_metric[1]  = {{2{message[11]}}, message[11:6]};",
     "assign first_metric[1]  = {{2{message[10]}}, message[11:6]};"),
    ("first_metric_sum", BRANCH,
     "assign first_metric[3]  = {{2{message[11]}}, message[11:6]} + {{2{message[5]}}, message[5:0]};",
     "assign first_metric[3]  = {{2{message[11]}}, message[11:6]} - {{2{message[5]}}, message[5:0]};"),
    ("second_metric_field", BRANCH,
     "assign second_metric[2] = {{2{message[17]}}, message[17:12]};",
     "assign second_metric[2] = {{2{message[23]}}, message[23:18]};"),
    ("entry_sum", BRANCH,
     "assign branch[8*e-1:8*e-8] = first_metric[e / 4] + second_metric[e % 4];",
     "assign branch[8*e-1:8*e-8] = first_metric[e % 4] + second_metric[e / 4];"),
    ("alpha_metric_field", ALPHA,
     "          .metric_1 (alpha[21:11]),",
     "          .metric_1 (alpha[20:10]),"),
    ("beta_metric_field", BETA,
     "          .metric_3 (beta[43:33]),",
     "          .metric_3 (beta[32:22]),"),
    ("acs_sum_carry", ACS,
     "      sum = a ^ addend ^ {generate_bit[9:0], 1'b0};",
     "      sum = a ^ addend ^ {generate_bit[9:1], 2'b0};"),
    ("acs_compare_sign", ACS,
     "      above = a[10] ^ b[10] ^ generate_bit[9];",
     "      above = a[10] ^ b[10] ^ ~generate_bit[9];"),
    ("acs_tie_to_upper", ACS,
     "  wire select_0 = above_01 && above_02 && above_03;",
     "  wire select_0 = above_01 && above_02 && !above_03;"),
]


def design():
    with open("design.json") as handle:
        return json.load(handle)


def file_list(copy):
    described = design()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("steps mutants: PDK_ROOT is not set, so the SRAM models cannot be found")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v",
              f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [f"{srams}/{macro}.v" for macro in described["macros"]]
    sources = [os.path.join(copy, path) for path in described["files"] + described["bench"]["files"]]
    for path in models + sources:
        if not os.path.isfile(path):
            sys.exit(f"steps mutants: {path} is missing")
    return ["-nospecify", "+define+FUNCTIONAL"] + models + sources


def runs():
    found = []
    for plusargs in design()["bench"]["plusargs"]:
        words = plusargs.split()
        if len(words) != 1 or not words[0].startswith("+test="):
            sys.exit(f"steps mutants: the bench run '{plusargs}' is not one +test= argument")
        found.append(words[0][len("+test="):])
    if not found:
        sys.exit("steps mutants: design.json lists no bench run")
    return found


def make_copy(folder, mutant):
    """A copy of rtl/ and tb/ with OUTER_STEPS = 2, and the mutant if one is given."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(part, os.path.join(folder, part))
    top = os.path.join(folder, "rtl", "ppmrx.v")
    with open(top) as handle:
        text = handle.read()
    if text.count(SETTING[0]) != 1:
        sys.exit(f"steps mutants: rtl/ppmrx.v does not set OUTER_STEPS = 1 once as '{SETTING[0].strip()}'")
    with open(top, "w") as handle:
        handle.write(text.replace(SETTING[0], SETTING[1]))
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(file_list(folder)) + "\n")
    if mutant is None:
        return None
    path, line, mutated = mutant[1:4]
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    found = text.count(line)
    if found != 1:
        return f"its line is found {found} times in {path}"
    with open(target, "w") as handle:
        handle.write(text.replace(line, mutated))
    return None


def run_bench(folder, run):
    listing = os.path.join(folder, "files.f")
    log = os.path.join(folder, f"{run}.log")
    command = ["poppy", "sim", "-f", listing, "--top", "ppmrx_tb", "--seed", "1", "--threads", "1",
               f"+test={run}", PERIOD]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, check=False)
        except subprocess.TimeoutExpired:
            return "hung"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if lines and lines[-1].startswith("BENCH PASS") and not any("BENCH FAIL" in line for line in lines):
        return "pass"
    return "fail"


def try_mutant(work, mutant, names):
    name = "unchanged" if mutant is None else mutant[0]
    folder = os.path.join(work, name)
    problem = make_copy(folder, mutant)
    if problem:
        return name, "error", problem
    for run in names:
        verdict = run_bench(folder, run)
        if verdict != "pass":
            return name, "caught", f"{run} {'fails' if verdict == 'fail' else 'hangs'}"
    return name, "survived", "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default="build/outer_steps_2")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--unchanged", action="store_true")
    parser.add_argument("--bench-only", action="store_true")
    options = parser.parse_args()
    if shutil.which("poppy") is None:
        sys.exit("steps mutants: the simulator is not installed")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    names = runs()

    if options.unchanged:
        mutants = [None]
    else:
        mutants = [m for m in MUTANTS if not options.only or m[0] in options.only]
        if options.only and len(mutants) != len(options.only):
            sys.exit(f"steps mutants: no mutant named {sorted(set(options.only) - {m[0] for m in mutants})}")

        # the copy without a mutant passes every run first, runs side by side
        folder = os.path.join(work, "reference")
        make_copy(folder, None)
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            verdicts = list(pool.map(lambda run: run_bench(folder, run), names))
        for run, verdict in zip(names, verdicts):
            print(f"OUTER_STEPS = 2, {run:14s} {verdict}")
        failed = [run for run, verdict in zip(names, verdicts) if verdict != "pass"]
        if failed:
            print(f"steps mutants: FAIL. with OUTER_STEPS = 2 and no mutant, {' '.join(failed)} fail, logs in {folder}")
            return 1
        print(f"OUTER_STEPS = 2: all {len(names)} bench runs pass")
        if options.bench_only:
            return 0

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda mutant: try_mutant(work, mutant, names), mutants))
    unobservable = {m[0]: m[4] for m in MUTANTS if len(m) > 4}
    for name, verdict, detail in results:
        if verdict == "survived" and name in unobservable:
            detail = f"unobservable: {unobservable[name]}"
        print(f"{name:24s} {verdict:9s} {detail}")

    caught = [name for name, verdict, _ in results if verdict == "caught"]
    survived = [name for name, verdict, _ in results if verdict == "survived" and name not in unobservable]
    broken = [name for name, verdict, _ in results if verdict == "error"]
    print(f"caught: {len(caught) if caught else 'none'} of {len(results)}")
    if survived or broken:
        print(f"steps mutants: FAIL. survived: {' '.join(survived) or 'none'}; not applied: {' '.join(broken) or 'none'}")
        return 1
    print("steps mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
