#!/bin/bash
# usage: tools/eco_difference.sh BASE.v PATCHED.v START.def FOLDER
# The functional difference of two synthesized netlists as a patch for the
# routed database. eco/netlist_diff.py takes the new registers and those whose
# logic reads them; eqcheck then compares the base netlist, so patched, with
# the patched one, and each point that it still finds different is added to
# the changed list, until it proves the two equal.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
base=$(realpath "$1")
patched=$(realpath "$2")
start=$(realpath "$3")
folder=$(realpath -m "$4")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros=(RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lefs=("$platform/lef/sg13g2_stdcell.lef")
for macro in "${macros[@]}"; do
  libraries+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
  lefs+=("$sram/lef/$macro.lef")
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/inputs"
cd "$folder"
cp "$patched" inputs/patched.v
: > changed.txt

cat > job.yaml <<EOF
input_paths:
  - ['inputs/patched.v']
  - ['inputs/patched_base.v']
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
budget_wall_s: 1800
EOF

for round in 1 2 3 4 5 6 7 8; do
  python3 "$root/eco/netlist_diff.py" "$base" "$patched" "$start" "${lefs[@]}" --changed changed.txt \
    --tcl patch.tcl --netlist inputs/patched_base.v --summary summary.txt > "round_$round.txt"
  status=0
  eqcheck --config job.yaml > "eqcheck_$round.log" 2>&1 || status=$?
  if [[ $status -eq 0 ]]; then
    echo "netlist difference: proved complete after $round rounds"
    cat summary.txt
    exit 0
  fi
  if [[ $status -ne 1 ]]; then
    echo "netlist difference: FAIL eqcheck gave no answer (exit $status), see $folder/eqcheck_$round.log"
    exit 1
  fi
  point=$(python3 -c 'import json, sys; print(json.load(open("report.json"))["comparison"]["differences"][0]["golden"])')
  if grep -qxF -- "$point" changed.txt; then
    echo "netlist difference: FAIL $point differs although its logic was copied"
    exit 1
  fi
  echo "round $round: $point differs"
  echo "$point" >> changed.txt
done
echo "netlist difference: FAIL still not equal after $round rounds"
exit 1
