#!/bin/bash
# Build of every release and sign-off of the newest
# Each step runs even when an earlier one fails, and steps that share no input run side by side. Each release is an
# ECO on the partition and final chip of the one before, so its steps follow theirs. Releases 1.0 to 1.2 and
# release 1.3's partition are rebuilt and compared with the checksums recorded at their release; release 1.3 is
# signed off in full and at the release bars, with its own checks. The summary gives each step's verdict and its last
# result line.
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

# Build release 1.0's partition
step flow-final

# Build release 1.0's chip and release 1.1's partition
# The ECOs' flows run at a fixed thread count of their own (8, the count their recorded runs used), since a route
# repeats exactly only at the same count.
step chip &
step bypass-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait

# Build release 1.1's chip and release 1.2's partition
step bypass-chip &
step spares-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait

# Build release 1.2's chip and release 1.3's partition
step spares-chip &
step overrun-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait

# Compare releases 1.0 to 1.3 with their recorded databases, build release 1.3's chip and sign off its partition
step release-checksums
step overrun-chip &
step signoff-lec_core_overrun-run &
wait

# Compare release 1.3's chip database with release 1.2's, sign it off, check its partition and its chip GDS's base
# layers, and judge the partition at the release bars
# A chip-level sign-off run holds up to 25 GB, so no two run side by side on a 47 GB machine.
step overrun-chip-unchanged
step signoff-kupa_lec_overrun-run &
(step scan-shift-overrun; step four-state-overrun; step utilization-overrun; step floorplan-check-overrun; \
  step overrun-check; step base-xor; step base-xor-probe; step overrun-issue-probe; step frame-restart-case; \
  step idle-power-overrun) &
step signoff-lec_core_overrun-release &
wait

# Check release 1.3 across the levels, and judge its chip at the release bars
step flat-timing-overrun &
step ir-em-overrun &
step signoff-kupa_lec_overrun-release &
wait

echo "signoff: summary"
names=(flow-final chip bypass-lec_core bypass-chip spares-lec_core spares-chip overrun-lec_core release-checksums
  overrun-chip overrun-chip-unchanged signoff-lec_core_overrun-run signoff-kupa_lec_overrun-run scan-shift-overrun
  four-state-overrun utilization-overrun floorplan-check-overrun overrun-check base-xor base-xor-probe
  overrun-issue-probe frame-restart-case idle-power-overrun flat-timing-overrun ir-em-overrun
  signoff-lec_core_overrun-release signoff-kupa_lec_overrun-release)
for name in "${names[@]}"; do
  if [[ ! -f $summary/$name.result ]]; then
    echo "$name FAIL no result"
    continue
  fi
  cat "$summary/$name.result"
done | tee "$summary/steps.txt"
! grep -q " FAIL " "$summary/steps.txt"
