#!/bin/bash
# Equivalence check against a netlist with one gate changed

set -euo pipefail

design=${DESIGN_NAME:-giau_pacd}
build=${BUILD_DIR:-build/$design}
netlist=$build/1_synth.v
fault=$build/equiv_fault
from_cell=${FAULT_FROM:-AND2x2_ASAP7_75t_R}
to_cell=${FAULT_TO:-OR2x2_ASAP7_75t_R}

# Turn the first such gate into the other one
mkdir -p "$fault"
awk -v from="$from_cell" -v to="$to_cell" '
    !done && $1 == from { sub(from, to); print "equiv_fault: " $2 " is now " to > "/dev/stderr"; done = 1 }
    { print }
    END { if (!done) exit 1 }
' "$netlist" > "$fault/netlist.v" || {
    echo "equiv_fault: FAIL, no $from_cell in $netlist" >&2
    exit 1
}
if cmp -s "$netlist" "$fault/netlist.v"; then
    echo "equiv_fault: FAIL, the netlist did not change" >&2
    exit 1
fi

# Run the same check, which must find the difference (eqcheck exit 1)
set +e
bash "$(dirname "$0")/equiv.sh" "$fault/netlist.v" "$fault/check"
status=$?
set -e
if [[ $status -eq 1 ]]; then
    echo "equiv_fault: PASS, the check found the changed gate"
    exit 0
fi
echo "equiv_fault: FAIL, the check ended with exit $status on the changed netlist, not 1" >&2
exit 1
