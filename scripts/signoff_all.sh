#!/bin/bash
# Full sign-off of both levels
# Each step runs even when an earlier one fails, and steps that share no input run side by side: the partition's
# sign-off beside the chip's flow, and the chip's sign-off beside the partition's own checks. The summary gives
# each step's verdict and its last result line.
set -uo pipefail
summary=build/summary
mkdir -p "$summary"
rm -f "$summary"/*.result

# Run one make target as a step and record its verdict
step() {
  local name=$1
  local start=$SECONDS
  echo "signoff: step $name started"
  if make --no-print-directory "$name" > "$summary/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  local line
  line=$(grep -E '^(SIGNOFF|[a-z_-]+: (PASS|FAIL)|flow: FAIL|make: \*\*\*)' "$summary/$name.log" | tail -1)
  echo "$name $result $((SECONDS - start))s $line" > "$summary/$name.result"
  echo "signoff: step $name $result in $((SECONDS - start)) s"
}

# Build the partition
step flow-final

# Sign off the partition and build the chip around it
step signoff-lec_core-run &
step chip &
wait

# Sign off the chip and check the partition
# With SIGNOFF_RELEASE=1 the partition is also judged against the release bars, in a run of its own.
step signoff-kupa_lec-run &
(step idle-power; step scan-shift; step four-state; step utilization) &
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  step signoff-lec_core-release &
fi
wait

# Check across the levels
step flat-timing &
step ir-em &
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  step signoff-kupa_lec-release &
fi
wait

echo "signoff: summary"
status=0
names=(flow-final signoff-lec_core-run chip signoff-kupa_lec-run flat-timing ir-em utilization scan-shift four-state
  idle-power)
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  names+=(signoff-lec_core-release signoff-kupa_lec-release)
fi
for name in "${names[@]}"; do
  if [[ ! -f $summary/$name.result ]]; then
    echo "$name FAIL no result"
    status=1
    continue
  fi
  cat "$summary/$name.result"
  grep -q "^$name PASS" "$summary/$name.result" || status=1
done | tee "$summary/steps.txt"
! grep -q " FAIL " "$summary/steps.txt"
