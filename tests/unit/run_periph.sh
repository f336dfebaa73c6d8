#!/bin/sh
# Peripheral unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build}/unit_p"
bench="$root/tests/unit/periph"
threads=4
failures=0

cd "$root" || exit 1
mkdir -p "$build"

report() {
  echo "run_periph: $1"
}

# Lint one top at -Wall, for both sizes where it has SURV
lint() {
  name=$1
  sizes=$2
  shift 2
  for surv in $sizes; do
    option=""
    label="$name"
    log="$build/lint_$name.log"
    if [ "$surv" != "-" ]; then
      option="-GSURV=$surv"
      label="$name SURV=$surv"
      log="$build/lint_${name}_$surv.log"
    fi
    if verilator --lint-only -Wall $option --top-module "$name" "$@" > "$log" 2>&1; then
      report "lint $label passed"
    else
      report "lint $label FAILED, see $log"
      grep '^%' "$log" | head -5
      failures=$((failures + 1))
    fi
  done
}

# Compile one bench
compile() {
  name=$1
  top=$2
  shift 2
  if verilator --binary --timing -j "$threads" --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY --timescale 1ns/1ps \
      -I"$bench" --top-module "$top" -Mdir "$build/$name" -o bench "$@" > "$build/$name.build.log" 2>&1; then
    report "built $name"
    return 0
  fi
  report "build of $name FAILED, see $build/$name.build.log"
  failures=$((failures + 1))
  return 1
}

# Run a bench that must pass, and once with +break, which selects a
# deliberately wrong reference inside the bench and must fail
run() {
  name=$1
  seed=$2
  log="$build/$name.seed$seed.log"
  if "$build/$name/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 && grep -q ': PASS' "$log"; then
    report "$name seed $seed passed"
  else
    report "$name seed $seed FAILED, see $log"
    grep -E 'Error|Fatal' "$log" | head -5
    failures=$((failures + 1))
  fi
}

run_broken() {
  name=$1
  log="$build/$name.break.log"
  if "$build/$name/bench" +verilator+rand+reset+2 +break > "$log" 2>&1; then
    report "$name with a broken reference PASSED, the bench checks nothing"
    failures=$((failures + 1))
  else
    report "$name with a broken reference failed as it must"
    grep -E 'Error|Fatal' "$log" | head -1
  fi
}

# Run a bench built on a mutated copy of the RTL, which must fail
run_mutant() {
  name=$1
  seed=$2
  log="$build/$name.seed$seed.log"
  if "$build/$name/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1; then
    report "$name seed $seed PASSED, the bench misses this RTL mutant"
    failures=$((failures + 1))
  elif grep -q 'Assertion failed' "$log"; then
    report "$name seed $seed failed as it must"
    grep -m 1 'Assertion failed' "$log"
  else
    report "$name seed $seed ended without a mismatch, see $log"
    failures=$((failures + 1))
  fi
}

# Write the mutated RTL files of one mutant
write_mutant() {
  rm -rf "$build/rtl_$1"
  if python3 tests/cases/mutants/write_mutant.py "$1" "$build/rtl_$1" > "$build/write_$1.log" 2>&1; then
    return 0
  fi
  report "writing the RTL mutant $1 FAILED, see $build/write_$1.log"
  failures=$((failures + 1))
  return 1
}

rtl="rtl"
models="tb/models"

report "lint"
lint pacd_ingress - $rtl/pacd_clock_gate.sv $rtl/pacd_sram_64x28.sv $rtl/pacd_ingress.sv $models/ICGx2_ASAP7_75t_R.sv $models/fakeram7_64x28.sv
lint pacd_decisions "1 2" $rtl/pacd_clock_gate.sv $rtl/pacd_sram_256x64.sv $rtl/pacd_decisions.sv $models/ICGx2_ASAP7_75t_R.sv $models/fakeram_256x64.sv
lint pacd_traceback "1 2" $rtl/pacd_traceback.sv
lint pacd_ahb "1 2" $rtl/pacd_ahb.sv
lint pacd_cdc - $rtl/pacd_sync.sv $rtl/pacd_cdc.sv
lint pacd_clock_gate - $rtl/pacd_clock_gate.sv $models/ICGx2_ASAP7_75t_R.sv
lint giau_pacd "1 2" -f $rtl/files.f $models/fakeram7_64x28.sv $models/fakeram7_64x256.sv $models/fakeram_256x64.sv $models/ICGx2_ASAP7_75t_R.sv

report "ingress bench"
if compile ingress tb_ingress $rtl/pacd_sync.sv $rtl/pacd_clock_gate.sv $models/ICGx2_ASAP7_75t_R.sv $rtl/pacd_sram_64x28.sv $rtl/pacd_ingress.sv \
    $models/fakeram7_64x28.sv "$bench/tb_ingress.sv"; then
  run ingress 1
  run ingress 2
  run_broken ingress
fi

for surv in 1 2; do
  report "traceback bench, SURV=$surv"
  if compile traceback$surv tb_traceback -GSURV=$surv $rtl/pacd_clock_gate.sv $models/ICGx2_ASAP7_75t_R.sv $rtl/pacd_sram_256x64.sv $rtl/pacd_decisions.sv \
      $rtl/pacd_traceback.sv $models/fakeram_256x64.sv "$bench/tb_traceback.sv"; then
    run traceback$surv 1
    run traceback$surv 2
    run_broken traceback$surv
  fi
done

for mutant in frozen_bit_packed decision_sram1_always_free walk_active_inverted; do
  report "traceback bench on the RTL mutant $mutant"
  if write_mutant $mutant; then
    for surv in 1 2; do
      if compile $mutant$surv tb_traceback -GSURV=$surv $rtl/pacd_clock_gate.sv $models/ICGx2_ASAP7_75t_R.sv \
          $rtl/pacd_sram_256x64.sv $rtl/pacd_decisions.sv "$build/rtl_$mutant/pacd_traceback.sv" \
          $models/fakeram_256x64.sv "$bench/tb_traceback.sv"; then
        run_mutant $mutant$surv 1
        run_mutant $mutant$surv 2
      fi
    done
  fi
done

report "AHB and crossing bench"
if compile ahb_cdc tb_ahb_cdc $rtl/pacd_sync.sv $rtl/pacd_ahb.sv $rtl/pacd_cdc.sv "$bench/tb_ahb_cdc.sv"; then
  for seed in 1 2 3 4; do
    run ahb_cdc $seed
  done
  run_broken ahb_cdc
fi

report "AHB and crossing bench on the RTL mutant codeword_count_bit19"
if write_mutant codeword_count_bit19 &&
    compile codeword_count_bit19 tb_ahb_cdc $rtl/pacd_sync.sv $rtl/pacd_ahb.sv "$build/rtl_codeword_count_bit19/pacd_cdc.sv" \
      "$bench/tb_ahb_cdc.sv"; then
  run_mutant codeword_count_bit19 1
fi

for surv in 1 2; do
  report "top-level ports and resets bench, SURV=$surv"
  if compile top_ports$surv tb_top_ports -GSURV=$surv -f $rtl/files.f $models/fakeram7_64x28.sv \
      $models/fakeram7_64x256.sv $models/fakeram_256x64.sv $models/ICGx2_ASAP7_75t_R.sv "$bench/tb_top_ports.sv"; then
    run top_ports$surv 1
    run top_ports$surv 2
    run_broken top_ports$surv
  fi
done

# Check the top-level mutant at both sizes, because the derivative's draw of seed 3 left it alive in
# giau_pacd_s2, which is giau_pacd with SURV fixed at 2. Each top build takes about 30 s.
report "top-level ports and resets bench on the RTL mutant decoder_gated_in_reset"
mutant=decoder_gated_in_reset
if write_mutant $mutant; then
  sed "s#^rtl/giau_pacd.sv\$#$build/rtl_$mutant/giau_pacd.sv#" $rtl/files.f > "$build/rtl_$mutant/files.f"
  if ! grep -q "rtl_$mutant/giau_pacd.sv" "$build/rtl_$mutant/files.f"; then
    report "file list of the RTL mutant $mutant FAILED, rtl/giau_pacd.sv is not in $rtl/files.f"
    failures=$((failures + 1))
  else
    for surv in 1 2; do
      if compile $mutant$surv tb_top_ports -GSURV=$surv -f "$build/rtl_$mutant/files.f" $models/fakeram7_64x28.sv \
          $models/fakeram7_64x256.sv $models/fakeram_256x64.sv $models/ICGx2_ASAP7_75t_R.sv "$bench/tb_top_ports.sv"; then
        run_mutant $mutant$surv 1
        run_mutant $mutant$surv 2
      fi
    done
  fi
fi

if [ "$failures" -eq 0 ]; then
  report "all passed"
  exit 0
fi
report "$failures failures"
exit 1
