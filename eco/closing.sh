#!/bin/bash
# lec_core closing rounds of the release 1.1 ECO
# The rounds of release 1.0 (flow/lec_core/closing.sh, unchanged since that release) number their new cells from
# round 3 on, and the 1.0 database already holds cells of those names, so these rounds are numbered from a first
# round given here. Each round extracts the stage before it and repairs in func on those parasitics. The rounds stop
# once a stage has nothing left or no fewer misses than the best stage before it, and the best stage is kept.
set -euo pipefail
build=$1
input=$2
output=$3
first=$4
rounds=$5
openroad_command=(openroad -exit -no_init -threads "${FLOW_THREADS:-8}")

best=$input
fewest=""
for ((round = first; round < first + rounds + 1; round++)); do
  stage=$build/9_${round}_eco.odb
  echo "flow: closing round $round on $(basename "$input")"
  EXTRACT_ODB=$input EXTRACT_SPEF=$build/reports/eco_$round.spef "${openroad_command[@]}" flow/lec_core/extract.tcl \
    > "$build/logs/9_${round}_extract.log" 2>&1 || { tail -20 "$build/logs/9_${round}_extract.log"; exit 1; }
  rm -f "$stage" "$build/reports/eco_${round}_left.txt"
  limit=()
  if [[ -n $fewest ]]; then
    limit=(ECO_FEWEST="$fewest")
  fi
  # Measure only, once the rounds are spent
  if ((round == first + rounds)); then
    limit=(ECO_FEWEST=0)
  fi
  env "${limit[@]}" ECO_ROUND=$round ECO_MODE=func ECO_INPUT="$input" ECO_SPEF=$build/reports/eco_$round.spef \
    ECO_OUTPUT="$stage" ECO_LEFT=$build/reports/eco_${round}_left.txt "${openroad_command[@]}" eco/repair.tcl \
    > "$build/logs/9_${round}_eco.log" 2>&1 || { tail -20 "$build/logs/9_${round}_eco.log"; exit 1; }
  grep -E "^flow: (left|round)" "$build/logs/9_${round}_eco.log" || true
  left=$(cat "$build/reports/eco_${round}_left.txt")
  if [[ -z $fewest || $left -lt $fewest ]]; then
    fewest=$left
    best=$input
  fi
  if [[ ! -f $stage ]]; then
    break
  fi
  input=$stage
done
echo "flow: closing keeps $(basename "$best") with $fewest misses"
cp "$best" "$output"
