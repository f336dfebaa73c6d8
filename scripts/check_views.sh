#!/usr/bin/env bash
# Hand-off views against the routed design

set -u
cd "$(dirname "$0")/.."

VIEWS_DIR=build/giau_pacd/views
CHECK_DEF=
CHECK_LEF=
CHECK_OUT=
FLAT_FROM=
MODEL_SS=
MODEL_FF=
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
DESIGN=${DESIGN_NAME:-giau_pacd}
export PLATFORM_DIR

usage() {
    echo "usage: scripts/check_views.sh [--views DIR] [--def DEF] [--lef LEF] [--model-ss LIB] [--model-ff LIB]"
    echo "                               [--out DIR] [--flat-from DIR]"
}

# Read the arguments
while [ $# -gt 0 ]; do
    case $1 in
        --views) VIEWS_DIR=${2:-}; shift 2 ;;
        --def) CHECK_DEF=${2:-}; shift 2 ;;
        --lef) CHECK_LEF=${2:-}; shift 2 ;;
        --out) CHECK_OUT=${2:-}; shift 2 ;;
        --model-ss) MODEL_SS=${2:-}; shift 2 ;;
        --model-ff) MODEL_FF=${2:-}; shift 2 ;;
        --flat-from) FLAT_FROM=${2:-}; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done
CHECK_DEF=${CHECK_DEF:-$VIEWS_DIR/../6_final.def}
CHECK_OUT=${CHECK_OUT:-$VIEWS_DIR/../views_check}
command -v openroad > /dev/null || { echo "check views: FAIL, no openroad on PATH"; exit 1; }
[ -d "$VIEWS_DIR" ] || { echo "check views: FAIL, no folder $VIEWS_DIR"; exit 1; }
if [ -n "$FLAT_FROM" ] && [ "$(realpath -m "$FLAT_FROM")" = "$(realpath -m "$CHECK_OUT")" ]; then
    echo "check views: FAIL, --flat-from and --out name the same folder"
    exit 1
fi
rm -rf "$CHECK_OUT"
mkdir -p "$CHECK_OUT"
export VIEWS_DIR CHECK_DEF CHECK_LEF CHECK_OUT
start=$SECONDS

# Run one step of the Tcl check into its log
run_step() {
    local step=$1 corner=$2 threads=$3 log=$4
    CHECK_STEP=$step VIEW_CORNER=$corner timeout 1800 openroad -no_splash -threads "$threads" -exit \
        scripts/check_views.tcl > "$log" 2>&1
}

# Time the flat design at both corners side by side, two threads each, or take an earlier run's tables
if [ -n "$FLAT_FROM" ]; then
    for corner in ss ff; do
        cp "$FLAT_FROM/flat_$corner.txt" "$FLAT_FROM/flat_$corner.sdc" "$CHECK_OUT/" 2> /dev/null
    done
    echo "check views: flat timing taken from $FLAT_FROM"
else
    for corner in ss ff; do
        echo "check views: timing the flat design at ${corner^^}, log in $CHECK_OUT/flat_$corner.log"
        run_step flat $corner 2 "$CHECK_OUT/flat_$corner.log" &
        eval "pid_$corner=$!"
    done
    for corner in ss ff; do
        pid=pid_$corner
        wait "${!pid}"
        echo "check views: flat ${corner^^} ended with exit $? after $((SECONDS - start)) s"
    done
fi

# Check the abstract against the layout
failed=0
echo "check views: abstract ${CHECK_LEF:-$VIEWS_DIR/$DESIGN.lef} against $CHECK_DEF, log in $CHECK_OUT/abstract.log"
run_step abstract "" 1 "$CHECK_OUT/abstract.log"
status=$?
grep -E '^(FAIL  abstract|abstract: )' "$CHECK_OUT/abstract.log" | sed 's/^/check views:   /'
if [ $status -eq 0 ] && [ "$(tail -n 1 "$CHECK_OUT/abstract.log")" = "check views abstract: pass" ]; then
    echo "check views: abstract pass"
else
    echo "check views: abstract FAIL, exit $status"
    grep -E '^(Error|\[ERROR|check views abstract: FAIL,)' "$CHECK_OUT/abstract.log" | head -n 3 | sed 's/^/check views:   /'
    failed=$((failed + 1))
fi

# Compare each corner's model with the flat design
for corner in ss ff; do
    model=MODEL_${corner^^}
    log=$CHECK_OUT/model_$corner.log
    echo "check views: ${corner^^} model ${!model:-$VIEWS_DIR/${DESIGN}_$corner.lib}, log in $log"
    MODEL_LIB=${!model:-$VIEWS_DIR/${DESIGN}_$corner.lib} run_step model $corner 1 "$log"
    status=$?
    grep -E '^(pass|FAIL)  ' "$log" | sed "s/^/check views: ${corner^^}   /"
    verdict=$(tail -n 1 "$log")
    if [ $status -eq 0 ] && [ "$verdict" = "check views $corner: pass" ]; then
        echo "check views: ${corner^^} pass, $(grep -m 1 "^model $corner: .* compared" "$log" | cut -d' ' -f3-)"
    else
        echo "check views: ${corner^^} FAIL, exit $status"
        grep -h -E "^(Error|\[ERROR|check views $corner: FAIL,)" "$CHECK_OUT/flat_$corner.log" "$log" 2> /dev/null \
            | head -n 3 | sed "s/^/check views: ${corner^^}   /"
        failed=$((failed + 1))
    fi
done

echo "check views: $((SECONDS - start)) s, logs in $CHECK_OUT"
echo "check views: $((3 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
