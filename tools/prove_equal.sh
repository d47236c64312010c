#!/bin/bash
# tools/prove_equal.sh WORK_DIR NETLIST RTL... proves a flow netlist equal to the RTL
# HINTS names the synthesis stages of the netlist (default: the frozen synthesis)
set -euo pipefail
work=$1
netlist=$2
shift 2
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | sort)
libs="$libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# reference without the scan outputs, which only the netlist drives once chains are stitched
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top tucuman_hme "${lib_args[@]}" --remove-port scan_out --findings "$work/ref.findings" -o "$work/inputs/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" "$work/inputs/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*)output(\s+(\[\d+:\d+\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
start = text.index("module tucuman_hme")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b", "", text[start:end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
text = text[:start] + header + text[end:]
open(sys.argv[2], "w").write(text)
PYTHON

hints=$(realpath "${HINTS:-$root/build/flow/synth/stages}")
cp -r "$hints" "$work/inputs/stages"
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'tucuman_hme'
verilog_design2_top: 'tucuman_hme'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
control_rule: off
hints: ['inputs/stages']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
