#!/usr/bin/env bash
# Proof of the trellis unit's pair order at SURV = 2
#
# Slot 0 of each state holds the better survivor and slot 1 the worse, so slot 1 is never valid
# without slot 0 nor ahead of it. This proves that for every reachable state of the trellis unit by
# temporal induction from reset, and with it that the result scan's odd-over-even pick is never
# taken at this size: the term stuck at 0 (the mutant trellis_odd_over_even_stuck) is equivalent.

set -u
cd "$(dirname "$0")/.."

rtl=rtl/pacd_trellis.sv
fault=none
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FILE] [--fault swap|scan]" >&2; exit 2 ;;
  esac
done

say() {
  echo "[proof] $*"
}

cases=tests/cases/pair_order_proof
build=${PROOF_BUILD:-build}/pair_order_proof
mkdir -p "$build"
copy="$build/pacd_trellis_$fault.sv"
log="$build/proof_$fault.log"

# Copy the trellis source and insert the assertions ahead of its last endmodule
say "insert $cases/pair_order_asserts.svh into a copy of $rtl"
if ! python3 - "$rtl" "$cases/pair_order_asserts.svh" "$copy" << 'PY'
import sys
source = open(sys.argv[1]).read()
asserts = open(sys.argv[2]).read()
end = source.rstrip().rfind("endmodule")
if end < 0:
    sys.exit("no endmodule in " + sys.argv[1])
open(sys.argv[3], "w").write(source[:end] + asserts + "\nendmodule\n")
PY
then
  say "FAIL could not write $copy"
  exit 1
fi

# Break the unit on request, which must then fail with a counterexample
edit() {
  local before
  before=$(md5sum < "$copy")
  sed -i "$1" "$copy"
  if [ "$(md5sum < "$copy")" = "$before" ]; then
    say "FAIL the $fault fault found nothing to change"
    exit 1
  fi
}
case $fault in
  none) ;;
  swap)
    # Write slot 1 into the even path and slot 0 into the odd one
    edit 's/assign metric_next\[2\*n\] = slot0_metric;/assign metric_next[2*n] = slot1_metric;/;
          s/assign metric_next\[2\*n+1\] = slot1_metric;/assign metric_next[2*n+1] = slot0_metric;/;
          s/assign valid_next\[2\*n\] = slot0_valid;/assign valid_next[2*n] = slot1_valid;/;
          s/assign valid_next\[2\*n+1\] = slot1_valid;/assign valid_next[2*n+1] = slot0_valid;/'
    say "fault: the slots are swapped at the metric registers"
    ;;
  scan)
    # Read each pair crosswise in the result scan
    edit 's/assign even_metric = metric\[{pair_index, 1.b0}\];/assign even_metric = metric[{pair_index, 1'"'"'b1}];/;
          s/assign odd_metric = metric\[{pair_index, 1.b1}\];/assign odd_metric = metric[{pair_index, 1'"'"'b0}];/;
          s/assign even_valid = valid\[{pair_index, 1.b0}\];/assign even_valid = valid[{pair_index, 1'"'"'b1}];/;
          s/assign odd_valid = valid\[{pair_index, 1.b1}\];/assign odd_valid = valid[{pair_index, 1'"'"'b0}];/'
    say "fault: the result scan reads each pair crosswise"
    ;;
  *)
    say "unknown fault '$fault'"
    exit 2
    ;;
esac

say "prove the pair order of every state and that odd_over_even stays 0, by induction from reset"
rm -f "$log"
yosys -q -l "$log" -p "read_slang -G SURV=2 --top pacd_trellis $copy; script $cases/prove.ys" > /dev/null 2>&1
status=$?

# The solver imports each assertion again at every time step: count them by name
asserts=$(grep "Import proof for assert" "$log" 2> /dev/null | sort -u | wc -l)
if [ "${asserts:-0}" -ne 17 ]; then
  say "FAIL expected 17 assertions (16 pairs and the scan's pick), the log imports ${asserts:-0}, log in $log"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$log"; then
  grep -E "Base case for induction length|Induction step proven" "$log" | sed 's/^/  /'
  say "PROVED for every reachable state, log in $log"
  exit 0
fi
if grep -q "model found for base case: FAIL" "$log" 2> /dev/null; then
  say "counterexample from reset (inputs by time step):"
  sed -n '/model found for base case: FAIL/,$p' "$log" | grep -E "^ +[0-9]+ \\\\(init|step|rst|frozen|search) " |
    awk '{ printf "  step %s %s = %s\n", $1, $2, $3 }'
  say "FAILED, log in $log"
  exit 1
fi
[ -f "$log" ] && tail -20 "$log"
say "UNDECIDED, yosys ended with status $status and no proof result, log in $log"
exit 1
