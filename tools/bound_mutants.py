#!/usr/bin/env python3
"""Mutants of the drift revision's hold bound, each run through the bench runs that cover the bound.

usage: bound_mutants.py [--tree DIR] [--work DIR] [--jobs N] [--only NAME ...] [--unchanged]

Each mutant is one operator swap, constant flip or stuck condition on a line of the bound in the
drift revision's ingest.v or apb_registers.v. It is applied to a copy of the tree, and the runs
below go through the simulator in order until one fails. The unmutated copy must pass every run
first. The script fails when a mutant's line is not found, when the copy without a mutant fails,
or when a mutant survives that is not listed with the reason no input can show it. --unchanged
runs the copy without any change as the one mutant, which no run can catch, so the script must
fail.
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

RUNS = ["drift_bound", "drift_hold", "hold", "hold_race"]
SOURCE = "build/drift_revision/src"
PERIOD = "+period_ns=8.7"
RUN_SECONDS = 300

INGEST = "rtl/ingest.v"
REGISTERS = "rtl/apb_registers.v"

# name, file, line as written, line as mutated, and for a mutant that no input can show, the reason
MUTANTS = [
    ("bounded_drift_and", INGEST,
     "(pending_rate != 6'd0) | drift_enable;",
     "(pending_rate != 6'd0) & drift_enable;"),
    ("bounded_record_and", INGEST,
     "(sent_rate != 6'd0) | (pending_rate != 6'd0) |",
     "(sent_rate != 6'd0) & (pending_rate != 6'd0) |"),
    ("bounded_stuck_1", INGEST,
     "assign hold_bounded   = (sent_rate != 6'd0) | (pending_rate != 6'd0) | drift_enable;",
     "assign hold_bounded   = 1'b1;"),
    ("bounded_stuck_0", INGEST,
     "assign hold_bounded   = (sent_rate != 6'd0) | (pending_rate != 6'd0) | drift_enable;",
     "assign hold_bounded   = 1'b0;"),
    ("bounded_without_drift", INGEST,
     "(pending_rate != 6'd0) | drift_enable;",
     "(pending_rate != 6'd0);"),
    ("bounded_without_record", INGEST,
     "(sent_rate != 6'd0) | (pending_rate != 6'd0) | drift_enable;",
     "(sent_rate != 6'd0) | drift_enable;"),
    ("bounded_rate_equal", INGEST,
     "assign hold_bounded   = (sent_rate != 6'd0) |",
     "assign hold_bounded   = (sent_rate == 6'd0) |"),
    ("bounded_record_equal", INGEST,
     "| (pending_rate != 6'd0) | drift_enable;",
     "| (pending_rate == 6'd0) | drift_enable;"),
    ("one_start_low_2", INGEST,
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd61))",
     "((sent_rate <= 6'd2) | (sent_rate >= 6'd61))"),
    ("one_start_low_7", INGEST,
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd61))",
     "((sent_rate <= 6'd7) | (sent_rate >= 6'd61))"),
    ("one_start_high_60", INGEST,
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd61))",
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd60))"),
    ("one_start_high_63", INGEST,
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd61))",
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd63))"),
    ("one_start_and", INGEST,
     "((sent_rate <= 6'd3) | (sent_rate >= 6'd61))",
     "((sent_rate <= 6'd3) & (sent_rate >= 6'd61))"),
    ("one_start_stuck_1", INGEST,
     "assign hold_one_start = (sent_rate != 6'd0) & ((sent_rate <= 6'd3) | (sent_rate >= 6'd61));",
     "assign hold_one_start = 1'b1;"),
    ("one_start_stuck_0", INGEST,
     "assign hold_one_start = (sent_rate != 6'd0) & ((sent_rate <= 6'd3) | (sent_rate >= 6'd61));",
     "assign hold_one_start = 1'b0;"),
    ("one_start_zero_rate", INGEST,
     "assign hold_one_start = (sent_rate != 6'd0) & ",
     "assign hold_one_start = "),
    ("end_and", INGEST,
     "hold_bounded & (~hold_one_start | held_start);",
     "hold_bounded & (~hold_one_start & held_start);"),
    ("end_one_start_inverted", INGEST,
     "hold_bounded & (~hold_one_start | held_start);",
     "hold_bounded & (hold_one_start | held_start);"),
    ("end_held_stuck_1", INGEST,
     "hold_bounded & (~hold_one_start | held_start);",
     "hold_bounded & (~hold_one_start | 1'b1);"),
    ("end_held_stuck_0", INGEST,
     "hold_bounded & (~hold_one_start | held_start);",
     "hold_bounded & (~hold_one_start | 1'b0);"),
    ("end_without_hold", INGEST,
     "assign hold_end       = start_seen & hold_correction & hold_bounded",
     "assign hold_end       = start_seen & hold_bounded"),
    ("end_without_start", INGEST,
     "assign hold_end       = start_seen & hold_correction & hold_bounded",
     "assign hold_end       = hold_correction & hold_bounded"),
    ("end_stuck_0", INGEST,
     "assign hold_end       = start_seen & hold_correction & hold_bounded & (~hold_one_start | held_start);",
     "assign hold_end       = 1'b0;"),
    ("released_and", INGEST,
     "assign hold_released  = ~hold_correction | hold_end;",
     "assign hold_released  = ~hold_correction & hold_end;"),
    ("released_without_end", INGEST,
     "assign hold_released  = ~hold_correction | hold_end;",
     "assign hold_released  = ~hold_correction;"),
    ("held_reset_1", INGEST,
     "      held_start <= 1'b0;\n    end else if (start_seen) begin",
     "      held_start <= 1'b1;\n    end else if (start_seen) begin",
     "tt_correction and its rate field are 0 after a core reset, so the first captured start finds a limit of "
     "0 or none, where the count is not read, and it loads the count"),
    ("held_load_stuck_0", INGEST,
     "    end else if (start_seen) begin\n      held_start <= ~hold_released;",
     "    end else if (1'b0) begin\n      held_start <= ~hold_released;"),
    ("held_load_stuck_1", INGEST,
     "    end else if (start_seen) begin\n      held_start <= ~hold_released;",
     "    end else if (1'b1) begin\n      held_start <= ~hold_released;"),
    ("held_not_inverted", INGEST,
     "      held_start <= ~hold_released;",
     "      held_start <= hold_released;"),
    ("held_from_bit", INGEST,
     "      held_start <= ~hold_released;",
     "      held_start <= hold_correction;"),
    ("send_without_end", INGEST,
     "assign send = start_seen & hold_released &",
     "assign send = start_seen & ~hold_correction &"),
    ("pending_kept_at_end", INGEST,
     "      end else if (start_seen & hold_released) begin",
     "      end else if (start_seen & ~hold_correction) begin"),
    ("gate_without_end", REGISTERS,
     "assign core_active = request_core | acknowledge | hold_end;",
     "assign core_active = request_core | acknowledge;"),
    ("ended_reset_1", REGISTERS,
     "      hold_ended_register   <= 1'b0;\n      start_signal_register",
     "      hold_ended_register   <= 1'b1;\n      start_signal_register"),
    ("end_stuck_0_registers", REGISTERS,
     "      if (hold_end) begin",
     "      if (1'b0) begin"),
    ("end_keeps_bit", REGISTERS,
     "        hold_correction_register <= 1'b0;\n        hold_ended_register      <= 1'b1;",
     "        hold_correction_register <= 1'b1;\n        hold_ended_register      <= 1'b1;"),
    ("end_sets_no_status", REGISTERS,
     "        hold_correction_register <= 1'b0;\n        hold_ended_register      <= 1'b1;",
     "        hold_correction_register <= 1'b0;\n        hold_ended_register      <= 1'b0;"),
    ("write_wins_over_end", REGISTERS,
     "      if (hold_end) begin\n        hold_correction_register <= 1'b0;",
     "      if (hold_end) begin\n        if (!(core_access & hold_write & (hold_word == WORD_CONTROL)))"
     " hold_correction_register <= 1'b0;"),
    ("clear_write_clears_status", REGISTERS,
     "(hold_word == WORD_CONTROL) & hold_data[3]) begin",
     "(hold_word == WORD_CONTROL) & ~hold_data[3]) begin"),
    ("any_control_write_clears_status", REGISTERS,
     "(hold_word == WORD_CONTROL) & hold_data[3]) begin",
     "(hold_word == WORD_CONTROL)) begin"),
    ("other_word_clears_status", REGISTERS,
     "(hold_word == WORD_CONTROL) & hold_data[3]) begin",
     "(hold_word != WORD_CONTROL) & hold_data[3]) begin"),
    ("status_clear_stuck_0", REGISTERS,
     "      end else if (core_access & hold_write & (hold_word == WORD_CONTROL) & hold_data[3]) begin",
     "      end else if (1'b0) begin"),
    ("status_read_stuck_0", REGISTERS,
     "core_read_data <= {30'd0, hold_ended_register, busy};",
     "core_read_data <= {30'd0, 1'b0, busy};"),
]


def file_list(copy):
    with open("eco/drift.json") as handle:
        design = json.load(handle)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("bound mutants: PDK_ROOT is not set, so the SRAM models cannot be found")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v",
              f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [f"{srams}/{macro}.v" for macro in design["macros"]]
    sources = [path.replace(SOURCE, copy) for path in design["files"] + design["bench"]["files"]]
    for path in models + sources:
        if not os.path.isfile(path):
            sys.exit(f"bound mutants: {path} is missing")
    return ["-nospecify", "+define+FUNCTIONAL"] + models + sources


def make_copy(tree, folder, mutant):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(tree, part), os.path.join(folder, part))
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
    command = ["poppy", "sim", "-f", listing, "--top", "ppmrx_tb", "--seed", "1", "--threads", "4",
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


def try_mutant(tree, work, mutant):
    name = "unchanged" if mutant is None else mutant[0]
    folder = os.path.join(work, name)
    problem = make_copy(tree, folder, mutant)
    if problem:
        return name, "error", problem
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(file_list(folder)) + "\n")
    for run in RUNS:
        verdict = run_bench(folder, run)
        if verdict != "pass":
            return name, "caught", f"{run} {'fails' if verdict == 'fail' else 'hangs'}"
    return name, "survived", "every run passes"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tree", default=SOURCE)
    parser.add_argument("--work", default="build/drift_revision/bound_mutants")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--unchanged", action="store_true")
    options = parser.parse_args()
    if shutil.which("poppy") is None:
        sys.exit("bound mutants: the simulator is not installed")
    tree = os.path.abspath(options.tree)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    if options.unchanged:
        mutants = [None]
    else:
        mutants = [m for m in MUTANTS if not options.only or m[0] in options.only]
        if options.only and len(mutants) != len(options.only):
            sys.exit(f"bound mutants: no mutant named {sorted(set(options.only) - {m[0] for m in mutants})}")

        # the copy without a mutant passes every run first
        folder = os.path.join(work, "reference")
        make_copy(tree, folder, None)
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write("\n".join(file_list(folder)) + "\n")
        for run in RUNS:
            verdict = run_bench(folder, run)
            if verdict != "pass":
                print(f"bound mutants: FAIL. {run} {verdict}s without a mutant, log in {folder}/{run}.log")
                return 1
        print(f"reference: {', '.join(RUNS)} pass without a mutant")

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda mutant: try_mutant(tree, work, mutant), mutants))
    unobservable = {m[0]: m[4] for m in MUTANTS if len(m) > 4}
    for name, verdict, detail in results:
        if verdict == "survived" and name in unobservable:
            detail = f"unobservable: {unobservable[name]}"
        print(f"{name:34s} {verdict:9s} {detail}")

    caught = [name for name, verdict, _ in results if verdict == "caught"]
    survived = [name for name, verdict, _ in results if verdict == "survived" and name not in unobservable]
    broken = [name for name, verdict, _ in results if verdict == "error"]
    print(f"caught: {len(caught) if caught else 'none'} of {len(results)}")
    if survived or broken:
        print(f"bound mutants: FAIL. survived: {' '.join(survived) or 'none'}; not applied: {' '.join(broken) or 'none'}")
        return 1
    print("bound mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
