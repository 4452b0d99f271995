#!/usr/bin/env bash
# usage: run.sh REFERENCE_COMMIT WORK_FOLDER [DETECTOR_PAIR_SV]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
reference=$1
work=$2
pair=${3:-$here/detector_pair.sv}
mkdir -p "$work"

# REFERENCE RTL
for module in loop_filter timing_detector lock_detector; do
    git -C "$root" show "$reference:rtl/$module.sv" | sed "s/^module $module /module ${module}_old /" >"$work/${module}_old.sv"
done

# PROOFS
# Registers of the same name are matched, and each output and register is proven equal over two cycles
# and by induction.
prove() {
    local name=$1 gold=$2 gate=$3
    shift 3
    yosys -q -l "$work/$name.log" -p "
        read_slang $* --top $gold --top $gate
        proc
        rename $gold gold
        rename $gate gate
        flatten gold gate
        opt_clean -purge
        async2sync
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_simple -seq 2
        equiv_induct -seq 2
        equiv_status -assert" >/dev/null 2>&1 || { grep -m 3 -i "unproven\|error" "$work/$name.log"; echo "FAIL: $name is not proven"; return 1; }
    grep "Equivalence successfully proven" "$work/$name.log" >/dev/null || { echo "FAIL: $name has no proof line"; return 1; }
    echo "$name: proven"
}

status=0
prove loop_filter loop_filter_reference loop_filter_decoded \
    "$work/loop_filter_old.sv" "$root/rtl/loop_filter.sv" "$here/loop_filter_wrap.sv" || status=1
prove detector_pair detector_reference detector_rewritten "$work/timing_detector_old.sv" "$work/lock_detector_old.sv" \
    "$root/rtl/timing_detector.sv" "$root/rtl/lock_detector.sv" "$pair" || status=1
prove status_sum status_sum_reference status_sum "$here/status_sum_reference.sv" "$root/rtl/status_sum.sv" || status=1
exit $status
