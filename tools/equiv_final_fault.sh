#!/bin/bash
# Equivalence check against a routed netlist with one gate changed

set -euo pipefail

design=${DESIGN_NAME:-giau_pacd}
build=${BUILD_DIR:-build/$design}
port=${1:-m_axis_tvalid}
netlist=${2:-$build/6_final.v}
fault=${3:-$build/equiv_final_fault}

# Turn the AND2 nearest the data input of the register behind the port into an OR2 of the same size.
# The port shows the register's next state one cycle later, so eqcheck finds the difference quickly.
rm -rf "$fault"
mkdir -p "$fault"
python3 - "$netlist" "$port" > "$fault/netlist.v" <<'PYTHON' || {
import re
import sys
from collections import deque

source, port = sys.argv[1:]
text = open(source).read()
outputs = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# Read the instances and the driver of each net
instance_pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
driver = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.start(1), match.end(1))
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name

# Walk from the port through buffers and inverters to its register
name = driver.get(port)
while name and "D" not in instances[name][1]:
    cell, pins = instances[name][:2]
    if not re.match(r"(BUF|INV|CKINV|HB)", cell) or "A" not in pins:
        sys.exit(f"{port} is driven through {cell} {name}, not from a register")
    name = driver.get(pins["A"])
if not name:
    sys.exit(f"no register drives {port}")
register = name

# Search the register's input cone, breadth first, for an AND2
queue = deque([instances[register][1]["D"]])
seen = set()
while queue:
    net = queue.popleft()
    if net in seen or net not in driver:
        continue
    seen.add(net)
    name = driver[net]
    cell, pins, start, end = instances[name]
    gate = re.fullmatch(r"AND2(x\d+_ASAP7_75t_\w+)", cell)
    if gate:
        changed = "OR2" + gate.group(1)
        print(f"equiv_final_fault: {name} ({cell}) feeds {register} behind {port}, now {changed}",
              file=sys.stderr)
        sys.stdout.write(text[:start] + changed + text[end:])
        sys.exit(0)
    if "CLK" in pins or cell.startswith("fakeram"):
        continue
    queue.extend(net for pin, net in pins.items() if pin not in outputs)
sys.exit(f"no AND2 in the input cone of {register}")
PYTHON
    echo "equiv_final_fault: FAIL, no gate to change behind $port in $netlist" >&2
    exit 1
}
if cmp -s "$netlist" "$fault/netlist.v"; then
    echo "equiv_final_fault: FAIL, the netlist did not change" >&2
    exit 1
fi
diff "$netlist" "$fault/netlist.v" | sed 's/^/equiv_final_fault: /' || true

# Run the same check, which must find the difference (eqcheck exit 1)
set +e
bash "$(dirname "$0")/equiv.sh" --final "$fault/netlist.v" "$fault/check"
status=$?
set -e
if [[ $status -eq 1 ]]; then
    echo "equiv_final_fault: PASS, the check found the changed gate"
    exit 0
fi
echo "equiv_final_fault: FAIL, the check ended with exit $status on the changed netlist, not 1" >&2
exit 1
