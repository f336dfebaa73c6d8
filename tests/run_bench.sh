#!/usr/bin/env bash
# Testbench runs

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
THREADS=${THREADS:-8}
PERIOD_NS=0.909
BUDGET_S=40
BENCH_FILES=(tb/pacd_tb_harness.sv tb/pacd_tb_sram_checks.sv)
MODELS=(tb/models/*.sv)

RUNS=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=framing +seed=2"
  "+test=ahb +seed=3"
  "+test=commit +seed=4"
  "+test=saturated +seed=5"
  "+test=clash"
  "+test=core_reset +seed=6"
  "+test=fab_reset +seed=7"
  "+test=counters +seed=8"
  "+test=power_up +seed=9"
)

OTHER_SIZE_RUNS=(
  "+test=workload"
  "+test=random +seed=11"
  "+test=framing +seed=12"
  "+test=ahb +seed=13"
  "+test=core_reset +seed=14"
  "+test=fab_reset +seed=15"
  "+test=counters +seed=16"
  "+test=power_up +seed=17"
  "+test=saturated +seed=18"
)

# Fault cases, each with a line that its log must hold
FAULT_RUNS=(
  "+test=workload +break=sram_gate|macro clock edge with ce_in 0"
  "+test=workload +break=sram_hold|which was not read on the last core_clk edge"
)

failures=0
mkdir -p "$BUILD/logs"

# Build one bench top unless its binary is newer than every source
build() {
  local top=$1
  local binary=$BUILD/$top/$top
  local sources
  sources=$(cat rtl/files.f; echo rtl/files.f "${MODELS[@]}" "${BENCH_FILES[@]}" "tb/$top.sv")
  if [ -x "$binary" ] && [ -z "$(find $sources -newer "$binary" 2>/dev/null)" ]; then
    echo "build $top: up to date"
    return 0
  fi
  echo "build $top: compiling with $THREADS threads, this takes several minutes"
  local start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$THREADS" \
      --top-module "$top" -o "$top" --Mdir "$BUILD/$top" \
      -f rtl/files.f "${MODELS[@]}" "${BENCH_FILES[@]}" "tb/$top.sv" > "$BUILD/logs/build_$top.log" 2>&1; then
    echo "build $top: FAILED, see $BUILD/logs/build_$top.log"
    tail -20 "$BUILD/logs/build_$top.log"
    return 1
  fi
  echo "build $top: done in $((SECONDS - start)) s"
}

# Run one entry and judge it by its last line
run() {
  local top=$1
  local plusargs=$2
  local name
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  local log=$BUILD/logs/$top.$name.log
  local start end elapsed status last
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/$top/$top" $plusargs "+period_ns=$PERIOD_NS" +verilator+quiet > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  elapsed=$(echo "$end - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf '%-34s %6.2f s  pass  %s\n' "$top $name" "$elapsed" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-34s %6.2f s  FAIL  %s\n' "$top $name" "$elapsed" "$log"
    grep -m 3 -e 'ERROR' -e '%Error' -e 'BENCH FAIL' "$log"
    failures=$((failures + 1))
  fi
  RUN_SECONDS=$elapsed
}

# Run one fault case, which must fail with its line
run_fault() {
  local top=$1
  local plusargs=${2%%|*}
  local expected=${2#*|}
  local name
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  local log=$BUILD/logs/$top.$name.log
  local start elapsed status
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/$top/$top" $plusargs "+period_ns=$PERIOD_NS" +verilator+quiet > "$log" 2>&1
  status=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -ne 0 ] && grep -q -F -- "$expected" "$log" && ! grep -q '^BENCH PASS' "$log"; then
    printf '%-34s %6.2f s  fails as it must: %s\n' "$top $name" "$elapsed" "$(grep -m 1 -F -- "$expected" "$log")"
  else
    printf '%-34s %6.2f s  FAIL, the fault was not caught (exit %d), see %s\n' "$top $name" "$elapsed" "$status" "$log"
    failures=$((failures + 1))
  fi
}

# Take only the other size when asked, since sign-off runs the main bench itself
only_other_size=0
if [ "${1:-}" = "--other-size" ]; then
  only_other_size=1
fi

# Runs of the signed-off bench
if [ $only_other_size -eq 0 ]; then
build pacd_tb || exit 1
total=0
for plusargs in "${RUNS[@]}"; do
  run pacd_tb "$plusargs"
  total=$(echo "$total + $RUN_SECONDS" | bc)
done
printf 'pacd_tb: %d runs in %.1f s, budget %d s\n' "${#RUNS[@]}" "$total" "$BUDGET_S"
if [ "$(echo "$total > $BUDGET_S" | bc)" -eq 1 ]; then
  echo "pacd_tb: runs exceed the time budget"
  failures=$((failures + 1))
fi
for entry in "${FAULT_RUNS[@]}"; do
  run_fault pacd_tb "$entry"
done
fi

# Runs with two survivors a state
build pacd_tb_surv2 || exit 1
for plusargs in "${OTHER_SIZE_RUNS[@]}"; do
  run pacd_tb_surv2 "$plusargs"
done
for entry in "${FAULT_RUNS[@]}"; do
  run_fault pacd_tb_surv2 "$entry"
done

# Four-state check after reset
if [ $only_other_size -eq 0 ] && ! tests/four_state.sh; then
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "testbench: $failures failed"
  exit 1
fi
echo "testbench: all runs pass"
