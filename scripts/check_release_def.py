#!/usr/bin/env python3
# Released database check

import argparse
import hashlib
import sys


def fail(message):
    print(f"check_release_def: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--def", dest="def_path", required=True)
arguments = parser.parse_args()

# Read the recorded hash of the grade
recorded = None
try:
    with open(arguments.table) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
except OSError as error:
    fail(f"cannot read {arguments.table} ({error.strerror})")
if not lines or lines[0].split("\t") != ["grade", "sha256", "run"]:
    fail(f"{arguments.table} does not begin with the columns grade, sha256, run")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 3 or len(fields[1]) != 64 or any(c not in "0123456789abcdef" for c in fields[1]):
        fail(f"{arguments.table}: row {number} is not a grade, a sha256 and a run: {line!r}")
    if fields[0] == arguments.grade:
        if recorded:
            fail(f"{arguments.table} gives grade {arguments.grade} twice")
        recorded = fields
if not recorded:
    fail(f"{arguments.table} gives no hash for grade {arguments.grade}")

# Hash the rebuilt DEF
digest = hashlib.sha256()
try:
    with open(arguments.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
except OSError as error:
    fail(f"cannot read {arguments.def_path} ({error.strerror})")
built = digest.hexdigest()

# Compare
if built != recorded[1]:
    fail(f"{arguments.def_path} has sha256 {built}, not {recorded[1]} of {recorded[2]}: "
         f"the grade's released database was not rebuilt byte for byte")
print(f"check_release_def: {arguments.def_path} has sha256 {built}, equal to {recorded[2]}")
