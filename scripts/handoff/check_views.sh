#!/bin/bash
set -uo pipefail

out=$1
views=$2
layout_db=$3
lef=${4:-$views/track_group.lef}
liberty_folder=${5:-$views}
corners=${HANDOFF_CHECK_CORNERS:-slow typ fast}
here=$(dirname "$0")

# INPUTS
missing=0
for file in "$lef" "$views/track_group.v" "$layout_db"; do
  [ -s "$file" ] || { echo "missing $file"; missing=1; }
done
for corner in $corners; do
  for file in "$liberty_folder/track_group_$corner.lib" "$views/track_group_$corner.spef"; do
    [ -s "$file" ] || { echo "missing $file"; missing=1; }
  done
done
if [ "$missing" -ne 0 ]; then
  echo "HANDOFF_VIEWS FAIL: inputs missing, run 'make handoff-track_group' first"
  exit 1
fi
mkdir -p "$out/spef"

# ARCS
# clk_smp runs at its functional period. Setup and hold are margins against the clock edge and do
# not depend on it.
export HANDOFF_PERIOD=7.14
export HANDOFF_LOAD=0.010
export HANDOFF_OUTPUTS="det_valid[0] det_lock[3] det_data[17] sts_search_valid bist_fail[1] scan_out[5]"
export HANDOFF_INPUTS="adc_data[0] adc_data[31] ctl_cfg_we bist_en rst_smp_n"
export HANDOFF_TOLERANCE_NS=0.010
export HANDOFF_TOLERANCE_PCT=1.0

# FLAT TIMING
# One session per corner, run side by side.
pids=()
for corner in $corners; do
  HANDOFF_CORNER=$corner HANDOFF_NETLIST=$views/track_group.v HANDOFF_SPEF=$views/track_group_$corner.spef \
    HANDOFF_SPEF_COPY=$out/spef/track_group_$corner.spef HANDOFF_OUT=$out/flat_$corner.tsv \
    timeout 1800 sta -no_init -no_splash -threads 1 -exit "$here/flat_arcs.tcl" >"$out/flat_$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for corner in $corners; do
  grep -q '^flat arcs: ' "$out/flat_$corner.log" || { tail -20 "$out/flat_$corner.log"; status=1; }
done
if [ "$status" -ne 0 ]; then
  echo "HANDOFF_VIEWS FAIL: flat timing did not finish, see $out/flat_*.log"
  exit 1
fi

# READBACK
# The first session also compares outline, pins and obstruction layers, which no corner changes.
pids=()
geometry=1
for corner in $corners; do
  HANDOFF_CORNER=$corner HANDOFF_GEOMETRY=$geometry HANDOFF_LEF=$lef HANDOFF_LIBERTY=$liberty_folder/track_group_$corner.lib \
    HANDOFF_DB=$layout_db HANDOFF_WRAPPER=$out/wrapper_$corner.v HANDOFF_FLAT=$out/flat_$corner.tsv \
    timeout 1800 openroad -no_init -exit -threads 1 "$here/readback.tcl" >"$out/readback_$corner.log" 2>&1 &
  pids+=($!)
  geometry=0
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

verdict=PASS
for corner in $corners; do
  sed -n '/^check /,$p' "$out/readback_$corner.log"
  if ! grep -q "^HANDOFF_VIEWS PASS $corner\$" "$out/readback_$corner.log"; then
    grep -q "^HANDOFF_VIEWS FAIL $corner\$" "$out/readback_$corner.log" || tail -20 "$out/readback_$corner.log"
    verdict=FAIL
  fi
done
echo "HANDOFF_VIEWS $verdict"
[ "$verdict" = PASS ]
