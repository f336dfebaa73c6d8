#!/usr/bin/env bash
# Trellis and leaf unit tests

set -u
cd "$(dirname "$0")/../.."

build=build/unit_a
seed=${SEED:-1}
jobs=4
failures=0
mkdir -p "$build"

say() {
  echo "[unit_a] $*"
}

# Lint every unit at both sizes
# PINCONNECTEMPTY is waived because the leaf array leaves each leaf's state output open on purpose.
for surv in 1 2; do
  for top in pacd_trellis pacd_leaf pacd_leaf_array; do
    files="rtl/pacd_pkg.sv rtl/$top.sv"
    if [ "$top" = pacd_leaf ]; then
      files="rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/$top.sv"
    fi
    if [ "$top" = pacd_leaf_array ]; then
      files="rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/pacd_leaf.sv rtl/$top.sv"
    fi
    say "lint $top SURV=$surv"
    if ! verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -GSURV="$surv" --top-module "$top" $files \
         > "$build/lint_${top}_$surv.log" 2>&1; then
      cat "$build/lint_${top}_$surv.log"
      say "FAIL lint $top SURV=$surv"
      failures=$((failures + 1))
    fi
  done
done

# Build the benches
build_bench() {
  local name=$1 surv=$2 top=$3
  shift 3
  say "build $name SURV=$surv"
  if ! verilator --binary --timing -j "$jobs" -GSURV="$surv" --top-module "$top" \
       --Mdir "$build/${name}_$surv" -o sim "$@" > "$build/build_${name}_$surv.log" 2>&1; then
    tail -20 "$build/build_${name}_$surv.log"
    say "FAIL build $name SURV=$surv"
    failures=$((failures + 1))
    return 1
  fi
}

# Run a bench that must pass
run_pass() {
  local name=$1 surv=$2
  local log="$build/run_${name}_$surv.log"
  say "run $name SURV=$surv seed=$seed"
  if "$build/${name}_$surv/sim" +seed="$seed" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep -v "^-" "$log" | tail -4
  else
    grep -v "^-" "$log" | tail -25
    say "FAIL $name SURV=$surv"
    failures=$((failures + 1))
  fi
}

# Run a bench against a broken reference, which must fail
# Each bench must catch a reference with one rule changed, or its checks are too weak to trust.
run_broken() {
  local name=$1 surv=$2 mutation=$3
  local log="$build/broken_${name}_${surv}_$mutation.log"
  say "run $name SURV=$surv with the reference broken by '$mutation', expecting a failure"
  if "$build/${name}_$surv/sim" +seed="$seed" +mutate="$mutation" > "$log" 2>&1; then
    say "FAIL $name SURV=$surv passed with the broken reference '$mutation'"
    failures=$((failures + 1))
  elif grep -q "^ERROR" "$log"; then
    say "ok, $(grep -o "with [0-9]* errors" "$log")"
  else
    tail -10 "$log"
    say "FAIL $name SURV=$surv ended without reporting a mismatch"
    failures=$((failures + 1))
  fi
}

for surv in 1 2; do
  if build_bench trellis "$surv" tb_pacd_trellis rtl/pacd_pkg.sv rtl/pacd_trellis.sv \
       tests/unit/trellis/tb_pacd_trellis.sv; then
    run_pass trellis "$surv"
    run_broken trellis "$surv" tie
    run_broken trellis "$surv" search
    if [ "$surv" = 2 ]; then
      run_broken trellis "$surv" guard
    fi
  fi
  if build_bench leaf "$surv" tb_pacd_leaf_array rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/pacd_leaf.sv rtl/pacd_leaf_array.sv \
       tests/unit/leaf/tb_pacd_leaf_array.sv; then
    run_pass leaf "$surv"
    run_broken leaf "$surv" gsign
    run_broken leaf "$surv" partial
  fi
done

if [ "$failures" -ne 0 ]; then
  say "FAILED, $failures problems"
  exit 1
fi
say "PASSED"
