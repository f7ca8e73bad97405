#!/usr/bin/env python3
# Failed bench runs against the pending rows

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description="Hold the failed runs of a bench folder to the rows of a pending list.")
parser.add_argument("--pending", required=True, help="pending list, one row NAME:CHECK[:ITEM] and its reason")
parser.add_argument("--key", required=True, help="NAME:CHECK whose rows cover the runs, such as ballarat_dpd_1250:bench")
parser.add_argument("--verdicts", required=True, help="one line a run: its name and pass or FAIL")
parser.add_argument("--logs", required=True, help="folder of the runs' logs, run.NAME.log each")
args = parser.parse_args()

ACCEPTS = 'accepts: "'
MISMATCH = re.compile(r"MISMATCH at \d+ ps: (.*)")
TALLY = re.compile(r"(\d+) mismatches")


# Find why a failed run's log does not stand under an accepted line
# Every mismatch counts, the shown ones must be all of them, and the bench must have reached its own end.
def log_problem(path, accepted):
    if not os.path.isfile(path):
        return f"its log {path} is missing"
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    messages = [match.group(1) for match in map(MISMATCH.fullmatch, lines) if match]
    if not messages:
        return f"it failed without a MISMATCH line in {path} (a crash, a time-out or no BENCH PASS)"
    others = [message for message in messages if message != accepted]
    if others:
        return f"it failed on \"{others[0]}\" ({len(others)} of {len(messages)} mismatch lines other than the accepted one)"
    if len(lines) < 2 or lines[-1] != "BENCH FAIL" or not TALLY.fullmatch(lines[-2]):
        return f"{path} does not end in the bench's mismatch count and BENCH FAIL, so the run did not finish as the bench ends it"
    counted = int(TALLY.fullmatch(lines[-2]).group(1))
    if counted != len(messages):
        return f"the bench counted {counted} mismatches and {path} shows {len(messages)}, so some are not seen"
    return ""


# Read the rows of the key
# A row's item is run/NAME of the sign-off, with * allowed; rows of other names or checks are left alone. Its reason
# ends with accepts: "MESSAGE", the one mismatch message that a run may fail on; the message runs to the row's last
# quote, so it may hold quotes.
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
        accepted = ""
        if reason.count(ACCEPTS) == 1 and reason.endswith('"'):
            accepted = reason[reason.index(ACCEPTS) + len(ACCEPTS):-1]
        if not accepted.strip():
            print(f"FAIL: {args.pending} line {number}: row {key} carries no accepted line, which ends its reason as"
                  f" {ACCEPTS}MESSAGE\"", flush=True)
            sys.exit(1)
        rows[parts[2][len("run/"):]] = accepted
print(f"listed misses: {len(rows)} rows of {args.key} in {args.pending}", flush=True)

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

# Match every failed run to a row that accepts its mismatches, and every row to a failed run
failures = 0
used = set()
for name, verdict in runs:
    patterns = [pattern for pattern in rows if fnmatch.fnmatchcase(name, pattern)]
    if verdict == "pass":
        continue
    if not patterns:
        print(f"FAIL: {name} failed and no pending row of {args.key} covers it", flush=True)
        failures += 1
        continue
    used.update(patterns)
    log = os.path.join(args.logs, f"run.{name}.log")
    problems = {pattern: log_problem(log, rows[pattern]) for pattern in patterns}
    standing = [pattern for pattern in patterns if not problems[pattern]]
    if standing:
        print(f"listed miss: {name} failed on \"{rows[standing[0]]}\" alone, pending row {args.key}:run/{standing[0]}", flush=True)
    else:
        pattern = patterns[0]
        print(f"FAIL: {name} failed and pending row {args.key}:run/{pattern} does not hold it: {problems[pattern]};"
              f" the row accepts \"{rows[pattern]}\"", flush=True)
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
