#!/usr/bin/env bash
# The LEF pin comparison against broken copies of an abstract: each must fail with its message, and an
# equal copy must pass.

set -u
cd "$(dirname "$0")/.."

MAP=""
if [ "${1:-}" = --map ]; then
  MAP=$2
  shift 2
fi
LEF=${1:-build/giau_pacd/views/giau_pacd.lef}
OUT=${OUT:-build/lef_pins_faults${MAP:+_map}}
rm -rf "$OUT"
mkdir -p "$OUT"
if [ ! -f "$LEF" ]; then
  echo "lef pins faults: no abstract $LEF"
  echo "lef pins faults: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run the comparison on a copy and check its exit and a line it must print
expect() {
  local name=$1 want=$2 says=$3 copy=$OUT/$1.lef
  if [ -n "$MAP" ]; then
    python3 scripts/compare_lef_pins.py --map "${MAP_COPY:-$MAP}" "$copy" > "$OUT/$name.log" 2>&1
  else
    python3 scripts/compare_lef_pins.py "$LEF" "$copy" > "$OUT/$name.log" 2>&1
  fi
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; }; then
    if grep -qF -- "$says" "$OUT/$name.log"; then
      passed=$((passed + 1))
      echo "ok    $name: exit $status, '$says'"
      return
    fi
  fi
  failed=$((failed + 1))
  echo "MISS  $name: exit $status, wanted $want with '$says', see $OUT/$name.log"
}

# Write a copy with one change made by a Python expression on the text
broken() {
  local name=$1 change=$2
  python3 - "$LEF" "$OUT/$name.lef" "$change" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
new = eval(sys.argv[3], {"re": re, "text": text})
if new == text and "same" not in sys.argv[2]:
    sys.exit(f"the change made nothing: {sys.argv[3]}")
open(sys.argv[2], "w").write(new)
EOF
}

broken same 'text'
expect same pass "0 differences"

# Check an abstract against a pin map
if [ -n "$MAP" ]; then
  if [ ! -f "$MAP" ]; then
    echo "lef pins faults: no pin map $MAP"
    echo "lef pins faults: 0 passed, 1 failed"
    exit 1
  fi

  # Move the first pin of the abstract along its edge
  broken moved_pin 're.sub(r"(RECT\s+)([0-9.]+)( [0-9.]+ )([0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.432:.3f}" + m.group(3) + f"{float(m.group(4)) + 0.432:.3f}", text, count=1)'
  expect moved_pin fail "shapes differ"

  # Leave a pin out of the abstract
  broken missing_pin 're.sub(r"  PIN s_axis_tdata\[0\]\n.*?  END s_axis_tdata\[0\]\n", "", text, count=1, flags=re.S)'
  expect missing_pin fail "pin s_axis_tdata[0]: missing from the abstract"

  # Move a pin in the map
  MAP_COPY=$OUT/moved.map
  sed 's/^\(place_pin -pin_name {core_clk} -layer M5 -location {\)[0-9.]*/\1100.008/' "$MAP" > "$MAP_COPY"
  cp "$LEF" "$OUT/map_moved.lef"
  expect map_moved fail "pin core_clk: shapes differ"

  # Put a line in the map that is not a pin
  MAP_COPY=$OUT/unknown.map
  { cat "$MAP"; echo "set_io_pin_constraint -pin_names core_clk -region bottom:*"; } > "$MAP_COPY"
  cp "$LEF" "$OUT/map_unknown.lef"
  expect map_unknown fail "not a place_pin command"
  unset MAP_COPY

  echo "lef pins faults: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# The first pin's first shape moved 0.432 um along the edge
broken moved_pin 're.sub(r"(RECT\s+)([0-9.]+)( [0-9.]+ )([0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.432:.3f}" + m.group(3) + f"{float(m.group(4)) + 0.432:.3f}", text, count=1)'
expect moved_pin fail "pin ahb_haddr[0]: shapes differ"

# A pin on another layer
broken other_layer 're.sub(r"LAYER M5 ;", "LAYER M4 ;", text, count=1)'
expect other_layer fail "pin ahb_haddr[0]: shapes differ"

# A pin left out
broken missing_pin 're.sub(r"  PIN ahb_haddr\[0\]\n.*?  END ahb_haddr\[0\]\n", "", text, count=1, flags=re.S)'
expect missing_pin fail "pin ahb_haddr[0]: missing from the second abstract"

# A pin's direction turned
broken direction 're.sub(r"DIRECTION INPUT", "DIRECTION OUTPUT", text, count=1)'
expect direction fail "pin ahb_haddr[0]: direction INPUT against OUTPUT"

# Another outline
broken size 're.sub(r"SIZE 251.424 BY", "SIZE 251.856 BY", text, count=1)'
expect size fail "macro size"

# A signal route on M8 under the obstructions
broken obs_m8 're.sub(r"  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 1 1 ;\n", text, count=1)'
expect obs_m8 fail "obstruction metal layers"

# A line that the reader does not know
broken unknown_line 're.sub(r"    USE SIGNAL ;", "    USE SIGNAL ;\n    ANTENNAMODEL OXIDE1 ;", text, count=1)'
expect unknown_line fail "unknown line in pin"

echo "lef pins faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
