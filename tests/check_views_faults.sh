#!/usr/bin/env bash
# Views check against bad copies of the views

set -u
cd "$(dirname "$0")/.."

VIEWS=${1:-build/giau_pacd/views}
OUT=${OUT:-build/views_faults}
DEF=${DEF:-$VIEWS/../6_final.def}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
export PLATFORM_DIR
bad=$OUT/copies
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
    echo "views faults: running $name"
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

# Check the good views in full, whose flat timing the other cases reuse
check=(bash scripts/check_views.sh --views "$VIEWS" --def "$DEF")
expect control pass "${check[@]}" --out "$OUT/control" -- \
    "check views: abstract pass" "check views: SS pass" "check views: FF pass" "check views: 3 passed, 0 failed"
reuse=("${check[@]}" --flat-from "$OUT/control")

# Build the bad copies
if ! python3 tests/cases/views/make_faults.py --views "$VIEWS" --out "$bad"; then
    echo "views faults: 0 passed, 1 failed"
    exit 1
fi

# Models with one arc, port, bus bit, clock flag, capacitance or period changed
expect setup_optimistic fail "${reuse[@]}" --out "$OUT/setup_optimistic" --model-ss "$bad/setup_optimistic_ss.lib" -- \
    "FAIL  setup       s_axis_tvalid    core_clk fall" "optimistic, allowed 2.0" "check views: SS FAIL" "check views: 2 passed, 1 failed"
expect output_late fail "${reuse[@]}" --out "$OUT/output_late" --model-ff "$bad/output_late_ff.lib" -- \
    "FAIL  output_max  m_axis_tdata[31] core_clk rise" "pessimistic, allowed 10.0" "check views: FF FAIL"
expect hold_missing fail "${reuse[@]}" --out "$OUT/hold_missing" --model-ss "$bad/hold_missing_ss.lib" -- \
    "FAIL  hold        ahb_hsel         fab_clk  rise" "model missing" "check views: SS FAIL"
expect port_missing fail "${reuse[@]}" --out "$OUT/port_missing" --model-ff "$bad/port_missing_ff.lib" -- \
    "FAIL  port      m_axis_tvalid: not in the model" "check views: FF FAIL"
expect bus_bit_missing fail "${reuse[@]}" --out "$OUT/bus_bit_missing" --model-ff "$bad/bus_bit_missing_ff.lib" -- \
    "FAIL  output_max  scan_out[31]     fab_clk  rise  flat" "model missing" "check views: FF FAIL"
expect clock_flag fail "${reuse[@]}" --out "$OUT/clock_flag" --model-ss "$bad/clock_flag_ss.lib" -- \
    "FAIL  clock     fab_clk: not a clock pin in the model" "check views: SS FAIL"
expect capacitance fail "${reuse[@]}" --out "$OUT/capacitance" --model-ss "$bad/capacitance_ss.lib" -- \
    "FAIL  capacitance s_axis_tdata[23]" "check views: SS FAIL"
expect min_period fail "${reuse[@]}" --out "$OUT/min_period" --model-ff "$bad/min_period_ff.lib" -- \
    "FAIL  min_period  core_clk" "check views: FF FAIL"
expect unparsed fail "${reuse[@]}" --out "$OUT/unparsed" --model-ss "$bad/unparsed_ss.lib" -- \
    "FAIL, could not read $bad/unparsed_ss.lib" "check views: SS FAIL"
expect model_absent fail "${reuse[@]}" --out "$OUT/model_absent" --model-ff "$bad/absent_ff.lib" -- \
    "FAIL, no file $bad/absent_ff.lib" "check views: FF FAIL"

# Abstracts with a pin off the edge, M5 open, M8 blocked and VDD without M9
expect pin_off_edge fail "${reuse[@]}" --out "$OUT/pin_off_edge" --lef "$bad/pin_off_edge.lef" -- \
    "FAIL  abstract: s_axis_tvalid has" "FAIL  abstract: s_axis_tvalid on M4 at" "off the die edge" "check views: abstract FAIL"
expect m5_open fail "${reuse[@]}" --out "$OUT/m5_open" --lef "$bad/m5_open.lef" -- \
    "FAIL  abstract: M5 is not blocked over the whole die" "check views: abstract FAIL"
expect m8_blocked fail "${reuse[@]}" --out "$OUT/m8_blocked" --lef "$bad/m8_blocked.lef" -- \
    "FAIL  abstract: blockage on M8" "check views: abstract FAIL"
expect vdd_no_m9 fail "${reuse[@]}" --out "$OUT/vdd_no_m9" --lef "$bad/vdd_no_m9.lef" -- \
    "FAIL  abstract: VDD has no shape on M9" "check views: abstract FAIL"

# Flat timing from a SPEF without the wires of one input net, and without the fast SPEF
expect spef_net_missing fail bash scripts/check_views.sh --views "$bad/spef_net_missing" --def "$DEF" \
    --out "$OUT/spef_net_missing" -- \
    "the SPEF leaves 1 driven nets without wires, such as the one of s_axis_tvalid" \
    "FAIL, no file $bad/spef_net_missing/giau_pacd_ff.spef" "check views: 1 passed, 2 failed"

# No views at all
expect views_absent fail bash scripts/check_views.sh --views "$OUT/absent" -- "check views: FAIL, no folder $OUT/absent"

echo "views faults: $((SECONDS - start)) s"
echo "views faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
