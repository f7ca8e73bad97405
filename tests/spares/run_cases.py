#!/usr/bin/env python3
# Spare check cases

import argparse
import filecmp
import os
import subprocess
import sys
from collections import OrderedDict

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "cases", "spares")
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_spares.py")
PLACED = "3_place"


def read_cases(path):
    # Rows of case, DEF, edits, list and expected line; a case of several stop lines has one row for each
    cases = OrderedDict()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"spares test: {path} row {number} has {len(fields)} fields, not case, DEF, edits, list and line")
        name, stage, edits, used, expected = fields
        case = cases.setdefault(name, dict(stage=stage, edits=edits, used=used, lines=[]))
        if (case["stage"], case["edits"], case["used"]) != (stage, edits, used):
            sys.exit(f"spares test: {path} row {number} gives case {name} another DEF, edits or list")
        case["lines"].append(expected)
    return cases


def run_check(results, def_file, stage, used=None):
    command = [sys.executable, CHECK, "--def", def_file]
    if stage != PLACED:
        command += ["--placed", os.path.join(results, PLACED + ".def")]
    if used:
        command += ["--used", used]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    summary = lines[-1] if lines and lines[-1].endswith(" failed") else None
    failures = [line for line in lines if line.startswith("FAIL: ")]
    return run.returncode, summary, failures, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the spare check on DEFs of the derivative edited by the cases' sed scripts.")
    parser.add_argument("--results", required=True, help="the derivative's results folder")
    parser.add_argument("--work", required=True, help="folder for the edited DEFs")
    parser.add_argument("--cases", default=os.path.join(CASES, "cases.tsv"))
    args = parser.parse_args()
    cases = read_cases(args.cases)
    os.makedirs(args.work, exist_ok=True)

    # Find every DEF first
    stages = sorted({PLACED} | {case["stage"] for case in cases.values()})
    missing = [stage for stage in stages if not os.path.isfile(os.path.join(args.results, stage + ".def"))]
    if missing:
        print(f"spares test: FAIL: no {', '.join(stage + '.def' for stage in missing)} in {args.results}, "
              "run make LEVEL=ballarat_dpd_k3 final")
        return 1

    # Run the check on each DEF as the flow wrote it, which must pass
    failed = []
    for stage in stages:
        status, summary, failures, output = run_check(args.results, os.path.join(args.results, stage + ".def"), stage)
        if status == 0 and summary and not failures:
            print(f"spares test: {stage}.def as written passes, {summary}", flush=True)
        else:
            print(f"spares test: FAIL: {stage}.def as written does not pass (exit {status})\n{output}", flush=True)
            failed.append(stage + ".def")

    # Run each case on its edited DEF
    for name, case in cases.items():
        source = os.path.join(args.results, case["stage"] + ".def")
        edited = os.path.join(args.work, name + ".def")
        command = ["sed"] + [word for edit in case["edits"].split(",") for word in ("-f", os.path.join(CASES, edit))] + [source]
        with open(edited, "w") as handle:
            sed = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
        if sed.returncode:
            print(f"spares test: FAIL: {name}: sed stopped: {sed.stderr.strip()}", flush=True)
            failed.append(name)
            continue
        if filecmp.cmp(source, edited, shallow=False):
            print(f"spares test: FAIL: {name}: {case['edits']} changed nothing in {case['stage']}.def", flush=True)
            failed.append(name)
            continue
        used = os.path.join(CASES, case["used"]) if case["used"] != "-" else None
        status, summary, failures, output = run_check(args.results, edited, case["stage"], used)
        if case["lines"] == ["PASS"]:
            good = status == 0 and summary is not None and not failures
            outcome = "passes"
        else:
            good = status == 1 and summary is not None and sorted(failures) == sorted(case["lines"])
            outcome = "stops on " + " and ".join(line.split(":")[1].strip() for line in case["lines"])
        if good:
            print(f"spares test: {name}: {outcome}, {summary}", flush=True)
            os.remove(edited)
        else:
            print(f"spares test: FAIL: {name}: expected it {outcome}, exit {status}; the edited DEF is kept in {edited}", flush=True)
            for line in sorted(set(case["lines"]) - set(failures) - {"PASS"}):
                print(f"  missing: {line}")
            for line in sorted(set(failures) - set(case["lines"])):
                print(f"  unexpected: {line}")
            if summary is None:
                print(output)
            failed.append(name)

    count = len(cases) + len(stages)
    if failed:
        print(f"spares test: FAIL: {len(failed)} of {count} runs not as expected: {', '.join(failed)}")
        return 1
    print(f"spares test: PASS: {len(stages)} DEFs as written pass and {len(cases)} cases run as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
