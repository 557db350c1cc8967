#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
    echo "usage: $0 NETLIST OUT_DIR [HINTS_DIR]" >&2
    exit 2
fi

root=$(pwd -P)
netlist=$(readlink -f "$1")
mkdir -p "$2"
out=$(readlink -f "$2")
hints=""
if [[ $# -eq 3 ]]; then
    hints=$(readlink -f "$3")
    [[ -d $hints ]] || { echo "eqcheck: no hints folder $3" >&2; exit 2; }
fi
[[ -f $netlist ]] || { echo "eqcheck: no netlist $1" >&2; exit 2; }
design=${EQCHECK_DESIGN:-design.json}
[[ -f $root/$design ]] || { echo "eqcheck: no $design under $root; run from the project's root" >&2; exit 2; }

# Collect the SS libraries of every flavour the flow may use, and the macros
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz)
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir"/fakeregfile_128x64.lib "$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeram7_64x256.lib)
for lib in "${libs[@]}"; do
    [[ -f $lib ]] || { echo "eqcheck: missing library $lib" >&2; exit 2; }
done

# The checker refuses inputs in its working folder, so they go one folder below
rm -rf "$out/in" "$out/report"
mkdir -p "$out/in" "$out/report"

# Write the reference from the RTL of the design description, without the scan outputs
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/$design")
echo "eqcheck: reference from ${#sources[@]} RTL files"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top dds "${lib_args[@]}" --remove-port scan_out \
    --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${sources[@]/#/$root/}" \
    > "$out/report/ref.log" 2>&1 || { tail -20 "$out/report/ref.log" >&2; exit 2; }

# Copy a netlist with scan_out turned into a wire, so that chains stay driven but are not compared
strip_scan_out() {
python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^module\s+dds\s*\(", text, re.M)
if not start:
    sys.exit("eqcheck: the netlist has no module dds")
header_end = text.index(");", start.end())
header = re.sub(r",\s*scan_out\b", "", text[start.end():header_end])
text = text[:start.end()] + header + text[header_end:]
text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit(f"eqcheck: expected one scan_out declaration in the netlist, found {count}")
open(sys.argv[2], "w").write(text)
EOF
}
echo "eqcheck: netlist $netlist"
strip_scan_out "$netlist" "$out/in/net.v"

# Take a netlist of the same RTL as the golden in place of the reference, when one is named
# The RTL's reference still gives the macros' boxes.
golden=in/ref.v
if [[ -n ${EQCHECK_GOLDEN_NETLIST:-} ]]; then
    golden_netlist=$(readlink -f "$EQCHECK_GOLDEN_NETLIST")
    [[ -f $golden_netlist ]] || { echo "eqcheck: no golden netlist $EQCHECK_GOLDEN_NETLIST" >&2; exit 2; }
    echo "eqcheck: golden netlist $golden_netlist"
    strip_scan_out "$golden_netlist" "$out/in/golden.v"
    golden=in/golden.v
fi

# Let an x of the RTL match any value where the reference has one, as the checker needs then
golden_x=free
if [[ $golden == in/ref.v ]] && grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the reference holds x values, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings" | sed 's/^/    /'
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: dds"
    echo "verilog_design2_top: dds"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, axi_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [[ -n $hints ]]; then
        rm -rf "$out/in/hints"
        cp -r "$hints" "$out/in/hints"
        echo "hints: ['in/hints']"
    fi
    echo "threads: ${EQCHECK_THREADS:-4}"
    echo "budget_wall_s: ${EQCHECK_BUDGET_S:-3600}"
    echo "report_json: report/eqcheck.json"
    echo "log_file: report/eqcheck.log"
} > "$out/job.yaml"

# Run the proof
echo "eqcheck: proving on ${EQCHECK_THREADS:-4} threads within ${EQCHECK_BUDGET_S:-3600} s, log in $out/report/eqcheck.log"
status=0
(cd "$out" && eqcheck --config job.yaml > report/stdout.txt 2>&1) || status=$?
grep -h "Verdict" "$out/report/stdout.txt" || tail -5 "$out/report/stdout.txt"
if [[ $status -eq 0 ]]; then
    echo "eqcheck: PASS"
else
    echo "eqcheck: FAIL (exit $status)"
fi
exit $status
