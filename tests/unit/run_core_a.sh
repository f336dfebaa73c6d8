#!/usr/bin/env bash
# Trellis and leaf unit tests

set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build}/unit_a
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

# Run a bench on a mutated copy of the RTL, which must fail
run_mutant() {
  local name=$1 surv=$2 mutant=$3
  local log="$build/mutant_${mutant}_$surv.log"
  say "run $name SURV=$surv on the RTL mutant '$mutant', expecting a failure"
  if "$build/${mutant}_$surv/sim" +seed="$seed" > "$log" 2>&1; then
    say "FAIL $name SURV=$surv passed on the RTL mutant '$mutant'"
    failures=$((failures + 1))
  elif grep -q "^ERROR" "$log"; then
    say "ok, $(grep -o "with [0-9]* errors" "$log"), first $(grep -m 1 "^ERROR" "$log")"
  else
    tail -10 "$log"
    say "FAIL $name SURV=$surv ended without reporting a mismatch on the RTL mutant '$mutant'"
    failures=$((failures + 1))
  fi
}

# Write the mutated RTL files of one mutant
write_mutant() {
  local mutant=$1
  rm -rf "$build/rtl_$mutant"
  if ! python3 tests/cases/mutants/write_mutant.py "$mutant" "$build/rtl_$mutant" > "$build/write_$mutant.log" 2>&1; then
    cat "$build/write_$mutant.log"
    say "FAIL writing the RTL mutant '$mutant'"
    failures=$((failures + 1))
    return 1
  fi
}

write_mutant scan_not_reset
write_mutant leaf_g_saturation
write_mutant leaf_g_difference
write_mutant leaf_g_always_saturated
write_mutant trellis_difference_bit8
write_mutant leaf_f4_root_tie
write_mutant leaf_load_sign_lane1
write_mutant trellis_select_slot1_first
write_mutant trellis_prefix_span4
write_mutant trellis_words_carry
write_mutant leaf_select_rotated
write_mutant trellis_odd_over_even_stuck
write_mutant trellis_pair_carry_bit5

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
  if [ -f "$build/rtl_scan_not_reset/pacd_trellis.sv" ] &&
     build_bench scan_not_reset "$surv" tb_pacd_trellis rtl/pacd_pkg.sv "$build/rtl_scan_not_reset/pacd_trellis.sv" \
       tests/unit/trellis/tb_pacd_trellis.sv; then
    run_mutant trellis "$surv" scan_not_reset
  fi
  # The result scan's odd-over-even mutant runs at SURV=1 alone. At SURV=2 the pair of the scan is the
  # two slots of one state, and slot 1 is never valid without slot 0 nor ahead of it, so the mutant is
  # equivalent there, as tests/prove_pair_order.sh proves.
  if [ "$surv" = 1 ] && [ -f "$build/rtl_trellis_odd_over_even_stuck/pacd_trellis.sv" ] &&
     build_bench trellis_odd_over_even_stuck 1 tb_pacd_trellis rtl/pacd_pkg.sv \
       "$build/rtl_trellis_odd_over_even_stuck/pacd_trellis.sv" tests/unit/trellis/tb_pacd_trellis.sv; then
    run_mutant trellis 1 trellis_odd_over_even_stuck
  fi

  # The difference mutant sits in the compare of one survivor, which only SURV=1 builds
  if [ "$surv" = 1 ] && [ -f "$build/rtl_trellis_difference_bit8/pacd_trellis.sv" ] &&
     build_bench trellis_difference_bit8 1 tb_pacd_trellis rtl/pacd_pkg.sv "$build/rtl_trellis_difference_bit8/pacd_trellis.sv" \
       tests/unit/trellis/tb_pacd_trellis.sv; then
    run_mutant trellis 1 trellis_difference_bit8
  fi

  # The select, prefix and carry-word mutants sit in the compare of two survivors, which only SURV=2 builds
  if [ "$surv" = 2 ]; then
    for mutant in trellis_select_slot1_first trellis_prefix_span4 trellis_words_carry trellis_pair_carry_bit5; do
      if [ -f "$build/rtl_$mutant/pacd_trellis.sv" ] &&
         build_bench "$mutant" 2 tb_pacd_trellis rtl/pacd_pkg.sv "$build/rtl_$mutant/pacd_trellis.sv" \
           tests/unit/trellis/tb_pacd_trellis.sv; then
        run_mutant trellis 2 "$mutant"
      fi
    done
  fi

  if build_bench leaf "$surv" tb_pacd_leaf_array rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/pacd_leaf.sv rtl/pacd_leaf_array.sv \
       tests/unit/leaf/tb_pacd_leaf_array.sv; then
    run_pass leaf "$surv"
    run_broken leaf "$surv" gsign
    run_broken leaf "$surv" partial
  fi
done

# Check the leaf mutants at SURV=1 alone, the size that is built, because each leaf array build takes about 40 s
for mutant in leaf_g_saturation leaf_g_difference leaf_g_always_saturated leaf_f4_root_tie leaf_load_sign_lane1; do
  if [ -f "$build/rtl_$mutant/pacd_leaf.sv" ] &&
     build_bench "$mutant" 1 tb_pacd_leaf_array rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv \
       "$build/rtl_$mutant/pacd_leaf.sv" "$build/rtl_$mutant/pacd_leaf_array.sv" tests/unit/leaf/tb_pacd_leaf_array.sv; then
    run_mutant leaf 1 "$mutant"
  fi
done

# Check the select mutant at SURV=2, because the one-hot select exists only there
if [ -f "$build/rtl_leaf_select_rotated/pacd_leaf.sv" ] &&
   build_bench leaf_select_rotated 2 tb_pacd_leaf_array rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv \
     "$build/rtl_leaf_select_rotated/pacd_leaf.sv" "$build/rtl_leaf_select_rotated/pacd_leaf_array.sv" \
     tests/unit/leaf/tb_pacd_leaf_array.sv; then
  run_mutant leaf 2 leaf_select_rotated
fi

# Check the root tie mutant at SURV=2 as well, because the derivative's draw of seed 3 left it alive in path 14
if [ -f "$build/rtl_leaf_f4_root_tie/pacd_leaf.sv" ] &&
   build_bench leaf_f4_root_tie 2 tb_pacd_leaf_array rtl/pacd_pkg.sv rtl/pacd_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv \
     "$build/rtl_leaf_f4_root_tie/pacd_leaf.sv" "$build/rtl_leaf_f4_root_tie/pacd_leaf_array.sv" \
     tests/unit/leaf/tb_pacd_leaf_array.sv; then
  run_mutant leaf 2 leaf_f4_root_tie
fi

if [ "$failures" -ne 0 ]; then
  say "FAILED, $failures problems"
  exit 1
fi
say "PASSED"
