#!/bin/bash
# tools/eco_registers.sh WORK_DIR FROZEN_NETLIST PATCHED_NETLIST LIST
# lists the registers that the patched netlist adds and those whose next-state function differs
set -euo pipefail
work=$1
frozen=$2
patched=$3
list=$(realpath -m "$4")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | sort)
libs="$libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

# Registers that only the patched netlist has would leave the pairs by name open, so
# each becomes an input of both netlists and every frozen register keeps its partner.
python3 - "$frozen" "$patched" "$work/inputs" <<'PYTHON'
import re
import sys

frozen = open(sys.argv[1]).read()
patched = open(sys.argv[2]).read()
register = re.compile(r"^  (DFF\S+) \\(\S+)\s+\((.*?)\);\n", re.M | re.S)
known = {match.group(2) for match in register.finditer(frozen)}
outputs = []
added = []

def cut(match):
    if match.group(2) in known:
        return match.group(0)
    added.append(match.group(2).split("$")[0])
    outputs.append(re.search(r"\.QN\(([^)]*)\)", match.group(3)).group(1).strip())
    return ""

patched = register.sub(cut, patched)
ports = ["eco_cut_%d" % index for index in range(len(outputs))]

def with_ports(text, drives):
    start = text.index("module tucuman_hme(")
    end = text.index(");", start)
    text = text[:end] + "".join(", " + port for port in ports) + text[end:]
    end = text.index(");", start) + 2
    text = text[:end] + "\n" + "".join("  input %s;\n" % port for port in ports) + text[end:]
    if drives:
        tail = "".join("  assign %s = %s;\n" % (net, port) for port, net in zip(ports, outputs))
        text = text.replace("\nendmodule", "\n" + tail + "endmodule")
    return text

open(sys.argv[3] + "/frozen.v", "w").write(with_ports(frozen, False))
open(sys.argv[3] + "/patched.v", "w").write(with_ports(patched, True))
open(sys.argv[3] + "/added.txt", "w").write("".join(name + "\n" for name in added))
PYTHON

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['inputs/frozen.v', 'inputs/patched.v']
verilog_design1_top: 'tucuman_hme'
verilog_design2_top: 'tucuman_hme'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
search: points
threads: 4
budget_wall_s: 1800
max_reported_differences: 100000
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# a pass has no point that differs; an open run lists them, and every other end fails
python3 - "$status" report.json inputs/added.txt "$list" <<'PYTHON'
import collections
import json
import re
import sys

status = int(sys.argv[1])
report = json.load(open(sys.argv[2]))
changed = []
if status == 2:
    reasons = report.get("reasons", [])
    points = [reason for reason in reasons if reason.get("code") == "points-left"]
    if len(points) != 1 or not re.search(r"\b0 are not decided", points[0]["detail"]):
        print("equivalence run ended without a full list of points: %s" % report.get("why"))
        sys.exit(1)
    for item in points[0]["objects"]:
        match = re.match(r"differs (\S+?)\$\S*:(\w+)$", item)
        if not match:
            print("unknown point: %s" % item)
            sys.exit(1)
        changed.append(match.group(1))
elif status != 0:
    print("equivalence run failed with exit %d: %s" % (status, report.get("why")))
    sys.exit(1)

def ranges(names):
    bits = collections.defaultdict(set)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].add(int(match.group(2)))
        else:
            bits[name] = set()
    lines = []
    for base in sorted(bits):
        indexes = sorted(bits[base], reverse=True)
        if not indexes:
            lines.append(base)
            continue
        high = low = indexes[0]
        for index in indexes[1:] + [None]:
            if index is not None and index == low - 1:
                low = index
                continue
            lines.append("%s[%d:%d]" % (base, high, low) if high != low else "%s[%d]" % (base, high))
            if index is not None:
                high = low = index
    return lines

added = open(sys.argv[3]).read().split()
with open(sys.argv[4], "w") as output:
    for line in ranges(set(changed)):
        output.write("changed %s\n" % line)
    for line in ranges(added):
        output.write("added %s\n" % line)
print("%d registers change their next-state function, %d are added" % (len(set(changed)), len(added)))
PYTHON
