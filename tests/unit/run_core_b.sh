#!/usr/bin/env bash
# Tree, bank and sequencer unit checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build="${UNIT_BUILD:-$root/build}/unit_b"
jobs=4
failures=0

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL: verilator is not installed"
  exit 1
fi

mkdir -p "$build"

sources_tree=(
  "$root/rtl/pacd_pkg.sv"
  "$root/rtl/pacd_tree.sv"
  "$root/rtl/pacd_banks.sv"
  "$root/rtl/pacd_clock_gate.sv"
  "$root/rtl/pacd_sram_64x256.sv"
  "$root/tb/models/ICGx2_ASAP7_75t_R.sv"
  "$root/tb/models/fakeram7_64x256.sv"
)
sources_control=(
  "${sources_tree[@]}"
  "$root/rtl/pacd_control.sv"
  "$root/rtl/pacd_channel.sv"
)

for file in "${sources_control[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

# Record one result
report() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "  pass  $name"
  else
    echo "  FAIL  $name"
    failures=$((failures + 1))
  fi
}

# Lint every module at both sizes
echo "lint"
for surv in 1 2; do
  for module in pacd_tree pacd_banks pacd_control; do
    verilator --lint-only -Wall -GSURV=$surv --top-module $module "${sources_control[@]}" \
      > "$build/lint_${module}_$surv.log" 2>&1
    report "$module SURV=$surv" $?
  done
done
verilator --lint-only -Wall --top-module pacd_channel "$root/rtl/pacd_channel.sv" \
  > "$build/lint_pacd_channel.log" 2>&1
report "pacd_channel" $?

# Build one bench
build_bench() {
  local bench=$1
  local surv=$2
  shift 2
  local folder="$build/${bench}_$surv"
  echo "build $bench SURV=$surv"
  verilator --binary --timing -j $jobs -Wall -Wno-fatal -GSURV=$surv --top-module "$bench" \
    -Mdir "$folder" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$@" \
    > "$folder.build.log" 2>&1
  report "build $bench SURV=$surv" $?
}

# Run one bench, expecting a pass or a failure
run_bench() {
  local bench=$1
  local surv=$2
  local expect=$3
  local arguments=$4
  local name="$bench SURV=$surv $arguments"
  local log="$build/${bench}_${surv}${arguments//[+= ]/_}.log"
  local status
  echo "run $name"
  if [ ! -x "$build/${bench}_$surv/V$bench" ]; then
    report "$name (not built)" 1
    return
  fi
  timeout 600 "$build/${bench}_$surv/V$bench" $arguments > "$log" 2>&1
  status=$?
  grep -E "^(tree|control) bench:" "$log" | sed 's/^/    /'
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "bench: PASS" "$log"; then
      report "$name" 0
    else
      grep -m 5 ERROR "$log" | sed 's/^/    /'
      report "$name" 1
    fi
  else
    if [ $status -ne 0 ] && grep -q "bench: FAIL" "$log"; then
      grep -m 2 ERROR "$log" | sed 's/^/    /'
      report "$name fails as it must" 0
    else
      report "$name did not fail" 1
    fi
  fi
}

for surv in 1 2; do
  build_bench tb_pacd_tree $surv "${sources_tree[@]}" "$root/tests/unit/tree/tb_pacd_tree.sv"
  run_bench tb_pacd_tree $surv pass "+seed=1"
  run_bench tb_pacd_tree $surv pass "+seed=7"
  build_bench tb_pacd_control $surv "${sources_control[@]}" "$root/tests/unit/control/tb_pacd_control.sv"
  run_bench tb_pacd_control $surv pass "+seed=1"
  run_bench tb_pacd_control $surv pass "+seed=7"
done

# Each bench must catch a broken input
run_bench tb_pacd_tree 2 fail "+seed=1 +break=leaf"
run_bench tb_pacd_control 2 fail "+seed=1 +break=mask"

# Build and run a bench on a mutated copy of the RTL, which must fail
run_mutant() {
  local mutant=$1
  local bench=$2
  local surv=$3
  local seed=$4
  local log="$build/mutant_${mutant}_${surv}_seed$seed.log"
  local name="$bench SURV=$surv +seed=$seed on the RTL mutant $mutant"
  echo "run $name"
  if [ ! -x "$build/${mutant}_$surv/V$bench" ]; then
    report "$name (not built)" 1
    return
  fi
  timeout 600 "$build/${mutant}_$surv/V$bench" "+seed=$seed" > "$log" 2>&1
  if [ $? -ne 0 ] && grep -q "bench: FAIL" "$log"; then
    grep -m 1 ERROR "$log" | sed 's/^/    /'
    report "$name fails as it must" 0
  else
    report "$name did not fail" 1
  fi
}

# Check the tree mutant at SURV=1 alone, the size that is built, because each tree bench build takes about 40 s
mutant=tree_g_floor_32
rm -rf "$build/rtl_$mutant"
if python3 "$root/tests/cases/mutants/write_mutant.py" "$mutant" "$build/rtl_$mutant" > "$build/write_$mutant.log" 2>&1; then
  echo "build tb_pacd_tree SURV=1 on the RTL mutant $mutant"
  verilator --binary --timing -j $jobs -Wall -Wno-fatal -GSURV=1 --top-module tb_pacd_tree \
    -Mdir "$build/${mutant}_1" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/rtl/pacd_pkg.sv" "$build/rtl_$mutant/pacd_tree.sv" "$root/rtl/pacd_banks.sv" "$root/rtl/pacd_clock_gate.sv" \
    "$root/rtl/pacd_sram_64x256.sv" "$root/tb/models/ICGx2_ASAP7_75t_R.sv" "$root/tb/models/fakeram7_64x256.sv" \
    "$root/tests/unit/tree/tb_pacd_tree.sv" > "$build/${mutant}_1.build.log" 2>&1
  report "build tb_pacd_tree SURV=1 on the RTL mutant $mutant" $?
  run_mutant "$mutant" tb_pacd_tree 1 1
  run_mutant "$mutant" tb_pacd_tree 1 7
else
  cat "$build/write_$mutant.log"
  report "writing the RTL mutant $mutant" 1
fi

# Check the sequencer mutant at both sizes, since the derivative's draw of seed 3 left it alive at SURV=2
# The control bench builds in about 10 s.
mutant=control_bit_index_11
rm -rf "$build/rtl_$mutant"
if python3 "$root/tests/cases/mutants/write_mutant.py" "$mutant" "$build/rtl_$mutant" > "$build/write_$mutant.log" 2>&1; then
  for surv in 1 2; do
    echo "build tb_pacd_control SURV=$surv on the RTL mutant $mutant"
    verilator --binary --timing -j $jobs -Wall -Wno-fatal -GSURV=$surv --top-module tb_pacd_control \
      -Mdir "$build/${mutant}_$surv" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${sources_tree[@]}" "$build/rtl_$mutant/pacd_control.sv" "$root/rtl/pacd_channel.sv" \
      "$root/tests/unit/control/tb_pacd_control.sv" > "$build/${mutant}_$surv.build.log" 2>&1
    report "build tb_pacd_control SURV=$surv on the RTL mutant $mutant" $?
    run_mutant "$mutant" tb_pacd_control $surv 1
    run_mutant "$mutant" tb_pacd_control $surv 7
  done
else
  cat "$build/write_$mutant.log"
  report "writing the RTL mutant $mutant" 1
fi

if [ $failures -eq 0 ]; then
  echo "tree, bank and sequencer units: PASS"
  exit 0
fi
echo "tree, bank and sequencer units: FAIL ($failures)"
exit 1
