#!/usr/bin/env bash
# Clock reports at SS and FF

set -u
cd "$(dirname "$0")/.."

REPORT_DIR=${REPORT_DIR:-build/reports}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
SDC_FUNC=${SDC_FUNC:-constraints/giau_pacd_func.sdc}
export PLATFORM_DIR SDC_FUNC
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

# Run both corners side by side, two threads each
start=$SECONDS
for corner in SS FF; do
    spef=SPEF_$corner
    report=$REPORT_DIR/clock_$corner.rpt
    rm -f "$report"
    echo "clock report: $corner on $DEF${!spef:+ with ${!spef}}, log in $REPORT_DIR/clock_$corner.log"
    REPORT_CORNER=$corner REPORT_DEF=$DEF REPORT_SPEF=${!spef} CLOCK_REPORT=$report \
        timeout 1200 openroad -no_splash -threads 2 -exit scripts/clock_report.tcl \
        > "$REPORT_DIR/clock_$corner.log" 2>&1 &
    eval "pid_$corner=$!"
done

# Take each corner's verdict from its report; a run that left none failed
failed=0
for corner in SS FF; do
    pid=pid_$corner
    wait "${!pid}"
    status=$?
    report=$REPORT_DIR/clock_$corner.rpt
    verdict=$(tail -n 1 "$report" 2>/dev/null)
    if [ $status -eq 0 ] && [ "$verdict" = "clock report $corner: pass" ]; then
        echo "clock report: $corner pass"
    elif [ "$verdict" = "clock report $corner: FAIL" ]; then
        echo "clock report: $corner FAIL"
        grep -E '^FAIL ' "$report" | sed "s/^/clock report: $corner   /"
        failed=$((failed + 1))
    else
        echo "clock report: $corner FAIL, the run ended with exit $status and no verdict, see $REPORT_DIR/clock_$corner.log"
        grep -E '^(Error|\[ERROR)' "$REPORT_DIR/clock_$corner.log" | head -n 3 | sed "s/^/clock report: $corner   /"
        failed=$((failed + 1))
    fi
done
echo "clock report: $((SECONDS - start)) s, reports in $REPORT_DIR/clock_SS.rpt and $REPORT_DIR/clock_FF.rpt"
echo "clock report: $((2 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
