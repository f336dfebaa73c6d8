#!/bin/sh
# Mask reload bench with crossing skew

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${UNIT_BUILD:-$root/build}/crossing_skew"
bench="$root/tests/unit/skew"
seeds="${CROSSING_SKEW_SEEDS:-1 2 3 4 5 6 7 8}"
scenarios=3000
jobs=4
passed=0
failures=0
started=$(date +%s)

cd "$root" || exit 1
mkdir -p "$build"

report() {
  echo "run_crossing_skew: $1"
}

# Scenario kinds, in the order of the bench's failure counts
kinds="core reset alone|commit near a core reset|fab reset during the reload|commit after a fab reset|fab reset during a commit|core reset at an acknowledge|core reset at a reload acknowledge|snapshot after a fab reset"
kind_name() {
  echo "$kinds" | cut -d '|' -f "$(($1 + 1))"
}

# Copy the RTL and apply the patches in order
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

# Judge the runs that must pass, where any failed scenario fails the seed
judge_passing() {
  run=$1
  for seed in $seeds; do
    log="$build/$run.seed$seed.log"
    count=$(failed "$log")
    if grep -q '^crossing_skew: PASS' "$log"; then
      report "$run seed $seed passed, $count of $scenarios scenarios failed"
      passed=$((passed + 1))
    else
      report "$run seed $seed FAILED, ${count:-an unknown number} of $scenarios scenarios failed, see $log"
      grep '^crossing_skew: failed scenarios by kind' "$log"
      grep '^crossing_skew: scenario .* failed' "$log" | head -3
      failures=$((failures + 1))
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

# Snapshot figures of one log: checked, mixed, stale, stuck busy and withdrawn
snapshot_figures() {
  sed -n 's/^crossing_skew: \([0-9]*\) snapshots checked, \([0-9]*\) mixed, \([0-9]*\) stale, \([0-9]*\) with busy bits stuck, \([0-9]*\) withdrawn by a fab reset.*/\1 \2 \3 \4 \5/p' "$1" | tail -1
}

# Core resets left while a withdrawn commit could still be seen: count, masks taken, latest and bound in ns
withdrawn_figures() {
  sed -n 's/^crossing_skew: \([0-9]*\) core resets left while a withdrawn commit could still be seen, \([0-9]*\) took its mask, the latest \([0-9.]*\) ns after the fab reset (bound \([0-9.]*\) ns)$/\1 \2 \3 \4/p' "$1" | tail -1
}

# Worst timed first beat after a reload and its bound, in ns
first_beat_figures() {
  sed -n 's/^crossing_skew: [0-9]* first beats checked, .* timed (worst \([0-9.]*\) ns, bound \([0-9.]*\) ns)$/\1 \2/p' "$1" | tail -1
}

larger() {
  awk -v a="$1" -v b="$2" 'BEGIN { print (a + 0 > b + 0) ? a : b }'
}

seed_count=$(echo $seeds | wc -w)
runs=$((seed_count * scenarios))

report "write the RTL copies"
write_rtl revision2 eco/rtl.patch eco/revision2/rtl.patch
write_rtl revision1 eco/rtl.patch
write_rtl no_m2 eco/rtl.patch eco/revision2/rtl.patch tests/cases/eco_without_m2.patch
write_rtl no_m3 eco/rtl.patch eco/revision2/rtl.patch tests/cases/eco_without_m3.patch

report "build eight benches, four at a time"
build_bench skew_revision2 "$build/rtl_revision2/rtl" skew
build_bench skew_revision1 "$build/rtl_revision1/rtl" skew
build_bench skew_no_m2 "$build/rtl_no_m2/rtl" skew
build_bench skew_no_m3 "$build/rtl_no_m3/rtl" skew
wait
build_bench zero_revision2 "$build/rtl_revision2/rtl" zero
build_bench zero_no_m2 "$build/rtl_no_m2/rtl" zero
build_bench zero_no_m3 "$build/rtl_no_m3/rtl" zero
build_bench skew_released rtl skew
wait

# Revision 2, with and without the skew model, and under software that never queues a commit
for model in skew zero; do
  name=${model}_revision2
  if built "$name"; then
    report "revision 2, $model synchronizers, $seed_count seeds of $scenarios scenarios"
    run_seeds "$name" "$name"
    judge_passing "$name"
  fi
done
if built skew_revision2; then
  report "revision 2, skew synchronizers, every COMMIT after COMMIT_BUSY reads 0"
  run_seeds skew_revision2 skew_revision2_idle +commit_when_idle
  judge_passing skew_revision2_idle
fi

# Snapshot, withdrawn commit and first-beat figures of the revision 2 runs within the specification
for run in skew_revision2 zero_revision2 skew_revision2_idle; do
  [ -f "$build/$run.seed$(echo $seeds | cut -d ' ' -f 1).log" ] || continue
  checked=0
  mixed=0
  stale=0
  releases=0
  taken=0
  latest=0.000
  withdrawn_bound=unknown
  worst_beat=0.000
  beat_bound=unknown
  for seed in $seeds; do
    log="$build/$run.seed$seed.log"
    figures=$(snapshot_figures "$log")
    if [ -z "$figures" ]; then
      report "$run seed $seed has no snapshot figures, see $log"
      failures=$((failures + 1))
    else
      set -- $figures
      checked=$((checked + $1))
      mixed=$((mixed + $2))
      stale=$((stale + $3))
    fi

    figures=$(withdrawn_figures "$log")
    if [ -z "$figures" ]; then
      report "$run seed $seed has no withdrawn commit figures, see $log"
      failures=$((failures + 1))
    else
      set -- $figures
      releases=$((releases + $1))
      taken=$((taken + $2))
      latest=$(larger "$3" "$latest")
      withdrawn_bound=$4
    fi

    figures=$(first_beat_figures "$log")
    if [ -z "$figures" ]; then
      report "$run seed $seed has no first-beat figures, see $log"
      failures=$((failures + 1))
    else
      set -- $figures
      worst_beat=$(larger "$1" "$worst_beat")
      beat_bound=$2
    fi
  done
  report "$run: $checked snapshots checked in '$(kind_name 7)', $mixed mixed, $stale stale"
  report "$run: $releases core resets left while a withdrawn commit could still be seen, $taken took its mask, the latest $latest ns after the fab reset (bound $withdrawn_bound ns)"
  report "$run: worst timed first beat $worst_beat ns after core_rst_n rose (bound $beat_bound ns)"
done

# Revision 2 with fab reset pulses of 0.3 to 7.5 ns, under the 8 fab_clk cycles required, which must
# give at least one mixed snapshot
if built skew_revision2; then
  report "revision 2, skew synchronizers, short fab reset pulses, which must mix a snapshot in '$(kind_name 7)'"
  run_seeds skew_revision2 skew_revision2_short +short_fab_reset
  judge_fault skew_revision2_short 7
  mixed_total=0
  stale_total=0
  complete=1
  for seed in $seeds; do
    log="$build/skew_revision2_short.seed$seed.log"
    figures=$(snapshot_figures "$log")
    if [ -z "$figures" ]; then
      report "skew_revision2_short seed $seed has no snapshot figures, see $log"
      complete=0
      continue
    fi
    set -- $figures
    mixed_total=$((mixed_total + $2))
    stale_total=$((stale_total + $3))
    report "skew_revision2_short seed $seed: $(failed_of_kind "$log" 7) failed in '$(kind_name 7)', $2 mixed and $3 stale of $1 snapshots, $4 with busy bits stuck"
  done
  summary="$total of $runs scenarios failed, $aimed of them in '$(kind_name 7)', in $seeds_failed of $seed_count seeds, $mixed_total mixed and $stale_total stale snapshots"
  if [ "$complete" -eq 1 ] && [ "$mixed_total" -gt 0 ]; then
    report "skew_revision2_short failed as it must: $summary"
    grep -h 'mixed snapshot' "$build"/skew_revision2_short.seed*.log | head -1
    passed=$((passed + 1))
  else
    report "skew_revision2_short FAILED to mix a snapshot: $summary"
    failures=$((failures + 1))
  fi
fi

# Revision 1, which must stage a mix where a second core reset cuts a reload's acknowledge short
if built skew_revision1; then
  report "revision 1, skew synchronizers, which must fail in '$(kind_name 6)'"
  run_seeds skew_revision1 skew_revision1
  judge_fault skew_revision1 6
  summary="$total of $runs scenarios failed, $aimed of them in '$(kind_name 6)', in $seeds_failed of $seed_count seeds, $(sum_of_kind skew_revision1 5) in '$(kind_name 5)' and $(sum_of_kind skew_revision1 7) in '$(kind_name 7)'"
  if [ "$seeds_failed" -eq "$seed_count" ]; then
    report "skew_revision1 failed as it must: $summary"
    grep -h "^crossing_skew: scenario .* ($(kind_name 6)) failed" "$build"/skew_revision1.seed*.log | head -1
    passed=$((passed + 1))
  else
    report "skew_revision1 FAILED to show the fault in every seed: $summary"
    failures=$((failures + 1))
  fi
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
    report "revision 2 without the fix of $(echo $fault | tr m M), $model synchronizers"
    run_seeds "$name" "$name"
    judge_fault "$name" $kind
    summary="$total of $runs scenarios failed, $aimed of them in '$(kind_name $kind)', in $seeds_failed of $seed_count seeds"
    if [ $model = skew ]; then
      summary="$summary (revision 2: $(sum_of_kind skew_revision2 $kind) in that kind)"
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

# A wrong reference, reloading the zero mask, must fail on revision 2
if [ -f "$build/zero_revision2.built" ]; then
  log="$build/zero_revision2.break.log"
  "$build/zero_revision2/bench" +verilator+rand+reset+2 +seed=1 +scenarios=200 +break > "$log" 2>&1
  if grep -q '^crossing_skew: PASS' "$log"; then
    report "zero_revision2 with a broken reference PASSED, the bench checks nothing"
    failures=$((failures + 1))
  elif grep -q 'first beat binds' "$log"; then
    report "zero_revision2 with a broken reference failed as it must"
    grep -m 1 'ERROR' "$log"
    passed=$((passed + 1))
  else
    report "zero_revision2 with a broken reference ended without a mismatch, see $log"
    failures=$((failures + 1))
  fi
fi

# The released RTL, checked by the revision 0 rules that CONFIG selects, for information
if built skew_released; then
  report "released RTL, skew synchronizers, for information"
  run_seeds skew_released skew_released
  total=0
  line=""
  for kind in 0 1 2 3 4 5 6 7; do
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
report "$passed passed, $failures failed"
if [ "$failures" -eq 0 ]; then
  exit 0
fi
exit 1
