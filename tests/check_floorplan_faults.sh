#!/usr/bin/env bash
# Floorplan check against bad copies

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/floorplan_faults}
PLACED=${PLACED:-build/giau_pacd/3_place.def}
FLOORPLAN=${FLOORPLAN:-$(dirname "$PLACED")/2_floorplan.def}
JOBS=${JOBS:-4}
export OUT OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

# Build the copies and the list of runs
for input in "$PLACED" "$FLOORPLAN"; do
    if [ ! -f "$input" ]; then
        echo "floorplan faults: no $input, run the flow first"
        exit 1
    fi
done
rm -rf "$OUT"
if ! python3 tests/cases/floorplan/make_faults.py --placed "$PLACED" --floorplan "$FLOORPLAN" --out "$OUT"; then
    echo "floorplan faults: could not build the copies"
    exit 1
fi

# Run the check on each copy
run_one() {
    local name=$1
    shift
    python3 scripts/check_floorplan.py "$@" > "$OUT/$name.log" 2> "$OUT/$name.err"
    echo $? > "$OUT/$name.rc"
    echo "floorplan faults: ran $name, exit $(cat "$OUT/$name.rc")"
}
export -f run_one
tr '\t' ' ' < "$OUT/runs.txt" | xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' run_one

# Hold each run to its expectation
total=0
missed=0
while IFS=$'\t' read -r name expect label; do
    total=$((total + 1))
    log=$OUT/$name.log
    line=$(grep -m 1 -E "^(pass|FAIL)  ${label}: " "$log" 2>/dev/null)
    verdict=${line%%  *}
    finished=$(grep -c '^floorplan check: ' "$log" 2>/dev/null)
    rc=$(cat "$OUT/$name.rc" 2>/dev/null || echo none)
    ok=1
    if [ -z "$line" ] || [ "$finished" != 1 ] || [ "$verdict" != "$expect" ]; then
        ok=0
    fi
    if [ "$expect" = FAIL ] && [ "$rc" = 0 ]; then
        ok=0
    fi
    if [ $ok = 1 ]; then
        echo "ok    $name: $label $verdict, exit $rc"
    else
        echo "MISS  $name: $label ${verdict:-missing}, wanted $expect, exit $rc"
        missed=$((missed + 1))
    fi
done < "$OUT/expects.txt"

echo "floorplan faults: $((total - missed)) of $total as expected"
[ $missed = 0 ]
