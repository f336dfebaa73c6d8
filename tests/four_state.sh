#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
FILES=${FILES:-rtl/files.f}
SEED=${SEED:-1}
LOG=$BUILD/logs/four_state.log
mkdir -p "$BUILD/logs"

# Take the simulator command from the tool settings unless it is given
if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(printf 'show:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -f tools/tools.mk -f - show 2>/dev/null)
fi
if [ -z "${SIM_RUN:-}" ]; then
  echo "four-state: FAIL, no SIM_RUN in tools/tools.mk or the environment"
  exit 1
fi

echo "four-state: simulating $FILES with seed $SEED"
start=$SECONDS
# shellcheck disable=SC2086
$SIM_RUN -f "$FILES" tb/models/*.sv tb/pacd_tb_harness.sv tb/pacd_tb_sram_checks.sv tb/pacd_tb.sv \
  --top pacd_tb --seed "$SEED" +test=xcheck +period_ns=0.909 > "$LOG" 2>&1
status=$?
last=$(grep -v '^\s*$' "$LOG" | tail -1)

if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'ERROR' -e 'BENCH FAIL' "$LOG"; then
  echo "four-state: pass in $((SECONDS - start)) s, no control output unknown after reset"
  exit 0
fi
echo "four-state: FAIL in $((SECONDS - start)) s (exit $status), see $LOG"
grep -m 5 -e 'ERROR' -e 'unknown' -e 'BENCH FAIL' "$LOG"
exit 1
