#!/bin/bash
# Build of every release of both parts and sign-off of the newest
# Each step runs even when an earlier one fails, and steps that share no input run side by side. Each Kupa-LEC
# release is an ECO on the partition and final chip of the one before, so its steps follow theirs. Releases 1.0 to
# 1.4 are rebuilt and compared with the checksums recorded at their release, and the benches, mutants and proofs of
# 1.0 to 1.4 run on their own sources. Release 1.5 is signed off in full at the release bars, with its own checks and
# the full sweeps. Kupa-LEC-64 is built from its RTL beside Kupa-LEC's chain and signed off at both levels with its
# own checks; its chip's sign-off follows Kupa-LEC's, since no two chip sign-offs run side by side. The summary gives
# each step's verdict and its last result line.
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
  line=$(grep -E '^(SIGNOFF|[a-z_-]+: (PASS|FAIL|OPEN)|flow: FAIL|make: \*\*\*)' "$summary/$name.log" | tail -1)
  echo "$name $result $((SECONDS - start))s $line" > "$summary/$name.result"
  echo "signoff: step $name $result in $((SECONDS - start)) s"
}

# Make the patched copies of the sources first, so that no two steps make one at the same time
step sources

# Check the earlier releases' function on their own sources while the partitions build
# The function runs take 6 threads beside a flow of 8.
step function-history SIGNOFF_FUNCTION_JOBS=6 &
history=$!

# Build Kupa-LEC-64's partition and chip, and sign off the partition, beside Kupa-LEC's chain
(step lec64-final; step chip64; step chip64-bond; step signoff-lec_core64-run; step scan-shift-64; step four-state-64;
  step utilization-64 CHECKS64_STAGE=final; step floorplan-check-64 CHECKS64_STAGE=final; step spares-check-64;
  step spares-check-64-probe; step idle-power-cts-64; step idle-power-64; step antenna-64) &
derivative=$!

# Build release 1.0's partition
step flow-final

# Build release 1.0's chip and release 1.1's partition
# The ECOs' flows run at a fixed thread count of their own (8, the count their recorded runs used), since a route
# repeats exactly only at the same count.
step chip &
first=$!
step bypass-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait $first $!

# Build release 1.1's chip and release 1.2's partition
step bypass-chip &
first=$!
step spares-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait $first $!

# Build release 1.2's chip and release 1.3's partition
step spares-chip &
first=$!
step overrun-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait $first $!

# Build release 1.3's chip and release 1.4's partition
step overrun-chip &
first=$!
step reframe-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait $first $! $history

# Build release 1.4's chip and release 1.5's partition, compare release 1.4's chip database with release 1.3's, and
# compare releases 1.0 to 1.4 with their recorded databases
(step reframe-chip; step reframe-chip-unchanged; step release-checksums) &
first=$!
step select-lec_core FLOW_THREADS=${ECO_THREADS:-8} &
wait $first $!

# Build release 1.5's chip and compare its database with release 1.4's
step select-chip
step select-chip-unchanged

# Sign off release 1.5's partition at the release bars, check it and its chip GDS's base layers, and run the sweeps
# A chip-level sign-off run holds up to 25 GB, so no two run side by side on a 47 GB machine.
step signoff-lec_core_select-release &
(step scan-shift-select; step four-state-select; step utilization-select; step floorplan-check-select; \
  step select-check; step select-wires; step select-wires-probe; step base-xor-select; step base-xor-probe; \
  step reframe-sweeps; step frame-restart-case; step antenna-probe; step antenna-select) &
wait

# Sign off release 1.5's chip at the release bars, and check the release across the levels
step signoff-kupa_lec_select-release &
step idle-power-select &
wait
step flat-timing-select
step ir-em-select

# Sign off Kupa-LEC-64's chip and check the part across its levels
wait $derivative
step signoff-kupa_lec64-run
step flat-timing-64
step ir-em-64

echo "signoff: summary"
names=(sources function-history flow-final chip bypass-lec_core bypass-chip spares-lec_core spares-chip overrun-lec_core
  overrun-chip reframe-lec_core reframe-chip reframe-chip-unchanged release-checksums select-lec_core select-chip
  select-chip-unchanged signoff-lec_core_select-release scan-shift-select four-state-select utilization-select
  floorplan-check-select select-check select-wires select-wires-probe base-xor-select base-xor-probe reframe-sweeps
  frame-restart-case antenna-probe antenna-select signoff-kupa_lec_select-release idle-power-select flat-timing-select ir-em-select lec64-final
  chip64 chip64-bond signoff-lec_core64-run scan-shift-64 four-state-64 utilization-64 floorplan-check-64
  spares-check-64 spares-check-64-probe idle-power-cts-64 idle-power-64 antenna-64 signoff-kupa_lec64-run flat-timing-64 ir-em-64)
for name in "${names[@]}"; do
  if [[ ! -f $summary/$name.result ]]; then
    echo "$name FAIL no result"
    continue
  fi
  cat "$summary/$name.result"
done | tee "$summary/steps.txt"
! grep -q " FAIL " "$summary/steps.txt"
