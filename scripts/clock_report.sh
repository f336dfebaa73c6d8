#!/usr/bin/env bash
# Clock reports of core_clk and fab_clk at SS and FF

set -u
cd "$(dirname "$0")/.."

REPORT_DIR=${REPORT_DIR:-build/reports}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
SDC_FUNC=${SDC_FUNC:-constraints/giau_pacd_func.sdc}
# The constraints take the grade's core_clk period; make sets it, and the 1g10 grade's 909 ps stands otherwise
CORE_PERIOD_PS=${CORE_PERIOD_PS:-909}
export PLATFORM_DIR SDC_FUNC CORE_PERIOD_PS
DEF=
SPEF_SS=
SPEF_FF=

usage() {
    echo "usage: scripts/clock_report.sh DEF [--spef-ss SPEF] [--spef-ff SPEF]"
}

# Read the arguments
while [ $# -gt 0 ]; do
    case $1 in
        --spef-ss) SPEF_SS=${2:-}; shift 2 ;;
        --spef-ff) SPEF_FF=${2:-}; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; exit 2 ;;
        *) DEF=$1; shift ;;
    esac
done
[ -n "$DEF" ] || { usage; exit 2; }
command -v openroad > /dev/null || { echo "clock report: FAIL, no openroad on PATH"; exit 1; }
mkdir -p "$REPORT_DIR"

# Run both clocks at both corners side by side, two threads each. core_clk is judged against the
# requirements' limits; fab_clk, which they don't bound, is reported for the top-level owner.
runs="core_clk:SS core_clk:FF fab_clk:SS fab_clk:FF"
report_of() {
    local clock=$1 corner=$2
    if [ "$clock" = core_clk ]; then
        echo "$REPORT_DIR/clock_$corner"
    else
        echo "$REPORT_DIR/clock_fab_$corner"
    fi
}
start=$SECONDS
for run in $runs; do
    clock=${run%:*}
    corner=${run#*:}
    spef=SPEF_$corner
    base=$(report_of "$clock" "$corner")
    rm -f "$base.rpt"
    echo "clock report: $clock at $corner on $DEF${!spef:+ with ${!spef}}, log in $base.log"
    REPORT_CLOCK=$clock REPORT_CORNER=$corner REPORT_DEF=$DEF REPORT_SPEF=${!spef} CLOCK_REPORT=$base.rpt \
        timeout 1200 openroad -no_splash -threads 2 -exit scripts/clock_report.tcl \
        > "$base.log" 2>&1 &
    eval "pid_${clock}_$corner=$!"
done

# Take each run's verdict from its report; a run that left none failed
failed=0
for run in $runs; do
    clock=${run%:*}
    corner=${run#*:}
    pid=pid_${clock}_$corner
    wait "${!pid}"
    status=$?
    base=$(report_of "$clock" "$corner")
    label=$corner
    [ "$clock" = core_clk ] || label="$clock $corner"
    verdict=$(tail -n 1 "$base.rpt" 2>/dev/null)
    if [ $status -eq 0 ] && [ "$verdict" = "clock report $label: pass" ]; then
        echo "clock report: $label pass"
    elif [ "$verdict" = "clock report $label: FAIL" ]; then
        echo "clock report: $label FAIL"
        grep -E '^FAIL ' "$base.rpt" | sed "s/^/clock report: $label   /"
        failed=$((failed + 1))
    else
        echo "clock report: $label FAIL, the run ended with exit $status and no verdict, see $base.log"
        grep -E '^(Error|\[ERROR)' "$base.log" | head -n 3 | sed "s/^/clock report: $label   /"
        failed=$((failed + 1))
    fi
done
echo "clock report: $((SECONDS - start)) s, reports clock_SS.rpt, clock_FF.rpt (core_clk) and clock_fab_SS.rpt, clock_fab_FF.rpt (fab_clk) in $REPORT_DIR"
echo "clock report: $((4 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
