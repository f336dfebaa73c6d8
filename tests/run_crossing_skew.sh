#!/bin/sh
# Mask reload bench with crossing skew

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${UNIT_BUILD:-$root/build}/crossing_skew"
bench="$root/tests/unit/skew"
seeds="${CROSSING_SKEW_SEEDS:-1 2 3 4 5 6 7 8}"
misses_file="${CROSSING_SKEW_MISSES:-tests/cases/crossing_skew_misses.txt}"
scenarios=3000
jobs=4
passed=0
failures=0
misses=0
started=$(date +%s)

cd "$root" || exit 1
mkdir -p "$build"

report() {
  echo "run_crossing_skew: $1"
}

if [ ! -f "$misses_file" ]; then
  report "the list of known misses $misses_file is missing"
  exit 1
fi

# Scenario kinds, in the order of the bench's failure counts
kinds="core reset alone|commit near a core reset|fab reset during the reload|commit after a fab reset|fab reset during a commit|core reset at an acknowledge"
kind_name() {
  echo "$kinds" | cut -d '|' -f "$(($1 + 1))"
}

# Copy the RTL, apply the ECO and then any fault patch
write_rtl() {
  name=$1
  shift
  rm -rf "$build/rtl_$name"
  mkdir -p "$build/rtl_$name/rtl"
  cp rtl/*.sv "$build/rtl_$name/rtl/"
  for change in "$@"; do
    if ! patch --no-backup-if-mismatch -d "$build/rtl_$name" -p1 < "$change" > "$build/rtl_$name.patch.log" 2>&1; then
      report "patching $name with $change FAILED, see $build/rtl_$name.patch.log"
      failures=$((failures + 1))
      return 1
    fi
  done
  return 0
}

# Build one bench in the background, with the skew model or with rtl/pacd_sync.sv
build_bench() {
  name=$1
  sources=$2
  model=$3
  if [ "$model" = skew ]; then
    sync="$bench/pacd_sync.sv"
    define=-DCROSSING_SKEW
  else
    sync=rtl/pacd_sync.sv
    define=-UCROSSING_SKEW
  fi
  rm -f "$build/$name.built"
  (
    verilator --binary --timing -j 1 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ns/1ps "$define" \
        --top-module tb_crossing_skew -Mdir "$build/$name" -o bench "$sync" "$sources/pacd_clock_gate.sv" \
        tb/models/ICGx2_ASAP7_75t_R.sv "$sources/pacd_sram_64x28.sv" tb/models/fakeram7_64x28.sv \
        "$sources/pacd_ingress.sv" "$sources/pacd_ahb.sv" "$sources/pacd_cdc.sv" "$bench/tb_crossing_skew.sv" \
        > "$build/$name.build.log" 2>&1 && touch "$build/$name.built"

    # Drop the precompiled headers, 145 MB a build, which the runs do not need
    rm -f "$build/$name"/*.gch
  ) &
}

built() {
  if [ -f "$build/$1.built" ]; then
    return 0
  fi
  report "build of $1 FAILED, see $build/$1.build.log"
  grep '%Error' "$build/$1.build.log" | head -5
  failures=$((failures + 1))
  return 1
}

# Run every seed of one bench, four at a time, into logs named by the run
run_seeds() {
  name=$1
  run=$2
  shift 2
  count=0
  for seed in $seeds; do
    "$build/$name/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" +scenarios="$scenarios" "$@" \
        > "$build/$run.seed$seed.log" 2>&1 &
    count=$((count + 1))
    if [ $((count % jobs)) -eq 0 ]; then
      wait
    fi
  done
  wait
}

# Failed scenarios of one log, all of them or those of one kind
failed() {
  sed -n 's/^crossing_skew: \([0-9]*\) scenarios, \([0-9]*\) failed$/\2/p' "$1" | tail -1
}

failed_of_kind() {
  sed -n 's/^crossing_skew: failed scenarios by kind: //p' "$1" | tail -1 | cut -d ',' -f "$(($2 + 1))" | tr -d ' '
}

# Sum one kind's failed scenarios over the seeds, or print "unknown" where a log has no summary
sum_of_kind() {
  sum=0
  for seed in $seeds; do
    count=$(failed_of_kind "$build/$1.seed$seed.log" "$2")
    if [ -z "$count" ]; then
      echo unknown
      return
    fi
    sum=$((sum + count))
  done
  echo "$sum"
}

# Kinds listed as known misses of a run
listed_kinds() {
  sed -n "s/^$1|\([0-9]\)|.*/\1/p" "$misses_file"
}

# Judge the runs that must pass. A seed whose failures all fall in the run's listed kinds is a listed
# miss, never a pass, and a listed kind that no seed fails in is an error, so the list stays true.
judge_passing() {
  run=$1
  listed=$(listed_kinds "$run")
  for seed in $seeds; do
    log="$build/$run.seed$seed.log"
    count=$(failed "$log")
    if grep -q '^crossing_skew: PASS' "$log"; then
      report "$run seed $seed passed, $count of $scenarios scenarios failed"
      passed=$((passed + 1))
      continue
    fi
    unlisted=${count:-unknown}
    for kind in $listed; do
      of_kind=$(failed_of_kind "$log" "$kind")
      [ -n "$of_kind" ] && [ "$unlisted" != unknown ] && unlisted=$((unlisted - of_kind))
    done
    if [ "$unlisted" = 0 ] && grep -q '^crossing_skew: 0 errors outside the scenarios$' "$log"; then
      report "$run seed $seed has the listed miss: $count of $scenarios scenarios failed, all in listed kinds"
      grep '^crossing_skew: scenario .* failed' "$log" | head -1
      misses=$((misses + 1))
    else
      report "$run seed $seed FAILED, ${count:-an unknown number} of $scenarios scenarios failed, see $log"
      grep '^crossing_skew: failed scenarios by kind' "$log"
      grep '^crossing_skew: scenario .* failed' "$log" | head -3
      failures=$((failures + 1))
    fi
  done
  for kind in $listed; do
    sum=$(sum_of_kind "$run" "$kind")
    if [ "$sum" = unknown ] || [ "$sum" -eq 0 ]; then
      report "$run: the listed miss in '$(kind_name "$kind")' was not seen ($sum failed), so the list is wrong"
      failures=$((failures + 1))
    else
      report "$run: listed miss, $sum of $runs scenarios failed in '$(kind_name "$kind")'"
    fi
  done
}

# Count the failed scenarios of a fault copy, all of them and those of the kind that aims at its fault
judge_fault() {
  name=$1
  kind=$2
  total=0
  aimed=0
  seeds_failed=0
  for seed in $seeds; do
    log="$build/$name.seed$seed.log"
    count=$(failed "$log")
    of_kind=$(failed_of_kind "$log" "$kind")
    if [ -z "$count" ] || [ -z "$of_kind" ]; then
      report "$name seed $seed ended without a summary, see $log"
      failures=$((failures + 1))
      continue
    fi
    total=$((total + count))
    aimed=$((aimed + of_kind))
    if [ "$of_kind" -gt 0 ]; then
      seeds_failed=$((seeds_failed + 1))
    fi
  done
}

seed_count=$(echo $seeds | wc -w)
runs=$((seed_count * scenarios))

report "write the RTL copies"
write_rtl patched eco/rtl.patch
write_rtl no_m2 eco/rtl.patch tests/cases/eco_without_m2.patch
write_rtl no_m3 eco/rtl.patch tests/cases/eco_without_m3.patch
write_rtl fix_m6 eco/rtl.patch tests/cases/eco_fix_m6.patch

report "build eight benches, four at a time"
build_bench skew_patched "$build/rtl_patched/rtl" skew
build_bench skew_no_m2 "$build/rtl_no_m2/rtl" skew
build_bench skew_no_m3 "$build/rtl_no_m3/rtl" skew
build_bench skew_released rtl skew
wait
build_bench zero_patched "$build/rtl_patched/rtl" zero
build_bench zero_no_m2 "$build/rtl_no_m2/rtl" zero
build_bench zero_no_m3 "$build/rtl_no_m3/rtl" zero
build_bench skew_fix_m6 "$build/rtl_fix_m6/rtl" skew
wait

# Patched RTL, with and without the skew model
for model in skew zero; do
  name=${model}_patched
  if built "$name"; then
    report "patched RTL, $model synchronizers, $seed_count seeds of $scenarios scenarios"
    run_seeds "$name" "$name"
    judge_passing "$name"
  fi
done

# Patched RTL under software that never queues a commit, and with the candidate fix of M6
if built skew_patched; then
  report "patched RTL, skew synchronizers, every COMMIT after COMMIT_BUSY reads 0"
  run_seeds skew_patched skew_patched_idle +commit_when_idle
  judge_passing skew_patched_idle
fi
if built skew_fix_m6; then
  report "patched RTL with the candidate fix of M6, skew synchronizers"
  run_seeds skew_fix_m6 skew_fix_m6
  judge_passing skew_fix_m6
fi

# Fault copies, which the skew model must show and which the zero-skew synchronizers are not expected to
for fault in m2 m3; do
  if [ $fault = m2 ]; then
    kind=2
  else
    kind=3
  fi
  for model in skew zero; do
    name=${model}_no_$fault
    built "$name" || continue
    report "patched RTL without the fix of $(echo $fault | tr m M), $model synchronizers"
    run_seeds "$name" "$name"
    judge_fault "$name" $kind
    summary="$total of $runs scenarios failed, $aimed of them in '$(kind_name $kind)', in $seeds_failed of $seed_count seeds"
    if [ $model = skew ]; then
      summary="$summary (the patched RTL: $(sum_of_kind skew_patched $kind) in that kind)"
    fi
    if [ $model = zero ]; then
      if [ "$seeds_failed" -eq 0 ]; then
        report "$name not caught without the skew model: $summary"
      else
        report "$name caught without the skew model: $summary"
      fi
    elif [ "$seeds_failed" -eq "$seed_count" ]; then
      report "$name failed as it must: $summary"
      passed=$((passed + 1))
    else
      report "$name FAILED to show the fault in every seed: $summary"
      failures=$((failures + 1))
    fi
  done
done

# A wrong reference, reloading the zero mask, must fail on the patched RTL
if [ -f "$build/zero_patched.built" ]; then
  log="$build/zero_patched.break.log"
  "$build/zero_patched/bench" +verilator+rand+reset+2 +seed=1 +scenarios=200 +break > "$log" 2>&1
  if grep -q '^crossing_skew: PASS' "$log"; then
    report "zero_patched with a broken reference PASSED, the bench checks nothing"
    failures=$((failures + 1))
  elif grep -q 'first beat binds' "$log"; then
    report "zero_patched with a broken reference failed as it must"
    grep -m 1 'ERROR' "$log"
    passed=$((passed + 1))
  else
    report "zero_patched with a broken reference ended without a mismatch, see $log"
    failures=$((failures + 1))
  fi
fi

# The released RTL, checked by the revision 0 rules that CONFIG selects, for information
if built skew_released; then
  report "released RTL, skew synchronizers, for information"
  run_seeds skew_released skew_released
  total=0
  line=""
  for kind in 0 1 2 3 4 5; do
    sum=$(sum_of_kind skew_released $kind)
    if [ "$sum" = unknown ]; then
      report "released RTL: a log has no summary, see $build/skew_released.seed*.log"
      failures=$((failures + 1))
      break
    fi
    total=$((total + sum))
    line="$line, $sum in '$(kind_name $kind)'"
  done
  report "released RTL: $total of $runs scenarios failed$line"
  cat "$build"/skew_released.seed*.log | grep '^crossing_skew: scenario .* failed' | head -3
fi

report "took $(($(date +%s) - started)) s"
report "$passed passed, $failures failed, $misses with a listed miss"
if [ "$failures" -eq 0 ]; then
  exit 0
fi
exit 1
