#!/usr/bin/env python3
# Released database check

import argparse
import hashlib
import re
import sys

COLUMNS = ["level", "status", "sha256", "run"]
STATUSES = ("released", "superseded", "planned")


def fail(message):
    print(f"check_release_def: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_path", required=True)
arguments = parser.parse_args()
table = arguments.table
level = arguments.level

# Read the table, every row checked, with its line number
try:
    with open(table) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
except OSError as error:
    fail(f"cannot read {table} ({error.strerror})")
if not lines or lines[0][1].split("\t") != COLUMNS:
    fail(f"{table} does not begin with the columns {', '.join(COLUMNS)}")
rows = []
for number, line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        fail(f"{table} line {number} is not a level, a status, a sha256 and a run: {line!r}")
    row_level, status, digest, run = fields
    if not re.fullmatch(r"[a-z][a-z0-9_]*", row_level):
        fail(f"{table} line {number}: {row_level!r} is not a level name")
    if status not in STATUSES:
        fail(f"{table} line {number}: status {status!r} is not one of {', '.join(STATUSES)}")
    if status == "planned" and digest != "none":
        fail(f"{table} line {number}: a planned row has the sha256 none, not {digest!r}")
    if status != "planned" and not re.fullmatch(r"[0-9a-f]{64}", digest):
        fail(f"{table} line {number}: {digest!r} is not a full sha256 in lower case")
    if not run.strip():
        fail(f"{table} line {number} names no run")
    rows.append({"line": number, "level": row_level, "status": status, "sha256": digest, "run": run})

# Find the level's rows; a level has one released DEF at most
own = [row for row in rows if row["level"] == level]
if not own:
    fail(f"{table} has no row for level {level}")
released = [row for row in own if row["status"] == "released"]
if len(released) > 1:
    fail(f"{table} gives level {level} {len(released)} released rows, on lines "
         f"{', '.join(str(row['line']) for row in released)}, and one at most may be released")

# Hash the rebuilt DEF
digest = hashlib.sha256()
try:
    with open(arguments.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
except OSError as error:
    fail(f"cannot read {arguments.def_path} ({error.strerror})")
built = digest.hexdigest()

# Compare with the released row alone. A superseded or planned row never matches.
if released and built == released[0]["sha256"]:
    print(f"check_release_def: {arguments.def_path} has sha256 {built}, equal to level {level} of {released[0]['run']}",
          flush=True)
    sys.exit(0)
old = [row for row in own if row["status"] == "superseded" and row["sha256"] == built]
if old:
    fail(f"{arguments.def_path} has sha256 {built}, that of the superseded row of level {level} on line {old[0]['line']} "
         f"({old[0]['run']}), which is no longer released"
         + (f"; the released one is {released[0]['sha256']} of {released[0]['run']}" if released else ""))
if released:
    fail(f"{arguments.def_path} has sha256 {built}, not {released[0]['sha256']} of {released[0]['run']}: "
         f"level {level}'s released database was not rebuilt byte for byte")
others = [f"a {row['status']} row on line {row['line']} ({row['run']})" for row in own]
others = ", ".join(others[:-1]) + " and " + others[-1] if len(others) > 1 else others[0]
fail(f"{table} pins no released DEF of level {level}, only {others}, so {arguments.def_path} with sha256 {built} "
     f"matches none")
