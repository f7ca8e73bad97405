#!/usr/bin/env python3
# Failed bench runs against the pending rows

import argparse
import fnmatch
import sys

parser = argparse.ArgumentParser(description="Hold the failed runs of a bench folder to the rows of a pending list.")
parser.add_argument("--pending", required=True, help="pending list, one row NAME:CHECK[:ITEM] and its reason")
parser.add_argument("--key", required=True, help="NAME:CHECK whose rows cover the runs, such as ballarat_dpd_1250:bench")
parser.add_argument("--verdicts", required=True, help="one line a run: its name and pass or FAIL")
args = parser.parse_args()

# Read the rows of the key
# A row's item is run/NAME of the sign-off, with * allowed; rows of other names or checks are left alone.
rows = {}
with open(args.pending) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#") or line == "*":
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if ":".join(parts[:2]) != args.key:
            continue
        if len(parts) != 3 or not parts[2].startswith("run/"):
            print(f"FAIL: {args.pending} line {number}: row {key} names no run", flush=True)
            sys.exit(1)
        rows[parts[2][len("run/"):]] = reason.strip()

# Read the verdicts
runs = []
with open(args.verdicts) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 2 or words[1] not in ("pass", "FAIL"):
            print(f"FAIL: {args.verdicts}: unread line {line.rstrip()!r}", flush=True)
            sys.exit(1)
        runs.append(words)
if not runs:
    print(f"FAIL: {args.verdicts} holds no run", flush=True)
    sys.exit(1)

# Match every failed run to a row and every row to a failed run
failures = 0
used = set()
for name, verdict in runs:
    patterns = [pattern for pattern in rows if fnmatch.fnmatchcase(name, pattern)]
    if verdict == "pass":
        continue
    if patterns:
        used.update(patterns)
        print(f"listed miss: {name} failed, pending row {args.key}:run/{patterns[0]}", flush=True)
    else:
        print(f"FAIL: {name} failed and no pending row of {args.key} covers it", flush=True)
        failures += 1
for pattern in sorted(set(rows) - used):
    print(f"FAIL: pending row {args.key}:run/{pattern} covers no failed run, so it must be removed", flush=True)
    failures += 1

listed = sum(1 for name, verdict in runs if verdict == "FAIL")
passed = len(runs) - listed
if failures:
    print(f"LISTED MISSES FAIL: {failures} failed runs or rows unmatched, {passed} of {len(runs)} runs passed")
    sys.exit(1)
print(f"LISTED MISSES PASS: {passed} of {len(runs)} runs passed, {listed} failed runs stand in {args.pending}")
