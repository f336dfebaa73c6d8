#!/usr/bin/env bash
# Scan shift through every chain of a laid-out netlist

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/scan_shift}
SEED=${SEED:-1}
CHAINS=32
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
DEF=build/giau_pacd/3_place.def
NETLIST=
DESIGN=${DESIGN_NAME:-giau_pacd}
export PLATFORM_DIR

usage() {
  echo "usage: scripts/scan_shift.sh [DEF | --netlist NETLIST]"
}

# Read the input
case "${1:-}" in
  --netlist)
    NETLIST=${2:-}
    DEF=
    [ -n "$NETLIST" ] || { usage; exit 2; }
    ;;
  -h|--help)
    usage
    exit 0
    ;;
  "")
    ;;
  *)
    DEF=$1
    ;;
esac

start=$SECONDS
mkdir -p "$OUT"

# Give up with every chain counted as failed
fail() {
  echo "scan shift: FAIL, $1"
  echo "scan shift: 0 passed, $((CHAINS + 1)) failed"
  exit 1
}

# Take the simulator command from the tool settings unless it is given
if [ -z "${SIM_RUN_4_THREADS:-}" ]; then
  SIM_RUN_4_THREADS=$(printf 'show:\n\t@echo $(SIM_RUN_4_THREADS)\n' | make --no-print-directory -f tools/tools.mk -f - show 2>/dev/null)
fi
[ -n "${SIM_RUN_4_THREADS:-}" ] || fail "no SIM_RUN_4_THREADS in tools/tools.mk or the environment"
for tool in python3 yosys timeout "${SIM_RUN_4_THREADS%% *}"; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -f tests/scan/scan_shift_tb.sv ] || fail "no tests/scan/scan_shift_tb.sv"

# Write the netlist from the layout
if [ -n "$DEF" ]; then
  [ -f "$DEF" ] || fail "no layout $DEF, run the flow first"
  [ -d "$PLATFORM_DIR/lef" ] || fail "no platform views in $PLATFORM_DIR"
  command -v openroad > /dev/null || fail "no openroad on PATH"
  NETLIST=$OUT/$DESIGN.v
  rm -f "$NETLIST"
  echo "scan shift: writing the netlist of $DEF"
  if ! SCAN_DEF=$DEF SCAN_NETLIST=$NETLIST timeout 300 openroad -no_splash -exit scripts/scan_netlist.tcl \
      > "$OUT/netlist.log" 2>&1 || [ ! -s "$NETLIST" ]; then
    tail -5 "$OUT/netlist.log"
    fail "could not write the netlist, see $OUT/netlist.log"
  fi
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"

# Write the cell models and walk the chains
echo "scan shift: writing cell models for $NETLIST"
python3 scripts/scan_netlist.py models "$NETLIST" --out "$OUT/cell_models.v" --list "$OUT/models.f" \
  --platform "$PLATFORM_DIR" || fail "no cell models"
echo "scan shift: walking the chains"
rm -f "$OUT/chains.hex" "$OUT/coverage.txt"
python3 scripts/scan_netlist.py chains "$NETLIST" --models "$OUT/cell_models.v" --out "$OUT/chains.hex" \
  --members "$OUT/chains.txt" --coverage "$OUT/coverage.txt" > "$OUT/walk.log" 2>&1
walk_status=$?
grep -v ' whole$' "$OUT/walk.log" | grep -v -e '^scan netlist: chain ' || true
grep -e 'FAULT' "$OUT/walk.log" || true
[ $walk_status -eq 0 ] && [ -s "$OUT/chains.hex" ] || fail "the chain walk did not finish, see $OUT/walk.log"

# Shift through every chain
echo "scan shift: simulating both clocks at 10 ns with seed $SEED, log in $OUT/sim.log"
sim_start=$SECONDS
# shellcheck disable=SC2086
timeout 900 $SIM_RUN_4_THREADS -f "$OUT/models.f" "$NETLIST" "+define+SCAN_TOP=$DESIGN" tests/scan/scan_shift_tb.sv \
  --top scan_shift_tb \
  "+chains=$OUT/chains.hex" "+seed=$SEED" > "$OUT/sim.log" 2>&1
sim_status=$?
echo "scan shift: simulation ended with exit $sim_status after $((SECONDS - sim_start)) s"
grep -E '^(pass|FAIL)  chain ' "$OUT/sim.log"
if ! grep -q '^scan shift bench: done' "$OUT/sim.log"; then
  echo "scan shift: the bench did not finish"
  grep -i -m 5 -e error -e fatal "$OUT/sim.log"
fi

# Count the chains and the coverage of the scan flops; a bench that did not end cleanly passes none
passed=$(grep -c -E '^pass  chain [0-9]+ ' "$OUT/sim.log")
if ! grep -q '^scan shift bench: done' "$OUT/sim.log" || { [ $sim_status -ne 0 ] && ! grep -q '^FAIL  chain ' "$OUT/sim.log"; }; then
  passed=0
fi
cat "$OUT/coverage.txt"
if grep -q '^pass  ' "$OUT/coverage.txt"; then
  passed=$((passed + 1))
fi
total=$((CHAINS + 1))
echo "scan shift: $((SECONDS - start)) s in all"
echo "scan shift: $passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
