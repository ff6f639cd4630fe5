#!/bin/bash
# ----------------------------------------------------------------------------
# run_models.sh : build and check the Murphi protocol models
# ----------------------------------------------------------------------------

set -u

usage() {
    echo "usage: run_models.sh [--bug | --variants] [--out DIR]" >&2
    exit 2
}

SET=pass
OUT=build/model
while [ $# -gt 0 ]; do
    case "$1" in
        --bug)      SET=bug ;;
        --variants) SET=variants ;;
        --out)      shift; [ $# -gt 0 ] || usage; OUT="$1" ;;
        *)          usage ;;
    esac
    shift
done

HERE=$(cd "$(dirname "$0")" && pwd)
THREADS=4
LIMIT=300

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$OUT" || exit 1

# ----------------------------------------------------------------------------
# Runs: name, model, constant overrides, expected outcome
# ----------------------------------------------------------------------------

# The expected outcome is "pass" or the text of the property that must fail.
case "$SET" in
    pass)
        RUNS=(
            "message|pre_message||pass"
            "pipeline|pre_tag_pipeline||pass"
        ) ;;
    bug)
        RUNS=(
            "message_bug|pre_message|BUG=1|replay into a busy load-store entry"
            "pipeline_bug|pre_tag_pipeline|BUG=1,EXACT_LATENCY=0|state after the freeze point equals the port-order reference"
        ) ;;
    variants)
        RUNS=(
            "message_item2|pre_message|CMPL_IDLE_ALL=0|completion after the cut"
            "message_cut|pre_message|BUG=2|data in program order"
            "message_store|pre_message|BUG=3|data in program order"
            "message_item4|pre_message|BUG=4|every load and the store complete"
            "pipeline_latency|pre_tag_pipeline|BUG=1|state follows the reference three cycles late"
            "pipeline_gate|pre_tag_pipeline|BUG=2,EXACT_LATENCY=0|state after the freeze point equals the port-order reference"
        ) ;;
esac

SUMMARY="$OUT/summary_$SET.txt"
printf "%-18s %-18s %-30s %10s %12s %8s  %s\n" \
    run model overrides states rules seconds result > "$SUMMARY"
STATUS=0

for run in "${RUNS[@]}"; do
    IFS='|' read -r name model overrides expect <<< "$run"
    src="$HERE/$model.m"
    work="$OUT/$name"
    mkdir -p "$work"

    # constant overrides
    cp "$src" "$work/model.m" || exit 1
    for pair in ${overrides//,/ }; do
        key=${pair%%=*}
        value=${pair#*=}
        if ! grep -q "^  $key *: *[0-9]*;" "$work/model.m"; then
            echo "FAIL: $name: constant $key not found in $model.m" >&2
            STATUS=1
            continue 2
        fi
        sed -i "s/^\(  $key *: *\)[0-9]*;/\1$value;/" "$work/model.m"
    done

    # generate, compile and run
    if ! rumur --threads "$THREADS" --deadlock-detection off \
            --output "$work/model.c" "$work/model.m" > "$work/rumur.log" 2>&1; then
        echo "FAIL: $name: rumur failed, see $work/rumur.log" >&2
        STATUS=1
        continue
    fi
    if ! cc -O2 -mcx16 -pthread -o "$work/verifier" "$work/model.c" \
            > "$work/cc.log" 2>&1; then
        echo "FAIL: $name: compile failed, see $work/cc.log" >&2
        STATUS=1
        continue
    fi
    start=$(date +%s.%N)
    timeout "$LIMIT" "$work/verifier" > "$work/verifier.log" 2>&1
    code=$?
    end=$(date +%s.%N)
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    log="$work/verifier.log"

    # parse the verifier's summary
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -1)
    rules=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' "$log" | tail -1)
    result=FAIL
    if [ "$code" -eq 124 ]; then
        reason="time-out after $LIMIT s"
    elif [ -z "$states" ]; then
        reason="no state count in $log"
    elif [ "$expect" = pass ]; then
        covers=$(grep -c '^cover ' "$work/model.m")
        hits=$(grep -c 'cover ".*" hit [1-9][0-9]* times' "$log")
        if [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
            reason="error found, see $log"
        elif [ "$hits" -ne "$covers" ]; then
            reason="$hits of $covers cover properties hit"
        else
            result=PASS
            reason="no error, $covers of $covers covers hit"
        fi
    else
        if grep -q 'No error found' "$log"; then
            reason="seeded fault not caught"
        elif grep -q "$expect" "$log"; then
            result=CAUGHT
            reason="fails: $expect"
        else
            reason="fails for another reason, see $log"
        fi
    fi
    [ "$result" = FAIL ] && STATUS=1

    printf "%-18s %-18s %-30s %10s %12s %8s  %s\n" \
        "$name" "$model" "${overrides:--}" "${states:--}" "${rules:--}" \
        "$seconds" "$result ($reason)" >> "$SUMMARY"
done

cat "$SUMMARY"
if [ "$STATUS" -ne 0 ]; then
    echo "model: FAIL ($SET)"
else
    echo "model: OK ($SET)"
fi
exit "$STATUS"
