#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_flow.sh : flow checks on the placed database
# ----------------------------------------------------------------------------
set -uo pipefail

odb=$1
log=$2
legal=${3:-}
mkdir -p "$(dirname "$log")"

CHECK_ODB=$odb CHECK_LEGAL=$legal openroad -threads 8 -exit -no_init scripts/check_flow.tcl > "$log" 2>&1
status=$?
grep '^check_flow' "$log"

# Warnings between the markers name objects that the constraints match and
# the design lacks.
if ! grep -q '^check_flow: constraints end' "$log"; then
    echo "check_flow: FAIL the constraints were not read to the end"
    exit 1
fi
unmatched=$(sed -n '/^check_flow: constraints begin/,/^check_flow: constraints end/p' "$log" \
    | grep -E 'WARNING STA-[0-9]+.*(not found|no valid objects)')
if [ -n "$unmatched" ]; then
    echo "check_flow: unmatched FAIL $(echo "$unmatched" | wc -l) constraints match nothing, first: $(echo "$unmatched" | head -1)"
    exit 1
fi
echo "check_flow: unmatched      PASS every constraint matches an object"

if [ $status -ne 0 ]; then
    echo "check_flow: FAIL (openroad exit $status, log $log)"
    exit 1
fi
echo "check_flow: PASS"
