#!/usr/bin/env bash
# Pin map data-flow faults

set -u
cd "$(dirname "$0")/.."

DEF=${1:-build/giau_pacd_s2/2_floorplan.def}
OUT=${OUT:-build/pin_map_faults}
rm -rf "$OUT"
mkdir -p "$OUT"
if [ ! -f "$DEF" ]; then
  echo "pin map faults: no floorplan DEF $DEF"
  echo "pin map faults: 0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0

# Write a DEF copy with one change made by a Python expression on the text
broken() {
  local name=$1 change=$2
  python3 - "$DEF" "$OUT/$name.def" "$change" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
new = eval(sys.argv[3], {"re": re, "text": text})
if new == text and "same" not in sys.argv[2]:
    sys.exit(f"the change made nothing: {sys.argv[3]}")
open(sys.argv[2], "w").write(new)
PYTHON
}

# Run the generator with the data-flow rules and check its exit and a line it must print
expect() {
  local name=$1 want=$2 says=$3
  python3 scripts/write_pin_map.py "$OUT/$name.def" "$OUT/$name.tcl" --design giau_pacd_s2 --data-flow \
    --source "a fault case" > "$OUT/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    if grep -qF -- "$says" "$OUT/$name.log"; then
      passed=$((passed + 1))
      echo "ok    $name: exit $status, '$says'"
      return
    fi
  fi
  failed=$((failed + 1))
  echo "MISS  $name: exit $status, wanted $want with '$says', see $OUT/$name.log"
}

broken same 'text'
expect same pass "follow the data flow"

# Swap the places of two ingress bits
broken swapped_bits 're.sub(r"(- s_axis_tdata\[3\] .*?\+ PLACED \( )(\d+ \d+)(.*?- s_axis_tdata\[4\] .*?\+ PLACED \( )(\d+ \d+)", lambda m: m.group(1) + m.group(4) + m.group(3) + m.group(2), text, count=1, flags=re.S)'
expect swapped_bits fail "s_axis_tdata: bits not in order along the edge"

# Move an egress pin to the top of the east edge
broken egress_north 're.sub(r"(- m_axis_tvalid .*?\+ PLACED \( \d+ )(\d+)", lambda m: m.group(1) + "170016", text, count=1, flags=re.S)'
expect egress_north fail "m_axis_tvalid: at y 170.016, not between the decision SRAMs"

# Move a scan pin under a south bank
broken scan_under_bank 're.sub(r"(- scan_en .*?\+ PLACED \( )(\d+)", lambda m: m.group(1) + "20016", text, count=1, flags=re.S)'
expect scan_under_bank fail "scan_en: at (20.016"

# Move the clock entry off the centre
broken clock_off_centre 're.sub(r"(- core_clk .*?\+ FIXED \( )(\d+)", lambda m: m.group(1) + "150048", text, count=1, flags=re.S)'
expect clock_off_centre fail "core_clk: at x 150.048, more than a column from the centre"

echo "pin map faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
