#!/usr/bin/env bash
# =============================================================================
# equiv.sh
# Equivalence of a stitched netlist with the RTL
# =============================================================================
set -euo pipefail

# Arguments: level, netlist, work folder, stages folder, then the RTL sources
level=$1
netlist=$2
work=$3
stages=$4
shift 4
sources=("$@")

# The checker refuses paths through links and inputs in its working folder
work=$(realpath -m "$work")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# Libraries in plain text
libs=()
for lib in $LIBS_SS $MACRO_LIBS; do
    plain="$work/in/$(basename "${lib%.gz}")"
    if [[ $lib == *.gz ]]; then zcat "$lib" > "$plain"; else cp "$lib" "$plain"; fi
    libs+=("$plain")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Reference without the chain outputs, which the RTL ties low
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]/#/$root/}"

# The netlist loses the same outputs, which become plain wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, _, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", body)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
cp -r "$stages" "$work/in/stages"

clocks=$(python3 -c "import sys; print(', '.join(sys.argv[1:]))" $EQUIV_CLOCKS)
libs_yaml=$(printf "'in/%s', " "${libs[@]##*/}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
YAML

cd "$work"
eqcheck --config job.yaml
