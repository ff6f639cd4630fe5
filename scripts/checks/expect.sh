#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# expect.sh : run a check on a test case and require its verdict
# ----------------------------------------------------------------------------
# expect.sh NAME pass|fail PATTERN LOG COMMAND...
# A fail case counts only if the check exits non-zero, prints FAIL and the
# log holds PATTERN, so that a missing tool or file does not pass for it.
set -u
name=$1
expect=$2
pattern=$3
log=$4
shift 4

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
result=$(grep -E '^[a-z_]+: (PASS|FAIL)' "$log" | tail -n 1)

if [ "$expect" = fail ] && [ $status -ne 0 ] && [[ $result == *": FAIL"* ]] && grep -qF -- "$pattern" "$log"; then
    echo "selftest $name: ok, failed as it must: ${result#*: }"
    exit 0
fi
if [ "$expect" = pass ] && [ $status -eq 0 ] && [[ $result == *": PASS"* ]] && grep -qF -- "$pattern" "$log"; then
    echo "selftest $name: ok, passed as it must: ${result#*: }"
    exit 0
fi
echo "selftest $name: WRONG, expected $expect with '$pattern', got exit $status: ${result:-no result line} (log $log)"
exit 1
