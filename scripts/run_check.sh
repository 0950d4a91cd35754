#!/usr/bin/env bash
# ===========================================================================
# run_check.sh : one check, its log and its verdict line
# ===========================================================================
# Usage: scripts/run_check.sh NAME OUT_DIR COMMAND... The check passes only
# when the command exits 0 and its last verdict line is "NAME: PASS, ...".
set -uo pipefail
name=$1
out=$2
shift 2
mkdir -p "$out"
log=$out/$name.log

"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -1)

# A crash or a missing verdict is a failure, whatever the exit code.
if [[ $status -ne 0 && $verdict != "$name: FAIL"* ]]; then
  reason=$(grep -v '^\s*$' "$log" | tail -1)
  verdict="$name: FAIL, exit code $status without a verdict (${reason:-no output})"
elif [[ $status -eq 0 && $verdict != "$name: PASS"* ]]; then
  verdict="$name: FAIL, exit code 0 without a PASS line"
  status=1
fi
echo "$verdict" > "$out/$name.txt"
echo "$verdict"
exit $(( status != 0 ))
