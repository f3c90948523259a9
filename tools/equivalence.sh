#!/bin/bash
# usage: tools/equivalence.sh NETLIST FOLDER [FILE_LIST]
# FILE_LIST, the RTL's, is RTL_FILE_LIST or else rtl/files.f; its paths count from the
# project's root.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(realpath "$1")
folder=$(realpath -m "$2")
file_list=$(realpath "${3:-${RTL_FILE_LIST:-$root/rtl/files.f}}")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with the inputs one level below
rm -rf "$folder"
mkdir -p "$folder/inputs"
cd "$folder"

# reference from the RTL, without the scan outputs, which it ties low
sources=$(sed -e 's/#.*//' "$file_list" | awk 'NF { print "'"$root"'/" $1 }')
gatesyn ref --top ceq_top $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  -o inputs/reference.v $sources

# the netlist, with the scan outputs turned into inner wires
python3 - "$netlist" inputs/netlist.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out,\s*', '', head)
body = re.sub(r'^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;', r' wire \1scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
EOF

cat > job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'ceq_top'
verilog_design2_top: 'ceq_top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 3600
EOF

status=0
eqcheck --config job.yaml || status=$?

# the verdict in the project's words, for the checks that expect a difference
python3 - report.json <<'EOF2' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
if verdict == "EQUIVALENT":
    print("equivalence: the netlist equals the RTL")
elif verdict == "NOT-EQUIVALENT":
    print("equivalence: the netlist differs from the RTL: %s" % report.get("why", ""))
    sys.exit(1)
else:
    print("equivalence: undecided (%s)" % verdict)
    sys.exit(1)
EOF2
exit $status
