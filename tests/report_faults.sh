#!/usr/bin/env bash
# Clock, threshold and metric loop reports against bad inputs

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/reports/faults}
PLACED=${PLACED:-build/giau_pacd/3_place.def}
TREE=${1:-build/giau_pacd/4_cts.def}
ROUTED=${ROUTED:-build/giau_pacd/6_final.def}
SPEF_DIR=${SPEF_DIR:-build/signoff/giau_pacd/parasitics}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
SDC_FUNC=${SDC_FUNC:-constraints/giau_pacd_func.sdc}
# The constraints take the grade's core_clk period; make sets it, and the 1g10 grade's 909 ps stands otherwise
CORE_PERIOD_PS=${CORE_PERIOD_PS:-909}
export PLATFORM_DIR SDC_FUNC CORE_PERIOD_PS
cases=tests/cases/reports
passed=0
failed=0
start=$SECONDS
rm -rf "$OUT"
mkdir -p "$OUT"

# Run one case, which must end with the exit status named and print every line given
expect() {
    local name=$1 want=$2
    shift 2
    local log=$OUT/$name.log
    local command=()
    while [ $# -gt 0 ] && [ "$1" != -- ]; do
        command+=("$1")
        shift
    done
    shift
    echo "report faults: running $name"
    "${command[@]}" > "$log" 2>&1
    local status=$?
    local problems=()
    if [ "$want" = fail ] && [ $status -eq 0 ]; then
        problems+=("exit 0")
    elif [ "$want" = pass ] && [ $status -ne 0 ]; then
        problems+=("exit $status")
    fi
    local line
    for line in "$@"; do
        grep -q -F -- "$line" "$log" || problems+=("no line '$line'")
    done
    if [ ${#problems[@]} -eq 0 ]; then
        echo "pass  $name: gives $want as it must (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $(IFS=';'; echo "${problems[*]}"), see $log"
        failed=$((failed + 1))
    fi
}

# Clock report on a design with no tree, on a missing one, and with a skew limit of 10 ps, which binds
# core_clk alone
expect clock_no_tree fail env REPORT_DIR="$OUT/clock_no_tree" bash scripts/clock_report.sh "$PLACED" -- \
    "clock report: SS FAIL" "clock report: FF FAIL" "clock report: fab_clk SS FAIL" "clock report: fab_clk FF FAIL" \
    "FAIL  no clock tree: core_clk reaches its sinks through no buffer or inverter" \
    "FAIL  no clock tree: fab_clk reaches its sinks through no buffer or inverter"
expect clock_no_layout fail env REPORT_DIR="$OUT/clock_no_layout" bash scripts/clock_report.sh "$OUT/absent.def" -- \
    "clock report: SS FAIL, the run ended with exit 1 and no verdict" \
    "clock report: fab_clk FF FAIL, the run ended with exit 1 and no verdict" "clock report: 0 passed, 4 failed"
expect clock_skew_10ps fail env REPORT_DIR="$OUT/clock_skew_10ps" CLOCK_SKEW_LIMIT_PS=10 \
    bash scripts/clock_report.sh "$TREE" -- \
    "clock report: SS FAIL" "clock report: FF FAIL" "FAIL  skew" "ps, at most 10 ps" \
    "clock report: fab_clk SS pass" "clock report: fab_clk FF pass" "clock report: 2 passed, 2 failed"

# A clock that the script doesn't know
expect clock_unknown fail env REPORT_CLOCK=ref_clk REPORT_CORNER=SS REPORT_DEF="$TREE" \
    timeout 1200 openroad -no_splash -threads 2 -exit scripts/clock_report.tcl -- \
    "REPORT_CLOCK is ref_clk, not core_clk or fab_clk"

# Threshold share of a DEF with too many SLVT cells, and of one whose SLVT cells are mostly fill
expect slvt_over fail python3 scripts/slvt_share.py "$cases/slvt_over.def" -- \
    "FAIL  SLVT 30.0% of 10 cells, at most 28%"
expect slvt_within pass python3 scripts/slvt_share.py "$cases/slvt_within.def" -- \
    "pass  SLVT 20.0% of 10 cells, at most 28%" "1 TAPCELL_ASAP7_75t_SL"

# Metric loop at a period of 500 ps
expect metric_500ps fail env METRIC_REPORT="$OUT/metric_500ps.rpt" METRIC_PERIOD_PS=500 REPORT_DEF="$TREE" \
    timeout 1200 openroad -no_splash -threads 4 -exit scripts/metric_loop.tcl -- \
    "period       500.0 ps" "FAIL  worst slack -" "metric loop SS: FAIL"

# Metric loop with a multicycle path and a false path on it
expect metric_exceptions fail env METRIC_REPORT="$OUT/metric_exceptions.rpt" METRIC_EXTRA_SDC="$cases/loop_exceptions.sdc" \
    REPORT_DEF="$TREE" timeout 1200 openroad -no_splash -threads 4 -exit scripts/metric_loop.tcl -- \
    "FAIL  160 endpoints are not timed as one plain cycle" \
    "FAIL  222 of the leaf states behind the choice logic have no timed path through it" "metric loop SS: FAIL"

# Clock report and metric loop on a SPEF that leaves out every tenth net
for corner in SS FF; do
    if ! python3 $cases/drop_nets.py "$SPEF_DIR/$corner.spef" "$OUT/dropped_$corner.spef"; then
        echo "FAIL  no SPEF at $corner to leave nets out of"
        failed=$((failed + 1))
    fi
done
expect clock_unannotated fail env REPORT_DIR="$OUT/clock_unannotated" bash scripts/clock_report.sh "$ROUTED" \
    --spef-ss "$OUT/dropped_SS.spef" --spef-ff "$OUT/dropped_FF.spef" -- \
    "clock report: SS FAIL" "clock report: FF FAIL" "clock report: fab_clk SS FAIL" "clock report: fab_clk FF FAIL" \
    "tree nets have no parasitics in the SPEF"
expect metric_unannotated fail env METRIC_REPORT="$OUT/metric_unannotated.rpt" REPORT_DEF="$ROUTED" \
    REPORT_SPEF="$OUT/dropped_SS.spef" timeout 1200 openroad -no_splash -threads 4 -exit scripts/metric_loop.tcl -- \
    "nets of the worst paths have no parasitics in the SPEF" "metric loop SS: FAIL"

echo "report faults: $((SECONDS - start)) s"
echo "report faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
