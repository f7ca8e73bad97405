#!/usr/bin/env python3
# Bench figures report

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Read the bench's run logs and hold their figures to the specification.")
parser.add_argument("--logs", required=True, help="folder of the run logs (run.NAME.log)")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The specification's bounds
LATENCY_MAX = 10
SAMPLES_PER_CYCLE_MIN = 1.0

failures = []
lines = [f"Logs: {args.logs}", ""]


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def finish():
    verdict = "FAIL" if failures else "PASS"
    lines.extend([""] + [f"FAIL: {message}" for message in failures] + [f"{verdict}: {len(failures)} failed"])
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("Bench figures\n" + "\n".join(lines) + "\n")
    print(f"Report written to {args.out}")
    print(f"{verdict}: bench figures, {len(failures)} failed")
    sys.exit(1 if failures else 0)


# Name the runs
with open(args.design) as handle:
    plusargs = json.load(handle)["bench"]["plusargs"]
runs = [",".join(word.lstrip("+") for word in entry.split()) for entry in plusargs]
workloads = [run for run in runs if "workload" in run]
if len(workloads) != 1:
    fail(f"{len(workloads)} runs are named as the workload, not one")
print(f"{len(runs)} runs expected in {args.logs}", flush=True)

# Read each run's figures
figures = {}
for run in runs:
    path = os.path.join(args.logs, f"run.{run}.log")
    if not os.path.isfile(path):
        fail(f"log {path} is missing")
        continue
    figures[run] = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
            if not match:
                fail(f"{path}: figure line not understood: {line.strip()}")
                continue
            name, value = match.groups()
            if name in figures[run]:
                fail(f"{path}: {name} is printed twice")
            figures[run][name] = float(value)
    print(f"{run}: " + ", ".join(f"{name} {value:g}" for name, value in figures[run].items()), flush=True)
extra = sorted(name for name in os.listdir(args.logs) if name.startswith("run.") and name.endswith(".log")
               and name[4:-4] not in runs) if os.path.isdir(args.logs) else []
if extra:
    lines.append("Not read, since the design description names no such run: " + ", ".join(extra))

# Check the latency
lines.append(f"{'run':44} {'latency_cycles':>15} {'samples_per_cycle':>18}")
latencies = set()
for run in runs:
    if run not in figures:
        continue
    latency = figures[run].get("latency_cycles")
    throughput = figures[run].get("samples_per_cycle")
    if latency is None:
        fail(f"run {run} prints no latency_cycles")
    else:
        latencies.add(latency)
        if latency != int(latency):
            fail(f"run {run}: latency_cycles {latency:g} is not a whole number")
        if latency > LATENCY_MAX:
            fail(f"run {run}: latency_cycles {latency:g} is above {LATENCY_MAX}")
    lines.append(f"{run:44} {'none' if latency is None else f'{latency:g}':>15} {'' if throughput is None else f'{throughput:.4f}':>18}")
if len(latencies) > 1:
    fail(f"latency_cycles differs between runs: {', '.join(f'{value:g}' for value in sorted(latencies))}")
elif latencies and max(latencies) <= LATENCY_MAX:
    print(f"PASS: latency_cycles {max(latencies):g} in every run, bound {LATENCY_MAX}")

# Check the throughput
for run in workloads:
    if run not in figures:
        continue
    throughput = figures[run].get("samples_per_cycle")
    if throughput is None:
        fail(f"workload run {run} prints no samples_per_cycle")
    elif throughput < SAMPLES_PER_CYCLE_MIN:
        fail(f"workload run {run}: samples_per_cycle {throughput:.4f} is below {SAMPLES_PER_CYCLE_MIN}")
    else:
        print(f"PASS: samples_per_cycle {throughput:.4f} in {run}, at least {SAMPLES_PER_CYCLE_MIN}")
lines.append("")
lines.append(f"Bounds: latency_cycles at most {LATENCY_MAX} and equal in every run, samples_per_cycle of the workload at least {SAMPLES_PER_CYCLE_MIN}")
finish()
