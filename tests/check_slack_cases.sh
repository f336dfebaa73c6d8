#!/usr/bin/env bash
# Slack check against hand-made reports

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/slack
failures=0

# Run one case and compare its exit code
expect() {
    local want=$1 report=$2 pending=$3
    python3 scripts/check_slack.py "$cases/$report" "$cases/$pending" > /dev/null
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "pass $report with $pending: the check gives $want as it must"
    else
        echo "FAIL $report with $pending: expected $want, exit code $got"
        failures=$((failures + 1))
    fi
}

expect fail negative.rpt pending_empty
expect pass negative.rpt pending_listed
expect pass met.rpt pending_empty
expect fail met.rpt pending_listed
expect fail missing.rpt pending_empty
echo "slack check cases: $((5 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
