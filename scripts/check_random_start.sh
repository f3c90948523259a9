#!/usr/bin/env bash
# usage: check_random_start.sh WORK SIMULATE SEEDS RTL_FILE...
# SIMULATE runs the file list WORK/files.f with the bench's top from the random
# start that $seed draws. Each bench run's plusargs are added behind it. The
# bench is design.json's, or RANDOM_START_DESIGN's for a patched copy.
set -euo pipefail

work=$1
simulate=$2
seeds=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "check-random-start: FAIL $*"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -n ${seeds// /} ]] || fail "no seeds given"
[[ $# -gt 0 ]] || fail "no RTL files given"
command -v "${simulate%% *}" > /dev/null || fail "no simulator ${simulate%% *}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# memories and the clock gate from the kit's models
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

# bench files, runs and the first clock's period, as sign-off takes them
rm -rf "$work"
mkdir -p "$work"
python3 - "${RANDOM_START_DESIGN:-$root/design.json}" "$work" <<'EOF' || fail "design.json has no bench to run"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if not bench["files"] or not bench["plusargs"]:
    sys.exit(1)
with open(sys.argv[2] + "/bench.f", "w") as files:
    files.write("".join(name + "\n" for name in bench["files"]))
with open(sys.argv[2] + "/runs.txt", "w") as runs:
    runs.write("".join(entry + "\n" for entry in bench["plusargs"]))
with open(sys.argv[2] + "/period.txt", "w") as period:
    period.write("%s\n" % design["clocks"][0]["period_ns"])
EOF
mapfile -t bench < "$work/bench.f"
mapfile -t runs < "$work/runs.txt"
period=$(< "$work/period.txt")

for file in "${models[@]}" "$@"; do
  [[ -f $file ]] || fail "missing $file"
done
for file in "${bench[@]}"; do
  [[ -f $root/$file ]] || fail "missing $root/$file"
done

{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${models[@]}"
  for file in "$@"; do
    realpath "$file"
  done
  for file in "${bench[@]}"; do
    echo "$root/$file"
  done
} > "$work/files.f"

# every run at every seed, from the project's root for the bench's data
cd "$root"
failed=0
printf 'seed\trun\tresult\texit\tfailures\tlast line\n' > "$work/summary.tsv"
for seed in $seeds; do
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$work/seed$seed.$name.log
    status=0
    seed=$seed timeout 900 bash -c "$simulate $plusargs +period_ns=$period" > "$log" 2> "$log.err" || status=$?

    failures=$(cat "$log" "$log.err" | grep -c -i -E '^%?(error|fatal)\b|BENCH FAIL' || true)
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 || true)
    result=pass
    if [[ $status -eq 124 ]]; then
      result="FAIL timed out"
    elif [[ $status -ne 0 || $failures -ne 0 || $last != "BENCH PASS" ]]; then
      result=FAIL
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$seed" "$name" "$result" "$status" "$failures" "$last" >> "$work/summary.tsv"
    echo "seed $seed $name: $result (exit $status, $failures failure lines, last line '$last')"
    if [[ $result != pass ]]; then
      failed=$((failed + 1))
      if [[ $failures -ne 0 ]]; then
        cat "$log" "$log.err" | grep -i -E -A1 '^%?(error|fatal)\b|BENCH FAIL' | head -6 || true
      else
        tail -n 6 "$log.err"
      fi
    fi
  done
done

runs_total=$(( ${#runs[@]} * $(wc -w <<< "$seeds") ))
echo "$((runs_total - failed)) passed, $failed failed"
[[ $failed -eq 0 ]] || fail "$failed of $runs_total runs, see $work/summary.tsv"
echo "check-random-start: pass"
