#!/bin/bash
# Full sign-off of both releases and both levels
# Each step runs even when an earlier one fails, and steps that share no input run side by side. Release 1.1 is
# an ECO on release 1.0's routed partition and final chip, so its steps follow theirs. The summary gives each
# step's verdict and its last result line.
set -uo pipefail
summary=build/summary
mkdir -p "$summary"
rm -f "$summary"/*.result

# Run one make target as a step and record its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: step $name started"
  if make --no-print-directory "$name" "$@" > "$summary/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  local line
  line=$(grep -E '^(SIGNOFF|[a-z_-]+: (PASS|FAIL)|flow: FAIL|make: \*\*\*)' "$summary/$name.log" | tail -1)
  echo "$name $result $((SECONDS - start))s $line" > "$summary/$name.result"
  echo "signoff: step $name $result in $((SECONDS - start)) s"
}

release=${SIGNOFF_RELEASE:-0}

# Build the partition
step flow-final

# Sign off the partition, and build the chip and the release 1.1 partition
# The ECO's flow runs at a fixed thread count of its own (8, the count its recorded runs used), since a route
# repeats exactly only at the same count.
step signoff-lec_core-run &
step chip &
step bypass-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait

# Sign off the chip and release 1.1's partition, check release 1.0's partition and reassemble the chip
step signoff-kupa_lec-run &
step signoff-lec_core_bypass-run &
(step idle-power; step scan-shift; step four-state; step utilization) &
step bypass-chip &
wait

# Sign off release 1.1's chip, check release 1.1's partition, and check release 1.0 across the levels
step signoff-kupa_lec_bypass-run &
(step scan-shift-bypass; step four-state-bypass; step utilization-bypass; step floorplan-check-bypass; \
  step idle-power-bypass) &
(step flat-timing; step ir-em) &
if [[ $release == 1 ]]; then
  step signoff-lec_core-release &
  step signoff-lec_core_bypass-release &
fi
wait

# Check release 1.1 across the levels, and judge both chips at the release bars
# A chip-level sign-off run holds up to 25 GB, so the two chips' runs go one after the other: side by side on a
# 47 GB machine, one was killed for want of memory.
step flat-timing-bypass &
step ir-em-bypass &
if [[ $release == 1 ]]; then
  (step signoff-kupa_lec-release; step signoff-kupa_lec_bypass-release) &
fi
wait

echo "signoff: summary"
names=(flow-final signoff-lec_core-run chip signoff-kupa_lec-run flat-timing ir-em utilization scan-shift four-state
  idle-power bypass-lec_core signoff-lec_core_bypass-run bypass-chip signoff-kupa_lec_bypass-run flat-timing-bypass
  ir-em-bypass utilization-bypass floorplan-check-bypass scan-shift-bypass four-state-bypass idle-power-bypass)
if [[ $release == 1 ]]; then
  names+=(signoff-lec_core-release signoff-kupa_lec-release signoff-lec_core_bypass-release
    signoff-kupa_lec_bypass-release)
fi
for name in "${names[@]}"; do
  if [[ ! -f $summary/$name.result ]]; then
    echo "$name FAIL no result"
    continue
  fi
  cat "$summary/$name.result"
done | tee "$summary/steps.txt"
! grep -q " FAIL " "$summary/steps.txt"
