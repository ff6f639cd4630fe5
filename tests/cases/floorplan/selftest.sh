#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh : floorplan and flow checks on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail

flow=$1
work=$2
cases=tests/cases/floorplan
rm -rf "$work"
mkdir -p "$work"
failed=0

# expect NAME pass|fail TEXT LOG COMMAND...
expect() {
    local name=$1 want=$2 text=$3 log=$4
    shift 4
    "$@" > "$log" 2>&1
    local status=$?
    local got=pass
    [ $status -ne 0 ] && got=fail
    if [ "$got" = "$want" ] && grep -qF -- "$text" "$log"; then
        echo "selftest: $name $want as expected"
    else
        echo "selftest: $name WRONG (wanted $want with '$text', got $got, log $log)"
        failed=$((failed + 1))
    fi
}

# A copy of the reports, and of the database with one fault
prepare() {
    local name=$1 mutation=$2
    mkdir -p "$work/$name"
    cp -r "$flow/reports" "$work/$name/reports"
    if [ "$mutation" = none ]; then
        cp "$flow/3_place.odb" "$work/$name/3_place.odb"
    else
        SELFTEST_IN=$flow/3_place.odb SELFTEST_OUT=$work/$name/3_place.odb MUTATION=$mutation \
            openroad -threads 4 -exit -no_init $cases/mutate.tcl > "$work/$name/mutate.log" 2>&1 \
            || { echo "selftest: $name could not be planted"; failed=$((failed + 1)); }
    fi
}

floorplan() {
    local name=$1
    CHECK_ODB=$work/$name/3_place.odb CHECK_REPORTS=$work/$name/reports \
        openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl
}

prepare good none
expect good pass "check_floorplan: PASS" "$work/good.log" floorplan good

prepare macro_orient macro_orient
expect macro_orient fail "do not face each other" "$work/macro_orient.log" floorplan macro_orient

prepare pin_side pin_side
expect pin_side fail "rf_rd_data[0] on M3 away from the north edge" "$work/pin_side.log" floorplan pin_side

prepare pin_slice pin_slice
expect pin_slice fail "rf_rd_data[0] outside its span" "$work/pin_slice.log" floorplan pin_slice

prepare pin_over_bank pin_over_bank
expect pin_over_bank fail "iss_ready over u_icap" "$work/pin_over_bank.log" floorplan pin_over_bank

prepare chain_break chain_break
expect chain_break fail "breaks after" "$work/chain_break.log" floorplan chain_break

prepare chain_list none
echo "chain 99 clk_cu twelve scan_in[99] scan_out[99]" >> "$work/chain_list/reports/scan_chains.txt"
expect chain_list fail "cannot read 'chain 99" "$work/chain_list.log" floorplan chain_list

prepare outline_start none
sed -i 's/^cell area um2 .*/cell area um2                 12000.0/' "$work/outline_start/reports/outline.rpt"
expect outline_start fail "outline          FAIL" "$work/outline_start.log" floorplan outline_start

prepare no_channels none
rm "$work/no_channels/reports/channels.txt"
expect no_channels fail "missing input" "$work/no_channels.log" floorplan no_channels

prepare macro_outside macro_outside
expect flow_macro fail "outside the die" "$work/flow_macro.log" \
    scripts/check_flow.sh "$work/macro_outside/3_place.odb" "$work/macro_outside/check_flow.log"

expect flow_unmatched fail "constraints match nothing" "$work/flow_unmatched.log" \
    env CHECK_SDC=$cases/unmatched.sdc scripts/check_flow.sh "$flow/3_place.odb" "$work/unmatched_check_flow.log"

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL $failed cases wrong"
    exit 1
fi
echo "selftest: PASS every case as expected"
