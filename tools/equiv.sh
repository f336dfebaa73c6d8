#!/bin/bash
# Equivalence of the synthesized netlist and the RTL

set -euo pipefail

design=${DESIGN_NAME:-giau_pacd}
build=${BUILD_DIR:-build/$design}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rtl_list=${RTL_LIST:-rtl/files.f}
threads=${THREADS:-8}
netlist=${1:-$build/1_synth.v}
work=${2:-$build/equiv}
stages=$build/stages
job_template=$(dirname "$0")/equiv_job.yaml
SECONDS=0

# Collect the slow-corner libraries in the order of synthesis
nldm=$platform/lib/NLDM
libraries=()
for vt in RVT LVT; do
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
        echo "equiv: FAIL, $file is missing" >&2
        exit 5
    fi
done

# Lay out the working folder. eqcheck refuses a path through a link and inputs beside its job,
# so it runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
stages=$(realpath "$stages")
cp "$netlist" "$work/inputs/netlist.v"
echo "equiv: netlist $netlist ($(sha256sum < "$netlist" | cut -c1-12)), working in $work"

# Write the reference from the RTL, macros as boxes
echo "equiv: writing the reference of $design"
reference_args=(--top "$design" --ignore-assertions --threads "$threads")
for library in "${libraries[@]}"; do
    reference_args+=(--lib "$library")
done
for macro in "${macros[@]}"; do
    reference_args+=(--blackbox "$macro")
done
gatesyn ref "${reference_args[@]}" \
    --findings "$work/inputs/reference.findings" \
    -o "$work/inputs/reference.v" \
    -f "$rtl_list" > "$work/reference.log" 2>&1 || {
    cat "$work/reference.log" >&2
    echo "equiv: FAIL, the reference could not be written" >&2
    exit 4
}

# Show the findings beyond names
awk '$1 !~ /^(wire|memory|module|file|box)$/ { print "equiv: reference finding: " $0 }' \
    "$work/inputs/reference.findings"

# Fill in the job
export DESIGN_NAME=$design THREADS=$threads STAGES=$stages
LIBRARIES=$(printf "'%s', " "${libraries[@]}")
export LIBRARIES=${LIBRARIES%, }
envsubst '${DESIGN_NAME} ${LIBRARIES} ${STAGES} ${THREADS}' < "$job_template" > "$work/job.yaml"

# Run the proof
echo "equiv: running eqcheck with $threads threads"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out
status=${PIPESTATUS[0]}
set -e

# Report the verdict
if [[ $status -eq 0 ]]; then
    echo "equiv: PASS, equivalent in ${SECONDS} s"
    exit 0
fi
if [[ -f report.json ]]; then
    python3 - <<'EOF'
import json

report = json.load(open("report.json"))
print(f"equiv: verdict {report.get('verdict')}: {report.get('why')}")
for reason in report.get("reasons") or []:
    print(f"equiv: reason {reason}")
for difference in (report.get("comparison") or {}).get("differences") or []:
    print(f"equiv: difference {json.dumps(difference)[:400]}")
EOF
fi
echo "equiv: FAIL, eqcheck exit $status after ${SECONDS} s (only exit 0 passes), see $work" >&2
exit "$status"
