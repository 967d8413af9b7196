# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI. Release 1.1 adds a per-channel bypass for modem
and fax calls as an ECO on release 1.0. Release 1.2, an ECO on release 1.1, adds spare-cell groups, a REVISION
register set in metal and decap, so that later fixes can be made in the metal layers alone. Release 1.3 is the first
such fix: made on release 1.2's spares in Metal1 to Metal5 alone, it counts as an overrun an arrival that meets
another channel's held bytes under overload, which releases 1.0 to 1.2 lost without a count, and reads REVISION
0x0103.

![lec_core, release 1.2](runs/spares/lec_core_spares_overview.png)

Release 1.2's partition from the clean-checkout run of commit 1a4c45d, drawn by `scripts/layout_picture.py` from its
`final.gds`: SRAMs blue, flip-flops dark green, other cells light green, filler and decap pale, spare groups red,
with two 60 um close-ups. Release 1.3 keeps every cell of it; `runs/overrun/lec_core_eco_closeup.png` shows the two
spare groups that release 1.3 rewires and its new wires.

## Targets and results

The figures of releases 1.0 and 1.1 come from the clean-checkout run of commit a20ebfa, and those of release 1.2
from the clean-checkout run of commit 1a4c45d, which rebuilt releases 1.0 and 1.1 equal to their recorded checksums
(`runs/signoff.csv`, `runs/*_flat_timing.txt`). Release 1.2's chip sign-off was run again on that build with its new
frozen start (`runs/kupa_lec_spares_rerun.txt`). Release 1.3's figures come from the clean-checkout `make signoff`
of commit 12a79a3, which built all four releases in one run, found releases 1.0 to 1.2 equal to their recorded
checksums and gave the same release 1.3 databases and figures as the first build of 1.3 (built at 6af8abf, signed
off at dac30ee), in `runs/release_13_summary.txt`, `runs/lec_core_overrun_eco.rst`, `runs/overrun_flat_timing.txt`. The
bench cases added after that run come from the runs at commit 643b8fd named in "Closed and open". `doc/releases.rst`
gives each in full with its check. SRAM timing rests on the kit's Liberty views.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|---|
| Design commit | | 4392c97 | af537f7 | 1a4c45d | dac30ee (run at 12a79a3) |
| Sign-off checks, partition, chip | SIGNOFF PASS | 27, 29; release bars 28, 30 | 29, 30; release bars 30, 31 | 29, 32 (chip run again); release bars 30, 32 | 29, 30; release bars 30, 31 (`lock` not applicable in a clean checkout) |
| Channels, bit-exact with the model | 32 of 1024 taps | met | met, BYPASS too | met, REVISION too | met, overload rule too |
| Longest pass x channels | at most 10,880 cycles | 317 x 32 | 317 x 32 | 317 x 32 | 317 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,128, 56,214 | 48,263, 56,342 | 48,307, 57,678 | 48,333, 57,678 |
| ECO cells added, moved, removed | 1.1: 113 to 173, 0, 0; 1.2: 1,226 to 1,346, 0, 0; 1.3: 1, 0, 1 | | 123, 0, 0 | 1,232, 0, 0; 12,862 decap | 1, 0, 1 as a tie swap; 40 nets rerouted |
| Spare groups, farthest logic cell | 1.2: every region, 250 um | | | 79 of 79, 234.7 um | 77 of 79 complete, 11 cells used; 254.2 um |
| Utilization | 53% | 51.8% | 52.1% | 53.1% | 53.1% |
| Die | 10,673,289 um2 | 3,267 um square | 3,267 um square | 3,267 um square | 3,267 um square |
| Setup, CLK, partition, chip, flat | 0 ns | +0.012, +1.97, +0.012 ns | +0.009, +1.95, +0.009 ns | +0.001, +1.88, +0.001 ns | +0.001, +1.88, +0.001 ns |
| Setup, shift, partition, chip, flat | 0 ns | +0.85, +1.13, +1.09 ns | +0.77, +1.14, +1.09 ns | +0.87, +1.15, +1.10 ns | +0.87, +1.15, +1.10 ns |
| Hold, partition, chip | 0 ns | +0.051, +2.94 ns | +0.051, +2.94 ns | +0.030, +2.95 ns | +0.030, +2.95 ns |
| Board windows through the pads | 12 ns out, 2 ns hold | met | met | met | met |
| CLK insertion, skew | 3.5 ns, 0.6 ns | 3.28, 0.28 ns | 3.29, 0.26 ns | 3.33, 0.30 ns | 3.33, 0.29 ns |
| TCLK insertion at chain ends | 4.0 ns | 3.779 ns | 3.819 ns | 3.828 ns | 3.829 ns |
| Slew, capacitance, fanout | Liberty | met | met | met | met |
| Scan shift, six chains | every bit | 0 mismatches | 0 mismatches | 0 mismatches, spares off the chains | 0 mismatches |
| Idle power of full load | 15% | 7.6% | 7.6% | 7.7% | 7.7% |
| IR drop, partition and chip | 2%, 1% | 0.040%, 0.086% | 0.040%, 0.086% | 0.037%, 0.087% | 0.037%, 0.087% |
| Current density, partition and chip | LEF limits | 16.3%, 9.5% of the limit | 16.4%, 9.5% | 16.3%, 9.6% | 16.3%, 9.6% |
| DRC, LVS, antenna | clean | clean | clean | clean, decap included | clean; base layers equal 1.2 by XOR |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.2% | 99.3%, 98.8% | 99.3%, 98.8% | 99.3%, 98.8% |
| Mutants, all and control, partition and chip | 85%, 70% | 96.7%, 75%; 90.0%, 95% | the same | 93.3%, 80%; 93.3%, 95% | 93.3%, 75%; 93.3%, 95%; partition 93.3%, 80% at 643b8fd |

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
| `make overrun-lec_core overrun-chip` | release 1.3: the metal-only ECO on release 1.2's final database, and the chip around it |
| `make signoff` | every release from a clean checkout, 1.0 to 1.3 against their checksums, `signoff` and the own checks of 1.3 (hours) |
| `make handoff` | the views of each release in `build/handoff/` (`make handoff-overrun`: release 1.3's) |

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

Closed by the clean-checkout `make signoff` of commit 1a4c45d: it built releases 1.0 to 1.2, each from the one
before, found the databases of releases 1.0 and 1.1 equal to the checksums recorded at their release, and gave
SIGNOFF PASS on `lec_core-spares` (29 checks, 30 at the release bars) with every own check of release 1.2 passing.
Run again on that build with release 1.0's chip database as its frozen start, `kupa_lec-spares` gave SIGNOFF PASS
(32 checks, at the release bars too), so release 1.2 is signed off at both levels. Its databases' checksums are in
`signoff/release_checksums.sha256`. `lock` is not applicable outside the project's folder, and passes in it.

Closed by the clean-checkout `make signoff` of commit 12a79a3, run whole in about four hours
(`runs/release_13_summary.txt`): it built releases 1.0 to 1.3, each from the one before, found the databases of
releases 1.0 to 1.2 equal to the checksums recorded at their release, and gave SIGNOFF PASS on `lec_core-overrun`
(29 checks, 30 at the release bars) and `kupa_lec-overrun` (30 checks, 31 at the release bars), whose frozen start
is release 1.0's chip database, with every own check of release 1.3 passing: flat timing, IR and EM, utilization,
floorplan and chains, scan shift, four-state, idle power, the spare check, the base-layer XOR against release 1.2's
chip GDS and its failing probe, the chip database against release 1.2's, and the overrun run's failing probe on
release 1.2's RTL. Release 1.3's partition database equals the one first built at 6af8abf, whose sign-off runs in
the project's folder at dac30ee passed `lock` as well (30 and 31 checks, 31 and 32 at the release bars); its
checksums are now in `signoff/release_checksums.sha256`. The ECO's mapping, slack table, routes and pictures are in
`runs/lec_core_overrun_eco.rst`. Release 1.3 is signed off at both levels.

Closed at commit 643b8fd, after that run, on its build: the overrun run sweeps an arrival across the cycle in which
a held store issues (0 to 19 CLK cycles stopped inside the hold) and checks that the outcome turns once from sent to
counted, and `make overrun-issue-probe` builds the same run with a probe of the issue cycle that fails unless
exactly one step landed in it and was counted. A directed case disables an initialized channel's slot-bit-4
partner during a hold. The revision run resets the chip in each TCLK cycle of a read's crossing in test mode, which
catches release 1.2's partition survivor 90. `scripts/mutant_equiv.sh 1.3` proves survivors 92, 96 and 104.
On the clean-checkout run's build at 643b8fd (`runs/release_13_summary.txt`), `gatesim` passed every bench run,
the new cases included, on the final netlists of both levels, and the partition's mutants scored 93.3% and 80%.

Open:
- Release 1.3 as signed off reroutes 15 nets besides its own 25, eight of them clock nets, where new connections
  need their tracks. Holding every other net inside the ECO's session crashed the router as it wrote its result,
  and holding the clock nets alone gave 1,833 violations (`runs/lec_core_overrun_eco.rst`). The trial
  `make overrun-held` (not a release) makes the same change and routes the 25 nets in sessions read from the DEF
  with every other net held as a special net, and splices them in: no other net rerouted, no clock net, 0 route,
  DRC and antenna violations, setup +0.0008 ns as in release 1.2 (`runs/lec_core_overrun_held.rst`). Release 1.3
  keeps its signed-off build; taking the trial's method needs its full sign-off and a clean-checkout run. The item
  stands in `signoff/pending` as `overrun_routes` with its figure and its four attempts.
- After a frame sync in the last bit of an even timeslot, which the interface allows, timeslot 2 of the new frame
  sends 0xFF on Sout and Rout instead of channel 2's bytes, in every release (design review, L2). The bench's
  `+test=frame_restart` run shows it in a configuration of its own (`make frame-restart-case`, 6 of 1,082 bytes),
  listed in `signoff/pending`; the fix needs an RTL or metal change to `lec_tdm`. By the same mechanism a load that
  reaches the TDM side late, as under a CLK far below the nominal one, would cancel the next load (L3, found by
  reading the RTL, not simulated).
- The partition's mutant draw leaves 6 survivors (`mutants/mutants.csv`, `lec_core-overrun`): 12 cannot change
  REVISION, 92, 96 and 104 are proved equivalent, 24 moves only cycles that the documents leave free, and 94 differs
  only where the design has fault L2, so the frame restart case catches it outside the sign-off's bench. The check
  passes with 93.3% and 80% (at 643b8fd).
- With two hub groups spent, three cells lie up to 254.2 um from a complete spare group, 4.2 um beyond release 1.2's
  rule; the spare check reports this and fails the rule only on a base with no group in use.
- Held-store overruns are lost without a count in releases 1.0 to 1.2 (design review, L1); release 1.3 fixes it.
- Release 1.0's repair round (`flow/lec_core/eco.tcl`) splits only nets one sink over the fanout limit, because
  its report parser skips lines that carry a slack. The 1.1 ECO leaves no net further over.
- Releases 1.1 to 1.3 run no `signoff --early` in CI: they have no placed database short of the full routes, and on
  their synthesized netlists the scan ports' exceptions match nothing, since scan is stitched at placement.
- The kit's pad LEF has no antenna data, so the nets from the partition's outputs to the output pads' `c2p` pins
  and every pad pin are not judged for antennas.
- LANES = 3 is not built. It would give 24 channels and seven SRAMs against the specification's 32 and nine.
- CI took about 50 minutes on 4bbccdd (`make test` 45), against an aim of 20: `make test` runs every release's bench,
  mutants and proofs one after another.
