#!/bin/bash
# lec_core64 closing repair rounds, then a targeted round
# The closing rounds are lec_core's, run with this level's stage scripts, and keep the stage with the fewest misses.
# A targeted round on that stage then mends what is left without the resizer's own repair (fix.tcl).
set -euo pipefail
build=$1
input=$2
output=$3
rounds=$4
openroad_command=(openroad -exit -no_init -threads "${FLOW_THREADS:-8}")

bash <(sed 's#flow/lec_core/#flow/lec_core64/#g' flow/lec_core/closing.sh) "$build" "$input" "$build/9_closing.odb" \
  "$rounds"

echo "flow: targeted round on 9_closing.odb"
log=$build/logs/9_fix_extract.log
EXTRACT_ODB=$build/9_closing.odb EXTRACT_SPEF=$build/reports/eco_fix.spef "${openroad_command[@]}" \
  flow/lec_core64/extract.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
rm -f "$build/9_fix.odb"
log=$build/logs/9_fix_eco.log
ECO_ROUND=fix ECO_MODE=func ECO_INPUT=$build/9_closing.odb ECO_SPEF=$build/reports/eco_fix.spef \
  ECO_OUTPUT=$build/9_fix.odb ECO_LEFT=$build/reports/eco_fix_left.txt "${openroad_command[@]}" \
  flow/lec_core64/fix.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -E "^flow: (left|.* delay cells|.* gets |.* leaves no room)" "$log" || true
test -f "$build/9_fix.odb" || { echo "flow: ERROR the targeted round wrote no database"; exit 1; }
cp "$build/9_fix.odb" "$output"
