#!/usr/bin/env bash
# Routed check against hand-made reports

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/routed
failures=0
count=0

# Run one case and compare its exit code
expect() {
    local want=$1 summary=$2 log=$3 pending=$4 name=${5:-giau_pacd}
    count=$((count + 1))
    python3 scripts/check_routed.py "$cases/$summary" "$cases/$log" "$cases/$pending" "$name" > /dev/null
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "pass $summary, $log, $pending, $name: the check gives $want as it must"
    else
        echo "FAIL $summary, $log, $pending, $name: expected $want, exit code $got"
        failures=$((failures + 1))
    fi
}

expect pass met.rpt clean.log pending_empty
expect fail met.rpt dirty.log pending_empty
expect fail setup_miss.rpt clean.log pending_empty
expect pass setup_miss.rpt clean.log pending_setup
expect fail met.rpt clean.log pending_setup
expect fail missing.rpt clean.log pending_empty
expect fail setup_miss.rpt clean.log pending_setup giau_pacd-1g25
expect fail setup_miss.rpt clean.log pending_setup_other giau_pacd
expect pass setup_miss.rpt clean.log pending_setup_other giau_pacd-1g25
expect pass setup_miss.rpt clean.log pending_setup_pattern giau_pacd_s2
expect fail met.rpt clean.log pending_setup_pattern giau_pacd_s2
expect fail setup_miss.rpt clean.log pending_setup_unnamed
expect fail met.rpt clean.log pending_bad_item
expect pass met.rpt clean.log pending_signoff_row
echo "routed check cases: $((count - failures)) passed, $failures failed"
[ $failures -eq 0 ]
