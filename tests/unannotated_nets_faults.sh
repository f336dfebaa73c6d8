#!/usr/bin/env bash
# Unannotated nets check against bad inputs

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/reports/unannotated_faults}
ROUTED=${ROUTED:-build/giau_pacd/6_final.def}
SPEF=${SPEF:-build/signoff/giau_pacd/parasitics/SS.spef}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
SDC_FUNC=${SDC_FUNC:-constraints/giau_pacd_func.sdc}
# The constraints take the grade's core_clk period; make sets it, and the 1g10 grade's 909 ps stands otherwise
CORE_PERIOD_PS=${CORE_PERIOD_PS:-909}
export PLATFORM_DIR SDC_FUNC CORE_PERIOD_PS
# A port net that is timed in the functional mode, from the AHB address to the captured offset
TIMED_NET=${TIMED_NET:-ahb_haddr[2]}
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
    echo "unannotated faults: running $name"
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

# Run the check on one DEF and SPEF
check() {
    local name=$1 def=$2 spef=$3
    env UNANNOTATED_REPORT="$OUT/$name.rpt" REPORT_DEF="$def" REPORT_SPEF="$spef" \
        timeout 1200 openroad -no_splash -threads 4 -exit scripts/unannotated_nets.tcl
}

# Release inputs, on which no unannotated net is timed
expect release pass check release "$ROUTED" "$SPEF" -- \
    "pass  no timed path passes through any of the" "unannotated nets SS: pass"

# The SPEF less the parasitics of one timed net
if ! python3 tests/cases/reports/drop_nets.py "$SPEF" "$OUT/dropped.spef" --net "$TIMED_NET"; then
    echo "FAIL  no net $TIMED_NET in $SPEF to leave out"
    failed=$((failed + 1))
fi
expect timed_net_dropped fail check timed_net_dropped "$ROUTED" "$OUT/dropped.spef" -- \
    "FAIL  1 of the" "unannotated drivers lies on a timed path" "  $TIMED_NET " "unannotated nets SS: FAIL"

# No SPEF, a missing one, and a DEF outside the project root
expect no_spef fail check no_spef "$ROUTED" "" -- "no SPEF given"
expect missing_spef fail check missing_spef "$ROUTED" "$OUT/absent.spef" -- "no file $OUT/absent.spef"
outside=$(mktemp -d)
ln -s "$(realpath "$ROUTED")" "$outside/6_final.def"
expect outside_root fail check outside_root "$outside/6_final.def" "$SPEF" -- "lies outside the project root"
rm -rf "$outside"

echo "unannotated faults: $((SECONDS - start)) s"
echo "unannotated faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
