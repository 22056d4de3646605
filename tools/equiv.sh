#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
lanes=$4
shift 4
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder
# behind the build link, with its inputs one folder below.
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# LIBRARIES

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib")

# REFERENCE

# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so both sides lose them.
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top knn_scorer -G "LANES=$lanes" "${lib_words[@]}" --all-boxes --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}"

# NETLIST

# A copy of the netlist in which scan_out is an inner wire.
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+knn_scorer\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("netlist: no port scan_out in module knn_scorer")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[7:0\]\s+scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("netlist: no declaration of output scan_out")
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# JOB

# EQ_MODE, EQ_RESET and EQ_RESET_CYCLES, where set, give the claim a mode and a reset held for that many cycles
# (the mutant proofs: both designs after the power-up reset). EQ_CONSTANTS replaces the inputs held (scan_en low),
# EQ_BUDGET_S the budget of 3,600 s, and EQ_UNSET_REGISTERS what registers that no reset sets may power up as.
# Unset, the job is the one of every other proof.

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'knn_scorer'
verilog_design2_top: 'knn_scorer'
liberty_files: [${quoted_libs%, }]
mode: ${EQ_MODE:-replace}
golden_x: free
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: ${EQ_CONSTANTS:-{scan_en: 0\}}
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQ_BUDGET_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ -n "${EQ_RESET:-}" ]; then
  printf 'reset: %s\nreset_cycles: %s\n' "$EQ_RESET" "${EQ_RESET_CYCLES:-8}" >> "$work/job.yaml"
fi
if [ -n "${EQ_UNSET_REGISTERS:-}" ]; then
  printf 'unset_registers: %s\n' "$EQ_UNSET_REGISTERS" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
