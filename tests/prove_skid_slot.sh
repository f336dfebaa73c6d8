#!/usr/bin/env bash
# Proof of the ingress skid buffer's second slot

set -u
cd "$(dirname "$0")/.."

rtl=rtl/pacd_ingress.sv
fault=none
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FILE] [--fault early|count]" >&2; exit 2 ;;
  esac
done

say() {
  echo "[proof] $*"
}

build=${PROOF_BUILD:-build}/skid_slot_proof
mkdir -p "$build"
copy="$build/pacd_ingress_$fault.sv"
stub="$build/pacd_sram_64x28_stub.sv"

# Write the assertions
# The first two say that no beat goes into slot 1, so its write select is always 0 and holding it at 0
# (the mutant skid_last_slot1_stuck) changes nothing. The helpers state that the ping-pong buffers fill
# and drain in turn and that one readout is in flight at a time; without them the induction step starts
# from unreachable states and fails.
cat > "$build/skid_slot_asserts.svh" << 'SVH'
  always_comb begin
    assert (!(accept && push_slot));
    assert (skid_count <= 2'd1);
    assert (!s_axis_tready || !(&full));
    assert ((full[0] == full[1]) ? (write_buffer == read_buffer) : (full[read_buffer] && write_buffer != read_buffer));
    assert (fill_index == 6'd0 || !full[write_buffer]);
    assert (!read_busy || (load_buffer == read_buffer && full[read_buffer]));
    assert (!(read_active || request_read || data_valid || ld_valid || ld_done) || read_busy);
    assert (!(request_read && request_index == 6'd63) || !read_active);
    assert (!(data_valid && data_index == 6'd63) || !(read_active || request_read));
    assert (!(ld_valid && ld_index == 6'd63) || !(read_active || request_read || data_valid));
    assert (!ld_done || !(read_active || request_read || data_valid || ld_valid));
  end
SVH

# Copy the ingress source and insert the assertions ahead of its last endmodule
say "insert the skid slot assertions into a copy of $rtl"
if ! python3 - "$rtl" "$build/skid_slot_asserts.svh" "$copy" << 'PY'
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

# Stand in for the SRAM wrappers with free read data
# The read data reaches only ld_data and parity_error, so leaving it undriven loses nothing.
cat > "$stub" << 'SV'
module pacd_sram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);
endmodule
SV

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
  early)
    # Mark a buffer full at the end of a frame that ended early
    edit 's/full_set\[b\] = pop \&\& head_end \&\& !head_error \&\& write_buffer == 1.(b);/full_set[b] = pop \&\& head_end \&\& write_buffer == 1'"'"'(b);/'
    say "fault: a frame that ends early still marks its buffer full"
    ;;
  count)
    # Count the skid entries without the pops
    edit 's/skid_count_next = skid_count + {1.b0, accept} - {1.b0, pop};/skid_count_next = skid_count + {1'"'"'b0, accept};/'
    say "fault: the skid count ignores the pops"
    ;;
  *)
    say "unknown fault '$fault'"
    exit 2
    ;;
esac

# Prove from one start, zeros as sign-off's mutant check takes, or any state with a reset in step 1
prove() {
  local start=$1 options=$2
  local log="$build/proof_${fault}_$start.log"
  local asserts
  say "prove that no beat is pushed into slot 1, by induction from $start"
  rm -f "$log"
  yosys -q -l "$log" -p "read_slang --top pacd_ingress $stub $copy;
    prep -top pacd_ingress; chformal -lower; flatten; setundef -undriven -expose; opt_clean;
    sat -tempinduct -prove-asserts $options -maxsteps 12 -show-inputs -verify" > /dev/null 2>&1
  local status=$?

  # The solver imports each assertion again at every time step: count them by name
  asserts=$(grep "Import proof for assert" "$log" 2> /dev/null | sort -u | wc -l)
  if [ "${asserts:-0}" -ne 11 ]; then
    say "FAIL expected 11 assertions, the log imports ${asserts:-0}, log in $log"
    return 1
  fi
  if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$log"; then
    grep -E "Base case for induction length|Induction step proven" "$log" | sed 's/^/  /'
    say "PROVED from $start, log in $log"
    return 0
  fi
  if grep -q "model found for base case: FAIL" "$log" 2> /dev/null; then
    say "counterexample from $start (inputs by time step):"
    sed -n '/model found for base case: FAIL/,$p' "$log" |
      grep -E "^ +[0-9]+ \\\\(rst|s_axis_tvalid|s_axis_tlast|enable|port_close|ch_empty) " |
      awk '{ printf "  step %s %s = %s\n", $1, $2, $3 }'
    say "FAILED from $start, log in $log"
    return 1
  fi
  [ -f "$log" ] && tail -20 "$log"
  say "UNDECIDED from $start, yosys ended with status $status and no proof result, log in $log"
  return 1
}

# Judge the reset start from step 2, since -seq 1 leaves the free state of step 1 unchecked
failures=0
prove zeros "-set-init-zero" || failures=$((failures + 1))
prove reset "-seq 1 -set-at 1 rst 1" || failures=$((failures + 1))
if [ "$failures" -eq 0 ]; then
  say "PROVED for every reachable state"
  exit 0
fi
say "FAILED, $failures of 2 starts"
exit 1
