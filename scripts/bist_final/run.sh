#!/bin/bash
set -uo pipefail

out=$1
top=$2
partition=$3
shift 3
runs=("$@")

fail() {
  echo "bist_final: FAIL: $*"
  echo "BIST_FINAL FAIL"
  exit 1
}

# INPUTS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(dirname "$0")/bist_final_tb.sv
for file in "$bench" "$top" "$partition" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$file" ] || fail "missing input $file"
done
[ ${#runs[@]} -gt 0 ] || fail "no run named"
echo "bist_final: netlists $top $partition"
mkdir -p "$out"
rm -f "$out"/sim "$out"/*.log

# RUN SETTINGS
declare -A plusargs
define=()
for run in "${runs[@]}"; do
  case $run in
    ahb) plusargs[$run]="" ;;
    tap) plusargs[$run]="+tap" ;;
    stuck_capture) plusargs[$run]="+stuck_capture"; define=(-DSTUCK_BITS) ;;
    stuck_gain) plusargs[$run]="+tap +stuck_gain"; define=(-DSTUCK_BITS) ;;
    *) fail "unknown run $run" ;;
  esac
done

# CELL MODELS
# The kit's flops change Q in the time step of their clock edge, so a register on a deeper branch of the
# clock tree takes its neighbour's new value: with the models as shipped, every buffer B of the good
# netlist read as failing. Flops and latches get 100 ps on Q in a build copy, clock gates keep none.
python3 - "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell_q_delay.v" <<'PYTHON' || fail "the cell models could not be prepared"
import re, sys
text = open(sys.argv[1]).read()
modules = re.split(r"(?=^module )", text, flags=re.M)
delayed = 0
for index, module in enumerate(modules):
    if re.search(r"ihp_(dff|latch)", module) and "GCLK" not in module:
        modules[index], count = re.subn(r"\b(buf|not)\s*\((Q|Q_N),", r"\1 #(0.1) (\2,", module)
        delayed += count > 0
if delayed < 10:
    sys.exit(f"only {delayed} sequential cells found in {sys.argv[1]}")
open(sys.argv[2], "w").write("".join(modules))
PYTHON

# COMPILE
# FUNCTIONAL selects the SRAM's behavioural model.
timeout 900 iverilog -g2012 -DFUNCTIONAL "${define[@]}" -o "$out/sim" -s bist_final_tb "$bench" "$top" "$partition" \
  "$out/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >"$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log"
[ $status -eq 0 ] && [ -s "$out/sim" ] || fail "iverilog stopped with status $status"

# RUNS IN PARALLEL
declare -A job
for run in "${runs[@]}"; do
  timeout 1200 vvp -n "$out/sim" +run=$run ${plusargs[$run]} >"$out/$run.log" 2>&1 &
  job[$run]=$!
done

# VERDICT
failed=0
for run in "${runs[@]}"; do
  wait "${job[$run]}"
  status=$?
  verdict=$(grep "^bist_final $run: " "$out/$run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    verdict="bist_final $run: no verdict, vvp status $status, see $out/$run.log: FAIL"
  fi
  echo "$verdict"
  if [[ $verdict != *": PASS" ]]; then
    grep -E '^[0-9.]+ ns: ' "$out/$run.log" | head -5
    failed=1
  fi
done
[ $failed -eq 0 ] || { echo "BIST_FINAL FAIL"; exit 1; }
echo "BIST_FINAL PASS"
