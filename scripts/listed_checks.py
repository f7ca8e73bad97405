#!/usr/bin/env python3
# Failed sign-off checks against the project's rows

import argparse
import json
import sys

parser = argparse.ArgumentParser(
    description="Hold the failed checks of a sign-off report to the project's own rows of a pending list.")
parser.add_argument("--pending", required=True, help="pending list, whose project rows have a key without a colon")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--report", help="report.json of a sign-off run")
source.add_argument("--lines", help="a project report whose failures are its lines FAIL: TEXT, and whose last such line is the tally")
parser.add_argument("--check", help="with --report, the one check that the rows may cover, such as lock")
parser.add_argument("--key", required=True, help="the rows' key, such as lock_ballarat_dpd")
args = parser.parse_args()
if args.report and not args.check:
    parser.error("--report needs --check")

ACCEPTS = 'accepts: "'


def stop(message):
    print(f"LISTED CHECKS FAIL: {message}", flush=True)
    sys.exit(1)


# Read the rows of the key
# Each row's reason ends with accepts: "TEXT", the text of the one failed item that it covers.
rows = []
with open(args.pending) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key != args.key:
            continue
        accepted = ""
        if reason.count(ACCEPTS) == 1 and reason.endswith('"'):
            accepted = reason[reason.index(ACCEPTS) + len(ACCEPTS):-1]
        if not accepted.strip():
            stop(f"{args.pending} line {number}: row {key} carries no accepted line, which ends its reason as"
                 f" {ACCEPTS}TEXT\"")
        rows.append(accepted)
print(f"listed checks: {len(rows)} rows of {args.key} in {args.pending}", flush=True)

# Hold a project report's failed lines to the rows
# Every FAIL: line but the last, which counts them, is one failure, and its text must be a row's accepted line.
if args.lines:
    try:
        with open(args.lines) as handle:
            text = [line.rstrip("\n") for line in handle]
    except OSError as error:
        stop(f"{args.lines} can't be read: {error.strerror}")
    failed = [line[len("FAIL: "):] for line in text if line.startswith("FAIL: ")]
    if failed:
        tally = failed.pop()
        if not tally.startswith(f"{len(failed)} failed"):
            stop(f"{args.lines} ends its failures with \"FAIL: {tally}\", not with their count, {len(failed)}")
    elif not any(line.startswith("PASS: ") for line in text):
        stop(f"{args.lines} holds neither a PASS: nor a FAIL: line, so the report did not finish")
    for line in failed:
        if line not in rows:
            stop(f"{args.lines} failed on \"{line}\", which no row of {args.key} accepts")
        print(f"listed miss: {args.lines} failed on \"{line}\", row {args.key}", flush=True)
    for accepted in rows:
        if accepted not in failed:
            stop(f"the row of {args.key} that accepts \"{accepted}\" covers no failure of {args.lines}, so it must be removed")
    print(f"LISTED CHECKS PASS: {args.lines} has {len(failed)} failures, each in a row of {args.key}", flush=True)
    sys.exit(0)

# Read the report
try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    checks = report["checks"]
except (OSError, ValueError, KeyError, TypeError) as error:
    stop(f"{args.report} can't be read: {error}")
print(f"listed checks: {args.report}, verdict {verdict}", flush=True)

# Allow no failure outside the check
for name, check in checks.items():
    status = check.get("status") if isinstance(check, dict) else None
    if status is None:
        stop(f"{args.report}: check {name} has no status")
    if status in ("fail", "error") and name != args.check:
        stop(f"check {name} is {status}, and only {args.check} may fail under the rows of {args.key}")

# Match every failed item of the check to a row and every row to an item
check = checks.get(args.check)
if check is None:
    if rows:
        stop(f"{args.report} did not run {args.check}, so the rows of {args.key} can't be judged")
    print(f"LISTED CHECKS PASS: {args.check} was not run and no row of {args.key} stands", flush=True)
    sys.exit(0)
failed = [item for item in check.get("items", []) if item.get("status") in ("fail", "error")]
if check["status"] in ("fail", "error") and not failed:
    stop(f"check {args.check} is {check['status']}, but none of its items failed")
used = set()
for item in failed:
    text = item.get("text", "")
    if text not in rows:
        stop(f"item {item.get('name')} of {args.check} failed on \"{text}\", which no row of {args.key} accepts")
    used.add(text)
    print(f"listed miss: {args.check} item {item.get('name')} failed on \"{text}\", row {args.key}", flush=True)
for accepted in rows:
    if accepted not in used:
        stop(f"the row of {args.key} that accepts \"{accepted}\" covers no failed item, so it must be removed")
if failed:
    print(f"LISTED CHECKS PASS: verdict {verdict}, and the only failed check, {args.check}, has {len(failed)} failed"
          f" items that stand in {args.pending}", flush=True)
else:
    print(f"LISTED CHECKS PASS: verdict {verdict}, {args.check} passed and no row of {args.key} stands", flush=True)
