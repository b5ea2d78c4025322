#!/bin/bash
# Usage: tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
# Proves the layout's netlist equal to the RTL with the scan ports taken off both sides and
# scan_en held at 0. eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs copied one level below.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
rtl=("$@")
libs=()
for flavour in LVT SLVT; do
    for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                 AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                 SEQ_${flavour}_SS_nldm_220123.lib; do
        libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib")

rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Reference from the RTL, without the scan outputs that the RTL ties low
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top doppler "${lib_words[@]}" --remove-port scan_out -o "$work/in/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Candidate: the netlist with scan_out made an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head, body = text[:head_end], text[head_end:]
head, count = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*$)", "", head)
body, declared = re.subn(r"(?m)^(\s*)output\s+\[7:0\]\s+scan_out\s*;", r"\1wire [7:0] scan_out;", body, count=1)
if count != 1 or declared != 1:
    sys.exit(f"eqcheck: no scan_out port in {sys.argv[1]}")
open(sys.argv[2], "w").write(head + body)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'doppler'
verilog_design2_top: 'doppler'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 3600
JOB
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o 'Verdict: .*' run.log | cut -c1-200 || tail -5 run.log
# Where the designs differ, the first output that shows it
if [ "$status" -ne 0 ] && [ -f report.json ]; then
    python3 -c 'import json, sys; print("differs:", json.load(open(sys.argv[1])).get("why", "no reason given"))' report.json
fi
exit $status
