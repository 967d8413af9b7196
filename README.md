# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI. Release 1.1 adds a per-channel bypass for modem
and fax calls as an ECO on release 1.0. Release 1.2, an ECO on release 1.1, adds spare-cell groups, a REVISION
register set in metal and decap, so that later fixes can be made in the metal layers alone.

![lec_core, release 1.2](runs/spares/lec_core_spares_overview.png)

Release 1.2's partition from the clean-checkout run of commit 1a4c45d, drawn by `scripts/layout_picture.py` from its
`final.gds`: SRAMs blue, flip-flops dark green, other cells light green, filler and decap pale, spare groups red,
with two 60 um close-ups.

## Targets and results

The figures of releases 1.0 and 1.1 come from the clean-checkout run of commit a20ebfa, and those of release 1.2
from the clean-checkout run of commit 1a4c45d, which rebuilt releases 1.0 and 1.1 equal to their recorded checksums
(`runs/signoff.csv`, `runs/release_summary.txt`, `runs/*_flat_timing.txt`). `doc/releases.rst` gives each in full
with its check. SRAM timing rests on the kit's Liberty views.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Design commit | | 4392c97 | af537f7 | 1a4c45d |
| Sign-off checks, partition, chip | SIGNOFF PASS | 27, 29; release bars 28, 30 | 29, 30; release bars 30, 31 | 29, 28 OPEN; release bars 30, 29 FAIL |
| Channels, bit-exact with the model | 32 of 1024 taps | met | met, BYPASS too | met, REVISION too |
| Longest pass x channels | at most 10,880 cycles | 317 x 32 | 317 x 32 | 317 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,128, 56,214 | 48,263, 56,342 | 48,307, 57,678 |
| ECO cells added, moved, removed | 1.1: 113 to 173, 0, 0; 1.2: 1,226 to 1,346, 0, 0 | | 123, 0, 0 | 1,232, 0, 0; 12,862 decap |
| Spare groups, farthest logic cell | 1.2: every region, 250 um | | | 79 of 79, 234.7 um |
| Utilization | 53% | 51.8% | 52.1% | 53.1% |
| Die | 10,673,289 um2 | 3,267 um square | 3,267 um square | 3,267 um square |
| Setup, CLK, partition, chip, flat | 0 ns | +0.012, +1.97, +0.012 ns | +0.009, +1.95, +0.009 ns | +0.001, +1.88, +0.001 ns |
| Setup, shift, partition, chip, flat | 0 ns | +0.85, +1.13, +1.09 ns | +0.77, +1.14, +1.09 ns | +0.87, +1.15, +1.10 ns |
| Hold, partition, chip | 0 ns | +0.051, +2.94 ns | +0.051, +2.94 ns | +0.030, +2.95 ns |
| Board windows through the pads | 12 ns out, 2 ns hold | met | met | met |
| CLK insertion, skew | 3.5 ns, 0.6 ns | 3.28, 0.28 ns | 3.29, 0.26 ns | 3.33, 0.30 ns |
| TCLK insertion at chain ends | 4.0 ns | 3.779 ns | 3.819 ns | 3.828 ns |
| Slew, capacitance, fanout | Liberty | met | met | met |
| Scan shift, six chains | every bit | 0 mismatches | 0 mismatches | 0 mismatches, spares off the chains |
| Idle power of full load | 15% | 7.6% | 7.6% | 7.7% |
| IR drop, partition and chip | 2%, 1% | 0.040%, 0.086% | 0.040%, 0.086% | 0.037%, 0.087% |
| Current density, partition and chip | LEF limits | 16.3%, 9.5% of the limit | 16.4%, 9.5% | 16.3%, 9.6% |
| DRC, LVS, antenna | clean | clean | clean | clean, decap included |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.2% | 99.3%, 98.8% | 99.3%, 98.8% |
| Mutants, all and control, partition and chip | 85%, 70% | 96.7%, 75%; 90.0%, 95% | the same | 93.3%, 80%; 93.3%, 95% |

DRC and LVS judge the SRAMs and pads as the kit's black boxes, and the chip with the partition, checked in its own
run, as a black box. The chip judges antennas into the partition by the abstract's gate areas. Idle power is at the typical corner with
zero-delay activity.

## Using it

You need the tools of the `chip` machine: its `signoff` command, which is the sign-off and not part of this
repository, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test: `signoff` lock, design, bench, coverage and mutants of every release's chip, cases, mutant proofs |
| `make lec_core chip` | release 1.0's partition and chip to GDS, with their views |
| `make bypass-lec_core bypass-chip` | release 1.1: the ECO on release 1.0's database, and the chip around it |
| `make spares-lec_core spares-chip` | release 1.2: the ECO on release 1.1's database, and the chip around it |
| `make signoff` | every release from a clean checkout, 1.0 and 1.1 against their checksums, `signoff` and the own checks of 1.2 (hours) |
| `make handoff` | the views of each release in `build/handoff/` (`make handoff-spares`: release 1.2's) |

`doc/releases.rst` gives every make target and each release in full. The other documents are:
- `doc/specification.rst`: function, arithmetic, schedule, clocking, floorplan, budgets and test plan
- `doc/interface.rst`: pins, TDM and SPI protocols, registers, resets and the outcomes of requests that meet
- `doc/integration.rst` and `doc/pads.rst`: integration notes, pad ring and bond order
- `doc/design_review.rst`: the review's failing cases and what covers each
- `runs/`: the table of runs and the records of the runs that decided something
- `mutants/mutants.csv`: the reason for each surviving mutant

## Closed and open

Closed by the clean-checkout run of commit a20ebfa: releases 1.0 and 1.1, with SIGNOFF PASS on all four
configurations and every own check passing.

Closed by the clean-checkout `make signoff` of commit 1a4c45d: it built all three releases, each from the one before, found
the databases of releases 1.0 and 1.1 equal to the checksums recorded at their release, and gave SIGNOFF PASS on
`lec_core-spares` (29 checks, 30 at the release bars) with every own check of release 1.2 passing (flat timing, IR
and EM, utilization, floorplan and chains, scan shift, four-state, idle power, spare groups and their failing
probe, the chip database against release 1.1's). The trial of a metal-only change on a copy of release 1.2's
partition passed `frozen` with its base layers kept, DRC, antennas and slack. `lock` is not applicable outside the
project's folder, and passes in it. `doc/releases.rst` lists what each release closed.

Open:
- `kupa_lec-spares` reads SIGNOFF OPEN, not PASS, with 28 checks passed, and SIGNOFF FAIL at the release bars, with
  29 passed, since the release bars take no pending row, so `make signoff` ends in FAIL on that one step. Its `frozen` check and the two goals that it measures
  stand in `signoff/pending` with a `tool:` reason. The chip database of release 1.2 is release 1.1's byte for byte,
  because the partition's abstract is unchanged, and the check stops on a start equal to the final layout;
  `make spares-chip-unchanged` compares the two databases instead.
- Release 1.2's partition meets setup by +0.001 ns at the slow corner, on a path that the change did not touch.
- `make signoff` as committed also runs `make spares-chip-unchanged` as a step. The clean-checkout run started at
  b1e5b0c and was brought forward, before its release 1.2 steps, to 1a4c45d (the script that it ran is
  b1e5b0c's, which lacks that step, so the step was run by hand on its build).
- In overload (CLK at 60 ns, every channel enabled) an arrival can overwrite another channel's held store and be
  lost without an overrun, in both releases (design review, L1).
- Release 1.0's repair round (`flow/lec_core/eco.tcl`) splits only nets one sink over the fanout limit, because
  its report parser skips lines that carry a slack. The 1.1 ECO leaves no net further over.
- Release 1.1 runs no `signoff --early` in CI: it has no placed database short of the full 1.0 route, and on its
  synthesized netlist the scan ports' exceptions match nothing, since scan is stitched at placement.
- The kit's pad LEF has no antenna data, so the nets from the partition's outputs to the output pads' `c2p` pins
  and every pad pin are not judged for antennas.
- LANES = 3 is not built. It would give 24 channels and seven SRAMs against the specification's 32 and nine.
