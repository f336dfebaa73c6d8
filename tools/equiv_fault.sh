#!/bin/bash
# Equivalence check against a netlist with one gate changed

set -euo pipefail

design=${DESIGN_NAME:-giau_pacd}
build=${BUILD_DIR:-build/$design}
port=${1:-m_axis_tvalid}
netlist=$build/1_synth.v
fault=$build/equiv_fault

# Swap the inverter or buffer that drives the port for the other kind. A gate deep inside the
# decoder can leave eqcheck without an answer for many minutes, which proves less and costs more.
mkdir -p "$fault"
awk -v port="$port" '
    { lines[NR] = $0 }
    /\($/ && NF >= 3 { cell = ($1 ~ /^(INV|BUF)x/) ? $1 : ""; name = $2; line = NR }
    !done && cell != "" && index($0, ".Y(" port ")") { target = line; from = cell; who = name; done = 1 }
    END {
        if (!done) exit 1
        split(from, parts, "_ASAP7_75t_")
        to = (from ~ /^INV/ ? "BUFx2" : "INVx2") "_ASAP7_75t_" parts[2]
        print "equiv_fault: " who " (" from ") drives " port ", now " to > "/dev/stderr"
        for (i = 1; i <= NR; i++) {
            if (i == target) sub(from, to, lines[i])
            print lines[i]
        }
    }
' "$netlist" > "$fault/netlist.v" || {
    echo "equiv_fault: FAIL, no inverter or buffer drives $port in $netlist" >&2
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
