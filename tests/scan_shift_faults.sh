#!/usr/bin/env bash
# Scan shift check against broken netlists

set -u
cd "$(dirname "$0")/.."

OUT=${FAULTS_OUT:-build/scan_shift/faults}
DEF=${1:-build/giau_pacd/3_place.def}
CHAINS=32

start=$SECONDS
rm -rf "$OUT"
mkdir -p "$OUT"

# Run the good netlist as the control
echo "scan shift faults: control run on $DEF"
OUT=$OUT/control bash scripts/scan_shift.sh "$DEF" > "$OUT/control.log" 2>&1
status=$?
summary=$(tail -1 "$OUT/control.log")
if [ $status -ne 0 ] || [ "$summary" != "scan shift: $((CHAINS + 1)) passed, 0 failed" ]; then
  echo "scan shift faults: the control failed (exit $status, $summary), see $OUT/control.log"
  echo "scan shift faults: 0 passed, 1 failed"
  exit 1
fi
echo "ok    control: $summary"

# Build the broken copies from the control's netlist and chains
if ! python3 tests/scan/make_faults.py --netlist "$OUT/control/giau_pacd.v" --chains "$OUT/control/chains.txt" --out "$OUT"; then
  echo "scan shift faults: 0 passed, 1 failed"
  exit 1
fi

# Tell whether a comma list holds an item
holds() {
  [[ ",$1," == *",$2,"* ]]
}

# Run each copy and hold it to its expectation
total=1
missed=0
while IFS=$'\t' read -r name failing shifted unknown label; do
  total=$((total + 1))
  log=$OUT/$name.log
  OUT=$OUT/$name bash scripts/scan_shift.sh --netlist "$OUT/$name/giau_pacd.v" > "$log" 2>&1
  status=$?
  problems=()
  [ $status -ne 0 ] || problems+=("exit 0")

  # Each chain fails exactly as listed
  for ((n = 0; n < CHAINS; n++)); do
    line=$(grep -m 1 -E "^(pass|FAIL)  chain $n " "$log")
    if [ -z "$line" ]; then
      problems+=("no line for chain $n")
      continue
    fi
    if holds "$failing" "$n"; then
      [[ $line == FAIL* ]] || problems+=("chain $n passed")
    else
      [[ $line == pass* ]] || problems+=("chain $n failed")
    fi
    if holds "$shifted" "$n"; then
      [[ $line == *"shift FAIL"* ]] || problems+=("chain $n shifted clean")
    fi
    if holds "$unknown" "$n"; then
      [[ $line == *" 0 unknown"* ]] && problems+=("chain $n showed no unknown bit")
    fi
  done

  # The coverage verdict and the count agree
  coverage=$(grep -m 1 -E '^(pass|FAIL)  [0-9]+ of [0-9]+ scan flops' "$log")
  if holds "$failing" coverage; then
    [[ $coverage == FAIL* ]] || problems+=("coverage passed")
  else
    [[ $coverage == pass* ]] || problems+=("coverage failed")
  fi
  count=$(echo "$failing" | tr ',' '\n' | grep -c .)
  summary=$(tail -1 "$log")
  [ "$summary" = "scan shift: $((CHAINS + 1 - count)) passed, $count failed" ] || problems+=("summary '$summary'")

  if [ ${#problems[@]} -eq 0 ]; then
    echo "ok    $name: $label, fails $failing, exit $status"
  else
    echo "MISS  $name: $label, wanted $failing to fail: ${problems[*]}, see $log"
    missed=$((missed + 1))
  fi
done < "$OUT/expects.txt"

echo "scan shift faults: $((SECONDS - start)) s in all"
echo "scan shift faults: $((total - missed)) passed, $missed failed"
[ $missed -eq 0 ]
