#!/usr/bin/env bash
# Metric loop by stage

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:?BUILD_DIR is not set}
reports=${REPORT_DIR:?REPORT_DIR is not set}
signed=${SIGNED_REPORT:-$reports/metric_loop_SS.rpt}
mkdir -p "$reports"
table=$reports/stage_loop.txt

# Read the worst loop slack and the worst setup at SS of a stage
loop_slack() {
  sed -n 's/^\(pass\|FAIL\)  worst slack \(-\?[0-9.]*\) ps at \([^,]*\),.*/\2 \3/p' "$1"
}
setup_slack() {
  local summary=$build/reports/$1.summary.rpt
  sed -n 's/^setup at ss: worst \(-\?[0-9.]*\) ps.*/\1/p; s/^wns max \(-\?[0-9.]*\)$/\1/p' "$summary" | head -1
}

rows=()
for stage in 3_place 4_cts; do
  report=$reports/metric_loop_$stage.rpt
  echo "stage loop: $stage, estimated parasitics"
  rm -f "$report"
  METRIC_REPORT=$report REPORT_DEF=$build/$stage.def REPORT_SPEF= REPORT_CORNER=SS \
    openroad -no_splash -threads 4 -exit scripts/metric_loop.tcl > "$reports/metric_loop_$stage.log" 2>&1
  status=$?

  # A loop that misses exits 1 with its report written; anything else is a failed run
  if [ ! -s "$report" ] || { [ $status -ne 0 ] && ! grep -q '^metric loop SS: FAIL' "$report"; }; then
    tail -5 "$reports/metric_loop_$stage.log"
    echo "stage loop: FAIL, no metric loop report for $stage (exit $status)"
    exit 1
  fi
  read -r slack end < <(loop_slack "$report")
  setup=$(setup_slack "$stage")
  if [ -z "${slack:-}" ] || [ -z "$setup" ]; then
    echo "stage loop: FAIL, no loop or setup figure for $stage"
    exit 1
  fi
  rows+=("$(printf '%-26s %12s %12s  %s' "$stage" "$slack" "$setup" "$end")")
done

# Add the signed-off figure, from the metric loop report of the last sign-off run
if [ ! -f "$signed" ]; then
  echo "stage loop: FAIL, no signed-off metric loop report $signed"
  exit 1
fi
read -r slack end < <(loop_slack "$signed")
setup=$(setup_slack 6_final)
if [ -z "${slack:-}" ] || [ -z "$setup" ]; then
  echo "stage loop: FAIL, no loop or setup figure in $signed"
  exit 1
fi
rows+=("$(printf '%-26s %12s %12s  %s' "routed, sign-off SPEF" "$slack" "$setup" "$end")")

{
  echo "Metric loop at SS by stage, $build"
  echo
  printf '%-26s %12s %12s  %s\n' stage "loop ps" "setup ps" "worst loop endpoint"
  printf '%s\n' "${rows[@]}"
  echo
  echo "Placement and clock tree stages use parasitics estimated from the placement; the setup column"
  echo "is the flow's own summary at each stage (at the routed stage, with the flow's estimate)."
} > "$table"
cat "$table"
