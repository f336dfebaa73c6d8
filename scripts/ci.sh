#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# Hold each function and check step to 4 cores, so that the lanes beside an 8-thread flow stay near the
# machine's 15. Only the flows' results depend on their thread count.
LANE_CORES=4
LOGS=build/ci
RESULTS=$LOGS/results
# The free space that a run needs in the build folder's file system, in GB: one and a half times the
# 16.1 GB that a fresh clone and its build folder held at most in a CI run (run 15a)
CI_MIN_FREE_GB=${CI_MIN_FREE_GB:-25}
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# Refuse to start on a file system with less free space than a run writes, since a step that can't
# write its result would leave the steps that wait for it without an end
free_kb=$(df -Pk "$LOGS/." 2> /dev/null | awk 'NR == 2 { print $4 }')
case $free_kb in
    '' | *[!0-9]*)
        echo "ci: can't read the free space of $LOGS from df"
        exit 2
        ;;
esac
if [ $((free_kb / 1048576)) -lt "$CI_MIN_FREE_GB" ]; then
    echo "ci: $((free_kb / 1048576)) GB free under $LOGS, and a run needs $CI_MIN_FREE_GB GB (CI_MIN_FREE_GB)"
    exit 2
fi

steps=()
lanes=()
declare -A commands=() needs=() lane_of=() lane_steps=() selected=() forced=() lane_of_pid=() unrecorded=()

# Define a step: step NAME NEEDS COMMAND..., with NEEDS a comma list or -
step() {
    local name=$1 need=$2
    shift 2
    steps+=("$name")
    commands[$name]=$*
    needs[$name]=${need//,/ }
    [ "$need" != - ] || needs[$name]=
}

# Define a lane: lane NAME STEP...
lane() {
    local name=$1 each
    shift
    lanes+=("$name")
    lane_steps[$name]=$*
    for each in "$@"; do
        [ -z "${lane_of[$each]:-}" ] || { echo "ci: step $each is in lanes ${lane_of[$each]} and $name"; exit 2; }
        lane_of[$each]=$name
    done
}

# Check a signoff report: the verdict line must be PARTIAL, OPEN or PASS
verdict() {
    local log=$1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_function() {
    signoff run signoff/giau_pacd.toml -j "$LANE_CORES" --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci_function | tee "$LOGS/signoff_function.out"
    verdict "$LOGS/signoff_function.out"
}

signoff_function_s2() {
    signoff run signoff/giau_pacd_s2.toml -j "$LANE_CORES" --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci_function_s2 | tee "$LOGS/signoff_function_s2.out"
    verdict "$LOGS/signoff_function_s2.out"
}

# An ECO's patched bench on its patched RTL: signoff_function_eco REVISION CONFIG ECO_FOLDER MAKE_ARGS...
signoff_function_eco() {
    local revision=$1 config=$2 folder=$3 name
    shift 3
    name=$(basename "$folder")
    make ECO="$revision" "$@" "$folder/design.json" || return 1
    signoff run "$config" -j "$LANE_CORES" -D layout="$folder" --only lock,design,bench \
        --out "build/signoff/ci_function_$name" | tee "$LOGS/signoff_function_$name.out"
    verdict "$LOGS/signoff_function_$name.out"
}

# Constraints and taps of a grade's placed design: signoff_early GRADE BUILD_FOLDER
signoff_early() {
    signoff run signoff/giau_pacd.toml -j "$LANE_CORES" -D grade="$1" -D name="$(basename "$2")" --early "$2/3_place.def" \
        --out "build/signoff/ci_early_$1" | tee "$LOGS/signoff_early_$1.out"
    verdict "$LOGS/signoff_early_$1.out"
}

signoff_early_s2() {
    signoff run signoff/giau_pacd_s2.toml -j "$LANE_CORES" --early build/giau_pacd_s2/3_place.def \
        --out build/signoff/ci_early_s2 | tee "$LOGS/signoff_early_s2.out"
    verdict "$LOGS/signoff_early_s2.out"
}

# The derivative's pins must still follow its data flow, and the map written from the rebuilt
# floorplan must equal the committed one below its header
pin_map_s2() {
    python3 scripts/write_pin_map.py build/giau_pacd_s2/2_floorplan.def "$LOGS/pin_map_s2.tcl" \
        --design giau_pacd_s2 --data-flow --source "the CI floorplan" || return 1
    diff <(tail -n +3 flow/pin_map_s2.tcl) <(tail -n +3 "$LOGS/pin_map_s2.tcl")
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

# The skid slot proof must fail on each broken copy with a counterexample, not for want of an answer
skid_slot_faults() {
    local fault output
    for fault in early count; do
        output=$(bash tests/prove_skid_slot.sh --fault "$fault")
        echo "$output"
        echo "$output" | grep -q '^\[proof\] counterexample from' || return 1
        echo "$output" | grep -q '^\[proof\] UNDECIDED' && return 1
    done
    return 0
}

# Functional checks
step model - python3 -m pytest -q tests/test_model.py
step rank_proof - bash tests/prove_top_of_difference.sh
step rank_proof_faults - proof_faults
step pair_order_proof - bash tests/prove_pair_order.sh
step pair_order_faults - pair_order_faults
step skid_slot_proof - bash tests/prove_skid_slot.sh
step skid_slot_faults - skid_slot_faults
step units_core_a - bash tests/unit/run_core_a.sh
step units_core_b - bash tests/unit/run_core_b.sh
step units_periph - bash tests/unit/run_periph.sh
step bench_other_size - THREADS=$LANE_CORES bash tests/run_bench.sh --other-size
step four_state - bash tests/four_state.sh
step routed_cases - bash tests/check_routed_cases.sh
step signoff_function - signoff_function

# Flow at full size through detailed routing, 1g10 grade (the default)
step flow - make finish THREADS="$THREADS"
step routed flow python3 scripts/check_routed.py build/giau_pacd/reports/6_final.summary.rpt \
    build/giau_pacd/5_route.log signoff/pending giau_pacd
step signoff_early flow signoff_early 1g10 build/giau_pacd
step floorplan flow make check-floorplan
step floorplan_faults flow bash tests/check_floorplan_faults.sh
step scan_shift flow make scan-shift SCAN_DEF=build/giau_pacd/6_final.def
step scan_shift_faults flow bash tests/scan_shift_faults.sh
step equivalence flow make equiv THREADS="$LANE_CORES"
step equivalence_final flow make equiv-final THREADS="$LANE_CORES"
step views flow make check-views THREADS="$LANE_CORES"
step lef_pins_faults views bash tests/lef_pins_faults.sh build/giau_pacd/views/giau_pacd.lef

# The 1g25 grade, and its pins against the 1g10 grade's
step flow_1g25 - make finish GRADE=1g25 THREADS="$THREADS"
step routed_1g25 flow_1g25 python3 scripts/check_routed.py build/giau_pacd-1g25/reports/6_final.summary.rpt \
    build/giau_pacd-1g25/5_route.log signoff/pending giau_pacd-1g25
step signoff_early_1g25 flow_1g25 signoff_early 1g25 build/giau_pacd-1g25
step equivalence_final_1g25 flow_1g25 make equiv-final GRADE=1g25 THREADS="$LANE_CORES"
step views_1g25 flow_1g25 make check-views GRADE=1g25 THREADS="$LANE_CORES"
step lef_pins views,views_1g25 make lef-pins

# The derivative giau_pacd_s2
step variant_sources - python3 scripts/write_variant.py --check
step signoff_function_s2 - signoff_function_s2
step flow_s2 - make finish VARIANT=s2 THREADS="$THREADS"
step routed_s2 flow_s2 python3 scripts/check_routed.py build/giau_pacd_s2/reports/6_final.summary.rpt \
    build/giau_pacd_s2/5_route.log signoff/pending giau_pacd_s2
step signoff_early_s2 flow_s2 signoff_early_s2
step floorplan_s2 flow_s2 make check-floorplan VARIANT=s2
step pin_map_s2 flow_s2 pin_map_s2
step pin_map_faults flow_s2 bash tests/pin_map_faults.sh build/giau_pacd_s2/2_floorplan.def
step equivalence_final_s2 flow_s2 make equiv-final VARIANT=s2 THREADS="$LANE_CORES"
step views_s2 flow_s2 make check-views VARIANT=s2 THREADS="$LANE_CORES"
step lef_pins_s2 views_s2 make lef-pins VARIANT=s2
step lef_pins_faults_s2 views_s2 OUT=build/lef_pins_faults_s2 bash tests/lef_pins_faults.sh \
    --map flow/pin_map_s2.tcl build/giau_pacd_s2/views/giau_pacd_s2.lef

# Revision 2 of each macro: patched RTL and bench, revision 1's ECO stage on the released final
# database, and revision 2's on revision 1's
step bench_eco2 - signoff_function_eco 2 signoff/giau_pacd_eco2.toml build/giau_pacd-eco2
step bench_eco2_s2 - signoff_function_eco 2 signoff/giau_pacd_s2_eco2.toml build/giau_pacd_s2-eco2 VARIANT=s2
step crossing_skew - sh tests/run_crossing_skew.sh
step flow_eco flow make ECO=1 finish THREADS="$THREADS"
step flow_eco2 flow_eco make ECO=2 finish THREADS="$THREADS"
step routed_eco2 flow_eco2 python3 scripts/check_routed.py build/giau_pacd-eco2/reports/6_final.summary.rpt \
    build/giau_pacd-eco2/6_final.log signoff/pending giau_pacd-eco2
step flow_eco_1g25 flow_1g25 make ECO=1 finish GRADE=1g25 THREADS="$THREADS"
step flow_eco2_1g25 flow_eco_1g25 make ECO=2 finish GRADE=1g25 THREADS="$THREADS"
step routed_eco2_1g25 flow_eco2_1g25 python3 scripts/check_routed.py build/giau_pacd-1g25-eco2/reports/6_final.summary.rpt \
    build/giau_pacd-1g25-eco2/6_final.log signoff/pending giau_pacd-1g25-eco2
step flow_eco_s2 flow_s2 make ECO=1 finish VARIANT=s2 THREADS="$THREADS"
step flow_eco2_s2 flow_eco_s2 make ECO=2 finish VARIANT=s2 THREADS="$THREADS"
step routed_eco2_s2 flow_eco2_s2 python3 scripts/check_routed.py build/giau_pacd_s2-eco2/reports/6_final.summary.rpt \
    build/giau_pacd_s2-eco2/6_final.log signoff/pending giau_pacd_s2-eco2

# Lanes, with the serial run's step times
# Function steps: three lanes of about 660 s, the wide signoff runs after the flows
lane function_a units_core_a units_periph bench_eco2 crossing_skew
lane function_b skid_slot_proof skid_slot_faults bench_other_size signoff_function
lane function_c model rank_proof rank_proof_faults four_state routed_cases variant_sources \
    pair_order_proof pair_order_faults units_core_b signoff_function_s2 bench_eco2_s2

# Flows, one at a time, 433 s
lane flows flow flow_eco flow_eco2 flow_1g25 flow_eco_1g25 flow_eco2_1g25 flow_s2 flow_eco_s2 flow_eco2_s2

# Checks: 1g10 then early_s2, to about 670 s; 1g25 then the derivative's rest, to about 600 s
lane checks_a routed equivalence equivalence_final views lef_pins_faults floorplan floorplan_faults \
    scan_shift scan_shift_faults signoff_early signoff_early_s2 routed_eco2
lane checks_b routed_1g25 equivalence_final_1g25 views_1g25 lef_pins signoff_early_1g25 \
    routed_s2 floorplan_s2 pin_map_s2 pin_map_faults equivalence_final_s2 views_s2 lef_pins_s2 lef_pins_faults_s2 \
    routed_eco2_1g25 routed_eco2_s2

# Check the plan's names
for name in "${steps[@]}"; do
    [ -n "${lane_of[$name]:-}" ] || { echo "ci: step $name is in no lane"; exit 2; }
    for need in ${needs[$name]}; do
        [ -n "${commands[$need]+set}" ] || { echo "ci: step $name needs $need, which is no step"; exit 2; }
    done
done
for each in "${lanes[@]}"; do
    for name in ${lane_steps[$each]}; do
        [ -n "${commands[$name]+set}" ] || { echo "ci: lane $each holds $name, which is no step"; exit 2; }
    done
done

# Take the subset and the forced failures
for name in "${steps[@]}"; do
    [ -n "${CI_ONLY:-}" ] || selected[$name]=1
done
for name in ${CI_ONLY:+${CI_ONLY//,/ }}; do
    [ -n "${commands[$name]+set}" ] || { echo "ci: CI_ONLY names $name, which is no step"; exit 2; }
    selected[$name]=1
done
for name in ${CI_FAIL_STEP:+${CI_FAIL_STEP//,/ }}; do
    [ -n "${selected[$name]:-}" ] || { echo "ci: CI_FAIL_STEP names $name, which is no step of this run"; exit 2; }
    forced[$name]=1
done
for name in ${CI_FAIL_RECORD:+${CI_FAIL_RECORD//,/ }}; do
    [ -n "${selected[$name]:-}" ] || { echo "ci: CI_FAIL_RECORD names $name, which is no step of this run"; exit 2; }
    unrecorded[$name]=1
done

# List a lane's steps of this run in queue
queued() {
    local name
    queue=()
    for name in ${lane_steps[$1]}; do
        [ -z "${selected[$name]:-}" ] || queue+=("$name")
    done
}

# Refuse a plan in which a lane would wait for a step queued behind it
# A need outside CI_ONLY counts as met, so that a subset runs on the build folder as it stands.
check_order() {
    local -A done=() next=()
    local moved=1 each name need queue
    while [ $moved -eq 1 ]; do
        moved=0
        for each in "${lanes[@]}"; do
            queued "$each"
            while [ "${next[$each]:-0}" -lt ${#queue[@]} ]; do
                name=${queue[${next[$each]:-0}]}
                for need in ${needs[$name]}; do
                    [ -z "${selected[$need]:-}" ] || [ -n "${done[$need]:-}" ] || break 2
                done
                done[$name]=1
                next[$each]=$((${next[$each]:-0} + 1))
                moved=1
            done
        done
    done
    for each in "${lanes[@]}"; do
        for name in ${lane_steps[$each]}; do
            if [ -n "${selected[$name]:-}" ] && [ -z "${done[$name]:-}" ]; then
                echo "ci: lane $each would wait for ever at $name, which needs ${needs[$name]}"
                return 1
            fi
        done
    done
}
check_order || exit 2

# Print whole lines under a lock, so that lanes don't interleave
say() {
    { flock 9; printf '%s\n' "$@"; } 9>> "$LOGS/console.lock"
}

# Record a step's result and print it: finish NAME pass|fail SECONDS [REASON]
finish() {
    local name=$1 status=$2 seconds=$3 reason=${4:-} lines folder=$RESULTS
    # CI_FAIL_RECORD sends the result to a folder that does not exist, as a full disk would fail it
    [ -z "${unrecorded[$name]:-}" ] || folder=$RESULTS/missing
    if ! { echo "$status $seconds" > "$folder/$name.part" && mv "$folder/$name.part" "$folder/$name"; } 2> /dev/null; then
        say "ci:   FAIL $name ($seconds s), its result ($status) could not be written to $RESULTS"
        # In a lane, stop the run: the steps that wait for this result would wait for ever
        if [ "$BASHPID" != "$$" ]; then
            say "ci: stopping the run, since a result could not be written (is the disk full?)"
            kill -TERM $$
            exit 1
        fi
        return
    fi
    if [ "$status" = pass ]; then
        say "ci:   pass $name ($seconds s)"
    elif [ -n "$reason" ]; then
        say "ci:   FAIL $name ($seconds s), $reason"
    else
        mapfile -t lines < <(tail -n 15 "$LOGS/$name.log" | sed 's/^/ci:     /')
        say "ci:   FAIL $name ($seconds s), last lines of $LOGS/$name.log:" "${lines[@]}"
    fi
}

# Run one step once its needs have results
# Poll only while CI itself runs, so that a lane left behind by a killed run ends.
run_step() {
    local name=$1 need status unmet=() started run
    for need in ${needs[$name]}; do
        [ -n "${selected[$need]:-}" ] || continue
        until [ -f "$RESULTS/$need" ]; do
            kill -0 $$ 2> /dev/null || exit 1
            sleep 2
        done
        read -r status _ < "$RESULTS/$need"
        [ "$status" = pass ] || unmet+=("$need")
    done
    if [ ${#unmet[@]} -gt 0 ]; then
        echo "not run, because ${unmet[*]} failed" > "$LOGS/$name.log"
        finish "$name" fail 0 "not run, because ${unmet[*]} failed"
        return
    fi
    run=${commands[$name]}
    [ -z "${forced[$name]:-}" ] || run="echo 'failed on purpose by CI_FAIL_STEP'; false"
    say "ci: $name"
    started=$SECONDS
    if eval "$run" > "$LOGS/$name.log" 2>&1; then
        finish "$name" pass $((SECONDS - started))
    else
        finish "$name" fail $((SECONDS - started))
    fi
}

# Run a lane's steps in order
run_lane() {
    local name queue
    queued "$1"
    for name in "${queue[@]}"; do
        run_step "$name"
    done
}

# Stop every lane with all that it runs
stop_lanes() {
    local pid tree=()
    say "ci: stopped, ending the lanes"
    for pid in "${!lane_of_pid[@]}"; do
        tree+=("$pid")
        descendants "$pid"
    done
    kill -TERM "${tree[@]}" 2> /dev/null
}

# Add a process's descendants to tree
descendants() {
    local child
    for child in $(pgrep -P "$1"); do
        tree+=("$child")
        descendants "$child"
    done
}

trap stop_lanes INT TERM HUP

# Start the lanes
count=0
for name in "${steps[@]}"; do
    [ -z "${selected[$name]:-}" ] || count=$((count + 1))
done
echo "ci: $count of ${#steps[@]} steps, logs in $LOGS"
[ -z "${CI_ONLY:-}" ] || echo "ci: CI_ONLY=$CI_ONLY"
[ -z "${CI_FAIL_STEP:-}" ] || echo "ci: CI_FAIL_STEP=$CI_FAIL_STEP, failing on purpose"
[ -z "${CI_FAIL_RECORD:-}" ] || echo "ci: CI_FAIL_RECORD=$CI_FAIL_RECORD, failing its record on purpose"
started=$SECONDS
for each in "${lanes[@]}"; do
    queued "$each"
    [ ${#queue[@]} -gt 0 ] || continue
    echo "ci: lane $each: ${queue[*]}"
    run_lane "$each" < /dev/null &
    lane_of_pid[$!]=$each
done

# Give each step of an ended lane a result
# A lane that crashed or was killed leaves steps without one, and each of them fails.
while [ ${#lane_of_pid[@]} -gt 0 ]; do
    unset ended
    wait -n -p ended "${!lane_of_pid[@]}"
    status=$?
    [ -n "${ended:-}" ] || continue
    each=${lane_of_pid[$ended]}
    unset "lane_of_pid[$ended]"
    [ $status -eq 0 ] || say "ci: lane $each ended with exit $status"
    for name in ${lane_steps[$each]}; do
        if [ -n "${selected[$name]:-}" ] && [ ! -f "$RESULTS/$name" ]; then
            finish "$name" fail 0 "no result, lane $each ended before the step did"
        fi
    done
done

# Count the results
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    [ -n "${selected[$name]:-}" ] || continue
    status=
    [ ! -f "$RESULTS/$name" ] || read -r status _ < "$RESULTS/$name"
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo "ci: lanes ended after $((SECONDS - started)) s"
echo "ci: the build folder holds $(du -sh build/. 2> /dev/null | cut -f1), $((free_kb / 1048576)) GB were free at the start"
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
