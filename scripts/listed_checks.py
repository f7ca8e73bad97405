#!/usr/bin/env python3
# Failed report lines against the project's rows

import argparse
import sys

parser = argparse.ArgumentParser(
    description="Hold the failed lines of a project report to the project's own rows of a pending list.")
parser.add_argument("--pending", required=True, help="pending list, whose project rows have a key without a colon")
parser.add_argument("--lines", required=True,
                    help="a project report whose failures are its lines FAIL: TEXT, and whose last such line is the tally")
parser.add_argument("--key", required=True, help="the rows' key, such as outline_ballarat_dpd_1250")
args = parser.parse_args()

ACCEPTS = 'accepts: "'


def stop(message):
    print(f"LISTED CHECKS FAIL: {message}", flush=True)
    sys.exit(1)


# Read the rows of the key
# Each row's reason ends with accepts: "TEXT", the text of the one failed line that it covers.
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
