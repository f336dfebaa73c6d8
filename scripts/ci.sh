#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Run one step, log it, and count the result
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci:   pass $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci:   FAIL $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/ci:     /'
    fi
}

# Check a signoff report: the verdict line must be PARTIAL, OPEN or PASS
verdict() {
    local log=$1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_function() {
    signoff run signoff/giau_pacd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
        | tee "$LOGS/signoff_function.out"
    verdict "$LOGS/signoff_function.out"
}

# Constraints and taps of a grade's placed design: signoff_early GRADE BUILD_FOLDER
signoff_early() {
    signoff run signoff/giau_pacd.toml -D grade="$1" --early "$2/3_place.def" --out "build/signoff/ci_early_$1" \
        | tee "$LOGS/signoff_early_$1.out"
    verdict "$LOGS/signoff_early_$1.out"
}

# The rank compare's proof must fail on each broken copy, with a counterexample and not for want of
# an answer
proof_faults() {
    local fault output
    for fault in compare carry; do
        output=$(bash tests/prove_top_of_difference.sh --fault "$fault")
        echo "$output"
        echo "$output" | grep -q '^\[proof\] FAILED' || return 1
    done
}

# The pair order proof must fail on each broken copy, with a counterexample from reset
pair_order_faults() {
    local fault output
    for fault in swap scan; do
        output=$(bash tests/prove_pair_order.sh --fault "$fault")
        echo "$output"
        echo "$output" | grep -q '^\[proof\] FAILED' || return 1
    done
}

# Functional checks
step model python3 -m pytest -q tests/test_model.py
step rank_proof bash tests/prove_top_of_difference.sh
step rank_proof_faults proof_faults
step pair_order_proof bash tests/prove_pair_order.sh
step pair_order_faults pair_order_faults
step units_core_a bash tests/unit/run_core_a.sh
step units_core_b bash tests/unit/run_core_b.sh
step units_periph bash tests/unit/run_periph.sh
step bench_other_size bash tests/run_bench.sh --other-size
step four_state bash tests/four_state.sh
step signoff_function signoff_function

# Flow at full size through detailed routing, 1g10 grade (the default)
step flow make finish THREADS="$THREADS"
step routed_cases bash tests/check_routed_cases.sh
step routed python3 scripts/check_routed.py build/giau_pacd/reports/6_final.summary.rpt build/giau_pacd/5_route.log signoff/pending giau_pacd
step signoff_early signoff_early 1g10 build/giau_pacd
step floorplan make check-floorplan
step floorplan_faults bash tests/check_floorplan_faults.sh
step scan_shift make scan-shift SCAN_DEF=build/giau_pacd/6_final.def
step scan_shift_faults bash tests/scan_shift_faults.sh
step equivalence make equiv THREADS="$THREADS"
step equivalence_final make equiv-final THREADS="$THREADS"
step views make check-views

# The 1g25 grade: flow, routed figures, constraints, equivalence, views, and its pins against the 1g10 grade's
step flow_1g25 make finish GRADE=1g25 THREADS="$THREADS"
step routed_1g25 python3 scripts/check_routed.py build/giau_pacd-1g25/reports/6_final.summary.rpt build/giau_pacd-1g25/5_route.log signoff/pending giau_pacd-1g25
step signoff_early_1g25 signoff_early 1g25 build/giau_pacd-1g25
step equivalence_final_1g25 make equiv-final GRADE=1g25 THREADS="$THREADS"
step views_1g25 make check-views GRADE=1g25
step lef_pins make lef-pins
step lef_pins_faults bash tests/lef_pins_faults.sh build/giau_pacd/views/giau_pacd.lef

# The derivative giau_pacd_s2: generated sources, bench, coverage and mutants at its size, flow through
# detailed routing, routed figures, constraints, floorplan and equivalence
signoff_function_s2() {
    signoff run signoff/giau_pacd_s2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_s2 \
        | tee "$LOGS/signoff_function_s2.out"
    verdict "$LOGS/signoff_function_s2.out"
}

signoff_early_s2() {
    signoff run signoff/giau_pacd_s2.toml --early build/giau_pacd_s2/3_place.def --out build/signoff/ci_early_s2 \
        | tee "$LOGS/signoff_early_s2.out"
    verdict "$LOGS/signoff_early_s2.out"
}

step variant_sources python3 scripts/write_variant.py --check
step signoff_function_s2 signoff_function_s2
step flow_s2 make finish VARIANT=s2 THREADS="$THREADS"
step routed_s2 python3 scripts/check_routed.py build/giau_pacd_s2/reports/6_final.summary.rpt build/giau_pacd_s2/5_route.log signoff/pending giau_pacd_s2
step signoff_early_s2 signoff_early_s2
step floorplan_s2 make check-floorplan VARIANT=s2
step equivalence_final_s2 make equiv-final VARIANT=s2 THREADS="$THREADS"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
