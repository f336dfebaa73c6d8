#!/usr/bin/env bash
# Proof of the trellis rank compare

set -u
cd "$(dirname "$0")/.."

rtl=rtl/pacd_trellis.sv
fault=none
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FILE] [--fault carry|compare]" >&2; exit 2 ;;
  esac
done

say() {
  echo "[proof] $*"
}

cases=tests/cases/top_of_difference_proof
build=${PROOF_BUILD:-build}/top_of_difference_proof
mkdir -p "$build"
include="$build/rank_functions.svh"
log="$build/proof_$fault.log"

# Copy the compare functions out of the trellis source
say "extract the compare functions from $rtl"
awk '/^ *function automatic .*(difference_words|top_of_difference)\(/ { keep = 1 }
     keep { print }
     keep && /^ *endfunction/ { keep = 0 }' "$rtl" > "$include"
for function in difference_words top_of_difference; do
  if ! grep -q "$function(" "$include"; then
    say "FAIL no $function function in $rtl"
    exit 1
  fi
done

# Break the proof on request, which must then fail
limit=512
case $fault in
  none) ;;
  compare)
    limit=511
    say "fault: the reference compares at 511"
    ;;
  carry)
    # Drop the injected 1 of the first carry word, which is the first ", 1'b1};" in the source.
    sed -i "0,/, 1'b1};/s//, 1'b0};/" "$include"
    if ! grep -q "1'b0};" "$include"; then
      say "FAIL the carry fault found no injected carry to flip"
      exit 1
    fi
    say "fault: the injected carry of the first carry word is 0"
    ;;
  *)
    say "unknown fault '$fault'"
    exit 2
    ;;
esac

# Prove top_of_difference against the modulo compare for all 2^30 inputs
# The slang frontend reads the functions, because the plain Verilog frontend rejects a return of a
# concatenation.
say "prove top_of_difference(difference_words(mj, mi, pj, pi)) == ((mj + pj) - (mi + pi)) mod 1024 >= $limit"
rm -f "$log"
yosys -q -l "$log" \
  -p "read_slang -I $build -G LIMIT=$limit --top top_of_difference_check $cases/top_of_difference_check.sv; script $cases/prove.ys" \
  > /dev/null 2>&1
status=$?

proved=$(grep -c "SAT proof finished - no model found: SUCCESS" "$log" 2> /dev/null)
if [ "$status" -eq 0 ] && [ "${proved:-0}" -eq 2 ]; then
  grep "SAT proof finished" "$log" | sed 's/^/  /'
  say "PROVED for all inputs, log in $log"
  exit 0
fi
if grep -q "SAT proof finished - model found: FAIL" "$log" 2> /dev/null; then
  say "counterexample:"
  sed -n '/Signal Name/,/^ *$/p' "$log" | sed 's/^/  /'
  say "FAILED, log in $log"
  exit 1
fi
[ -f "$log" ] && tail -20 "$log"
say "UNDECIDED, yosys ended with status $status and no proof result, log in $log"
exit 1
