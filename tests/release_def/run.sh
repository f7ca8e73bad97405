#!/bin/sh
# Released database check on its bad inputs

cd "$(dirname "$0")/../.." || exit 1
here=tests/cases/release_def
work=build/tests/release_def

# RELEASE_DEF_CHECK names another copy of the check, such as one that never stops
check="python3 ${RELEASE_DEF_CHECK:-scripts/check_release_def.py}"
table=flow/released_defs.tsv
failed=0
cases=0

# Run one case and hold its exit status and last line to the expected ones
# Arguments: case name, expected exit status, expected last line, then the check's arguments
run_case() {
  name=$1
  expected_status=$2
  expected_line=$3
  shift 3
  cases=$((cases + 1))
  output=$($check "$@" 2>&1)
  status=$?
  last=$(printf '%s\n' "$output" | tail -n 1)
  if [ "$status" -ne "$expected_status" ]; then
    echo "FAIL: case $name exited with $status, not $expected_status"
    printf '%s\n' "$output" | sed 's/^/  /'
    failed=$((failed + 1))
  elif [ "$last" != "$expected_line" ]; then
    echo "FAIL: case $name ended on another line"
    echo "  seen:     $last"
    echo "  expected: $expected_line"
    failed=$((failed + 1))
  else
    echo "case $name: exit $status on its line"
  fi
}

# Make the broken tables
rm -rf "$work"
mkdir -p "$work"
sed 's/\t07e5f0e9/\t7e5f0e9/' $table > $work/short.tsv
sed 's/\tsuperseded\t/\tretired\t/' $table > $work/status.tsv
sed '/^ballarat_dpd_eco1\t/p' $table > $work/twice.tsv
sed 's/^level\tstatus\tsha256\trun$/grade\tsha256\trun/' $table > $work/columns.tsv

# Another DEF for each level of the table
run_case grade_1125 1 \
  "check_release_def: $here/outline.def has sha256 179d39a01ee6a731890428d00a0aa6ac3124cef94eacadc8ae26a1ee29191c74, not 07e5f0e94a2f24b9115291e7b40a6711c05a56a0da227f937d4a1b9d2e74a3e7 of release 1.4, make signoff at 4f750c5: level ballarat_dpd's released database was not rebuilt byte for byte" \
  --table $table --level ballarat_dpd --def $here/outline.def
run_case grade_1250 1 \
  "check_release_def: $here/outline.def has sha256 179d39a01ee6a731890428d00a0aa6ac3124cef94eacadc8ae26a1ee29191c74, not 679a3546594bebe2da3f53bea6db0bb4cd26b0fdffc29917325e6f335bade2e5 of release 1.4, make GRADE=1250 signoff at 4f750c5: level ballarat_dpd_1250's released database was not rebuilt byte for byte" \
  --table $table --level ballarat_dpd_1250 --def $here/outline.def
run_case eco1 1 \
  "check_release_def: $here/outline.def has sha256 179d39a01ee6a731890428d00a0aa6ac3124cef94eacadc8ae26a1ee29191c74, not 177a46757cd939a51b3fd5150090f80d6bb781dee8b5b5d88d56cc18fead2e92 of saturation store after ring resets, make eco1 at 486d4cf: level ballarat_dpd_eco1's released database was not rebuilt byte for byte" \
  --table $table --level ballarat_dpd_eco1 --def $here/outline.def
run_case k3 1 \
  "check_release_def: $here/outline_k3.def has sha256 29df84a29d24685ffaf54eb30e38fc1ca6921ce80b62ef55ea4a7ed80503bdb9, not 5865600d39411e680b5e53d76d386f8782b9fcec434362ad8b010b8bc178eeb5 of saturation store after ring resets, make LEVEL=ballarat_dpd_k3 final at 486d4cf: level ballarat_dpd_k3's released database was not rebuilt byte for byte" \
  --table $table --level ballarat_dpd_k3 --def $here/outline_k3.def

# A superseded row that the DEF matches, beside a released one, and the released one itself
run_case superseded 1 \
  "check_release_def: $here/outline_k3.def has sha256 29df84a29d24685ffaf54eb30e38fc1ca6921ce80b62ef55ea4a7ed80503bdb9, that of the superseded row of level ballarat_dpd_k3 on line 3 (the outline of the derivative, as an older release), which is no longer released; the released one is 179d39a01ee6a731890428d00a0aa6ac3124cef94eacadc8ae26a1ee29191c74 of the outline of the block, as a renewed release" \
  --table $here/superseded.tsv --level ballarat_dpd_k3 --def $here/outline_k3.def
run_case released 0 \
  "check_release_def: $here/outline.def has sha256 179d39a01ee6a731890428d00a0aa6ac3124cef94eacadc8ae26a1ee29191c74, equal to level ballarat_dpd_k3 of the outline of the block, as a renewed release" \
  --table $here/superseded.tsv --level ballarat_dpd_k3 --def $here/outline.def

# A level without rows, and a missing DEF
run_case no_level 1 \
  "check_release_def: $table has no row for level ballarat_dpd_k3_eco2" \
  --table $table --level ballarat_dpd_k3_eco2 --def $here/outline_k3.def
run_case no_def 1 \
  "check_release_def: cannot read $work/none.def (No such file or directory)" \
  --table $table --level ballarat_dpd --def $work/none.def

# Broken tables
run_case short_hash 1 \
  "check_release_def: $work/short.tsv line 11: '7e5f0e94a2f24b9115291e7b40a6711c05a56a0da227f937d4a1b9d2e74a3e7' is not a full sha256 in lower case" \
  --table $work/short.tsv --level ballarat_dpd_1250 --def $here/outline.def
run_case unknown_status 1 \
  "check_release_def: $work/status.tsv line 13: status 'retired' is not one of released, superseded, planned" \
  --table $work/status.tsv --level ballarat_dpd --def $here/outline.def
run_case two_released 1 \
  "check_release_def: $work/twice.tsv gives level ballarat_dpd_eco1 2 released rows, on lines 17, 18, and one at most may be released" \
  --table $work/twice.tsv --level ballarat_dpd_eco1 --def $here/outline.def
run_case grade_columns 1 \
  "check_release_def: $work/columns.tsv does not begin with the columns level, status, sha256, run" \
  --table $work/columns.tsv --level ballarat_dpd --def $here/outline.def

# Verdict
if [ $failed -ne 0 ]; then
  echo "RELEASE DEF TESTS FAIL: $failed of $cases cases"
  exit 1
fi
echo "RELEASE DEF TESTS PASS: $cases cases, each with its exit status and line"
