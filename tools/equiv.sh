#!/bin/bash
# Equivalence of a netlist and the RTL

set -euo pipefail

# Check the routed netlist with --final, the synthesized one otherwise
final=0
if [[ ${1:-} == --final ]]; then
    final=1
    shift
fi

design=${DESIGN_NAME:-giau_pacd}
build=${BUILD_DIR:-build/$design}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rtl_list=${RTL_LIST:-rtl/files.f}
threads=${THREADS:-8}
stages=$build/stages
job_template=$(dirname "$0")/equiv_job.yaml
SECONDS=0
if (( final )); then
    tag=equiv_final
    netlist=${1:-$build/6_final.v}
    work=${2:-$build/equiv_final}
    thresholds=(RVT LVT SLVT)
else
    tag=equiv
    netlist=${1:-$build/1_synth.v}
    work=${2:-$build/equiv}
    thresholds=(RVT LVT)
fi

# Collect the slow-corner libraries in the order of synthesis, and SLVT for the routed netlist's repair
nldm=$platform/lib/NLDM
libraries=()
for vt in "${thresholds[@]}"; do
    libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libraries+=("$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macros=(fakeram7_64x256 fakeram_256x64 fakeram7_64x28)
for macro in "${macros[@]}"; do
    libraries+=("$nldm/$macro.lib")
done

# Check the inputs
for file in "$netlist" "$stages/hints.lec" "$rtl_list" "$job_template" "${libraries[@]}"; do
    if [[ ! -f $file ]]; then
        echo "$tag: FAIL, $file is missing" >&2
        exit 5
    fi
done

# Lay out the working folder. eqcheck refuses a path through a link and inputs beside its job,
# so it runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
stages=$(realpath "$stages")
echo "$tag: netlist $netlist ($(sha256sum < "$netlist" | cut -c1-12)), working in $work"

# Copy the netlist. The routed one goes without physical-only cells and with scan_out as a plain wire,
# because the chains end on scan_out, which the RTL ties low. The port is left out on both sides and
# scan_en is held low.
if (( ! final )); then
    cp "$netlist" "$work/inputs/netlist.v"
else
    python3 - "$netlist" "$work/inputs/netlist.v" "$design" scan_out "${EQUIV_RENAMES:-}" <<'PYTHON' || {
import re
import sys
from collections import Counter

source, target, design, port, renames = sys.argv[1:]
text = open(source).read()

# Give the flops that an ECO kept under the layout's name their synthesized names, which the
# synthesis hints pair with the RTL's registers
if renames:
    for line in open(renames):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"unreadable line in {renames}: {line.strip()}")
        text, count = re.subn(r"\\" + re.escape(words[0]) + r"(\s)", lambda match: "\\" + words[1] + match.group(1), text)
        if count != 1:
            sys.exit(f"found {count} instances named {words[0]}, not 1")
        print(f"equiv_final: {words[0]} takes its synthesized name {words[1]}")

# Drop the port from the header
header = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\(([^;]*?)\);", text)
if not header:
    sys.exit(f"no module {design} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{design} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                      r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"found {count} output declarations of {port}, not 1")

# Drop fill, tap and decap cells, which must connect to nothing
dropped = Counter()
def drop(match):
    if match.group(3).strip():
        sys.exit(f"physical-only cell {match.group(2)} ({match.group(1)}) has pins: {match.group(3).strip()[:80]}")
    dropped[match.group(1)] += 1
    return ""
text = re.sub(r"^[ \t]*((?:FILLER|TAPCELL|DECAP)\w*)\s+(\S+)\s*\(([^;]*)\);[ \t]*\n", drop, text, flags=re.M)

open(target, "w").write(text)
print(f"equiv_final: left out port {port}, dropped physical-only cells: "
      + (", ".join(f"{number} {cell}" for cell, number in sorted(dropped.items())) or "none"))
PYTHON
        echo "$tag: FAIL, the routed netlist could not be prepared" >&2
        exit 3
    }
fi

# Write the reference from the RTL, macros as boxes
echo "$tag: writing the reference of $design"
reference_args=(--top "$design" --ignore-assertions --threads "$threads")
for library in "${libraries[@]}"; do
    reference_args+=(--lib "$library")
done
for macro in "${macros[@]}"; do
    reference_args+=(--blackbox "$macro")
done
if (( final )); then
    reference_args+=(--remove-port scan_out)
fi
gatesyn ref "${reference_args[@]}" \
    --findings "$work/inputs/reference.findings" \
    -o "$work/inputs/reference.v" \
    -f "$rtl_list" > "$work/reference.log" 2>&1 || {
    cat "$work/reference.log" >&2
    echo "$tag: FAIL, the reference could not be written" >&2
    exit 4
}

# Show the findings beyond names
awk -v tag="$tag" '$1 !~ /^(wire|memory|module|file|box)$/ { print tag ": reference finding: " $0 }' \
    "$work/inputs/reference.findings"

# Fill in the job
export DESIGN_NAME=$design THREADS=$threads STAGES=$stages
LIBRARIES=$(printf "'%s', " "${libraries[@]}")
export LIBRARIES=${LIBRARIES%, }
envsubst '${DESIGN_NAME} ${LIBRARIES} ${STAGES} ${THREADS}' < "$job_template" > "$work/job.yaml"
if (( final )); then
    printf '\n# Scan shift held off\nconstants: {scan_en: 0}\n' >> "$work/job.yaml"
fi

# Run the proof
echo "$tag: running eqcheck with $threads threads"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out
status=${PIPESTATUS[0]}
set -e

# Report the verdict
if [[ $status -eq 0 ]]; then
    echo "$tag: PASS, equivalent in ${SECONDS} s"
    exit 0
fi
if [[ -f report.json ]]; then
    python3 - "$tag" <<'EOF'
import json
import sys

tag = sys.argv[1]

report = json.load(open("report.json"))
print(f"{tag}: verdict {report.get('verdict')}: {report.get('why')}")
for reason in report.get("reasons") or []:
    print(f"{tag}: reason {reason}")
for difference in (report.get("comparison") or {}).get("differences") or []:
    print(f"{tag}: difference {json.dumps(difference)[:400]}")
EOF
fi
echo "$tag: FAIL, eqcheck exit $status after ${SECONDS} s (only exit 0 passes), see $work" >&2
exit "$status"
