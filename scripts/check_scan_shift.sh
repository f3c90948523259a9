#!/usr/bin/env bash
# usage: check_scan_shift.sh WORK SIMULATE NETLIST [CHAIN_REPORT]
# SIMULATE runs the file list WORK/files.f with ceq_scan_tb as top.
set -euo pipefail

work=$1
simulate=$2
netlist=$3
report=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "check-scan: FAIL $*"
  exit 1
}

[[ -n ${PDK_ROOT:-} && -n ${FLOW_HOME:-} ]] || fail "PDK_ROOT or FLOW_HOME is not set"
[[ -f $netlist ]] || fail "missing netlist $netlist"
[[ -z $report || -f $report ]] || fail "missing chain report $report"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$work"
rm -f "$work/chains.svh"

# chains as the netlist connects them
trace=0
env WORK="$work" NETLIST="$netlist" ${report:+REPORT="$report"} \
  openroad -threads 1 -no_splash -exit "$root/scripts/check_scan_shift.tcl" > "$work/trace.log" 2>&1 || trace=$?
grep -v -e '^\[INFO' -e '^\[WARNING' "$work/trace.log" || true
[[ -f $work/chains.svh ]] || fail "no chains traced, see $work/trace.log"

# a shift through every chain
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$(realpath "$work")"
  printf '%s\n' "${models[@]}"
  realpath "$netlist"
  echo "$root/tests/scan/ceq_scan_tb.sv"
} > "$work/files.f"

status=0
timeout 1200 bash -c "$simulate" > "$work/sim.log" 2>&1 || status=$?
grep -E '^chain|edges|SCAN|ERROR' "$work/sim.log" || true
[[ $status -eq 124 ]] && fail "simulation timed out, see $work/sim.log"
[[ $status -eq 0 ]] || fail "simulation exit status $status, see $work/sim.log"
grep -qx 'SCAN PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
[[ $trace -eq 0 ]] || fail "the chains are not stitched as expected, see $work/trace.log"
echo "check-scan: pass"
