# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI.

![kupa_lec routed](runs/kupa_lec_layout.png)

Two releases are built from this repository, and `make` rebuilds both.

| Release | Design commit | What it is | Signed off by |
|---|---|---|---|
| 1.0 | 4392c97 | the echo canceller | the clean-checkout run below: SIGNOFF PASS on `lec_core` (27 checks) and `kupa_lec` (29), and at the release bars (28 and 30), with every own check passing |
| 1.1 | af537f7 (release 1.0 and its ECO) | 1.0 plus CHAN_CTRL bit 4, BYPASS: Sout carries Sin bit for bit for modem and fax calls | the clean-checkout run below: SIGNOFF PASS on `lec_core-bypass` (29 checks) and `kupa_lec-bypass` (30), and at the release bars (30 and 31), with every own check passing |

Both releases were built and signed off by one `FLOW_THREADS=12 make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RELEASE=1` on a clean checkout of commit a20ebfa with an empty build folder (`runs/release_summary.txt`):
release 1.0 from its sources, then release 1.1 as the ECO on the 1.0 databases that the same run had just built. Of
its 25 steps, 24 passed, among them the four sign-off runs that recorded their figures and every own check of both
releases. The 25th, release 1.1's chip at the release bars, was killed for want of memory while release 1.0's chip
ran beside it at the same bars, so the command ended in an error. The script now runs the two chips' runs one after
the other (commit 6eddf4e), and that step, run again alone on the same build, passed (31 checks). The design sources
of release 1.0 are unchanged since 4392c97 and those of release 1.1 since af537f7; later commits add records,
documents, the full sign-off script and the proofs' harnesses. The run's 1.0 and 1.1 databases are bit for bit those
of the earlier runs of those commits, and its recorded figures equal the committed `runs/signoff.csv`. The `lock`
check is not applicable in a checkout outside the project's folder, which has no locked files beside it; in the
project's folder it passes on all four configurations (`signoff run ... --only lock`).

Release 1.0's RTL, scripts and databases stay as they were signed off. Release 1.1 is an ECO on them: its RTL,
model, bench and document change is `eco/bypass.patch`, which make applies to a copy in `build/bypass/src`, and
`eco/` holds the scripts that add its 113 cells to the routed 1.0 partition before fill and reassemble the chip
around it (`runs/lec_core_bypass_eco.rst`). Each release has its own sign-off configurations
(`signoff/lec_core.toml` and `signoff/kupa_lec.toml`, `signoff/lec_core_bypass.toml` and
`signoff/kupa_lec_bypass.toml`), which include the same locked limits, and release 1.1's hold a `[frozen]` table
against release 1.0's databases and goals for the cells added. `signoff/pending` is empty.

## Targets and results

Every figure comes from the clean-checkout run of commit a20ebfa above: release 1.0's from `build/signoff/lec_core`
and `build/signoff/kupa_lec` (rows `lec_core` and `kupa_lec` of `runs/signoff.csv`, flat timing in
`runs/release_flat_timing.txt`), release 1.1's from `build/signoff/lec_core_bypass` and
`build/signoff/kupa_lec_bypass` (rows `lec_core-bypass` and `kupa_lec-bypass`, flat timing in
`runs/bypass_flat_timing.txt`), and the own checks of both from the same run (`runs/release_summary.txt`).

| Target | Limit | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Channels, tail length | 32, 128 ms (1024 taps) | 32 channels of 1024 taps, bit-exact with the model in every bench run | the same, and BYPASS bit-exact over all 256 codes of both laws | bench `+test=workload`, `+test=chain`, `+test=bypass` |
| Throughput: longest pass x channels per frame | at most 10,880 CLK cycles | 317 x 32 = 10,144 | 317 x 32 = 10,144 | bench `+test=workload` |
| Cells | planned 48,000 (specification, "RTL freeze") | 48,128 synthesized; 56,214 placed after scan, tree and repair | 48,263 when the patched RTL is synthesized; 56,342 placed, 123 added by the ECO (113 of the change, 10 of repair) | `signoff` size, placement, frozen |
| ECO: cells added, moved, removed | 113 to 173 added, none moved or removed (goals) | | 123 added, 0 moved, 0 removed, 0 resized, 932 nets rerouted; ports, placement, pins, pin order and outline unchanged | `signoff` frozen, goals |
| Utilization of the free core area | 53% | 51.8% on the final database | 52.1% | `make utilization`, `make utilization-bypass` |
| Die | at most 10,673,289 um2 | 3,267 um square, 10,673,289 um2 | the same | `signoff` goals |
| Routing layers | signals Metal1 to Metal5, supplies to TopMetal2 | met | met | `signoff` routing |
| CLK 90.112 MHz, setup, slow corner | 0 ns | partition +0.012 ns (lane 1, `s2_xu_q` to `s3_power_q`), chip +1.97 ns, flat +0.012 ns | partition +0.009 ns (the same path), chip +1.95 ns, flat +0.009 ns | `signoff` slack, `make flat-timing` |
| Setup in shift, slow corner | 0 ns | partition +0.85 ns (`spi_miso`), chip +1.13 ns, flat +1.09 ns | partition +0.77 ns (`spi_miso`), chip +1.14 ns, flat +1.09 ns | `signoff` slack, `make flat-timing` |
| Hold, func and shift, slow and fast | 0 ns | partition +0.051 ns (func, fast) and +0.059 ns (shift, fast); chip +2.94 ns; flat +0.051 ns | partition +0.051 ns (func, fast) and +0.053 ns (shift, fast, a new scan hop's neighbour); chip +2.94 ns; flat +0.051 ns | `signoff` slack, `make flat-timing` |
| Board windows through the pads (12 ns out, 2 ns hold) | met | met on every pin in both modes; TDM outputs +5.45 ns, `spi_miso` +3.42 ns, `irq_n` +1.83 ns in shift, flat at the slow corner | met on every pin in both modes; TDM outputs +5.46 ns, `spi_miso` +3.43 ns, `irq_n` +1.81 ns in shift, flat at the slow corner | `make flat-timing` |
| CLK insertion from the `clk` pad | at most 3.5 ns | 3.28 ns | 3.29 ns | `make flat-timing` |
| CLK skew, registers and SRAM clock pins | at most 0.6 ns | 0.28 ns | 0.26 ns | `make flat-timing` |
| TCLK insertion at the chain ends | at most 4.0 ns | 3.735 to 3.779 ns | 3.765 to 3.819 ns | `make flat-timing` |
| Clock-pin slew at typical, port-register skew | 150 ps, 1.5 ns | 115 ps; port-register skew 0.22 ns in shift, 0.09 ns in func | 115 ps; 0.19 ns in shift, 0.09 ns in func | `signoff` clocks |
| Slew, capacitance and fanout, partition | Liberty limits | met at every corner in both modes; worst slew 2.496 ns against 2.507 (slow); port buffers met | met at every corner in both modes; worst slew 0.550 ns against 0.595 (an SRAM input, slow), since `test_mode`'s net now has a buffer among its loads; worst SRAM output 58.85 fF against 64 | `signoff` electrical |
| Scan shift through six chains | every bit, chains within one of each other | 6 chains of 819 to 821 elements, 0 mismatches | 6 chains of 825 and 824 flip-flops, 0 mismatches | `make scan-shift`, `make scan-shift-bypass`, `make floorplan-check-bypass` |
| No unknown control output after reset | none | none | none | `make four-state`, `make four-state-bypass` |
| Idle standard-cell power | at most 15% of full load | 2.23 of 29.52 mW, 7.6% (typical corner, zero-delay activity) | 2.24 of 29.53 mW, 7.6% | `make idle-power`, `make idle-power-bypass` |
| Full-load power | | partition 32.92 mW (SRAMs 10.69), chip 33.02 mW | partition 32.93 mW (SRAMs 10.69), chip 33.03 mW | `signoff` power |
| Static IR drop, core rails | 2% in the partition, 1% pads to pins | partition 0.040% (VSS), chip 0.086% (VDD) | partition 0.040% (VSS), chip 0.086% (VDD) | `signoff` ir, `make ir-em` |
| Supply current density | LEF DC limits | worst segment 16.3% of its limit in the partition, 9.5% at the chip | worst segment 16.4% of its limit in the partition, 9.5% at the chip | `make ir-em`, `make ir-em-bypass` |
| DRC and LVS, both levels | clean | clean; the chip with the partition as a black box, checked in its own run; SRAMs and pads as the kit's black boxes | clean, in the same way | `signoff` drc, lvs |
| Antenna, both levels | clean | clean; the chip judges its input nets into the partition through the abstract's gate areas | clean | `signoff` antenna |
| Equivalence with the (patched) RTL | proved | proved | 4,951 register next states, 4,949 clocks and resets and 2,586 SRAM inputs proved against the patched RTL's synthesis | `signoff` equiv |
| Bench runs, gate simulation | all pass | 17 of 17 bench items, gate simulation 22 of 22 | 18 of 18 bench items, gate simulation 24 of 24 | `signoff` bench, gatesim |
| Coverage, lines / branches | 90% / 90% | 99.3% / 98.2% | 99.3% / 98.8% | `signoff` coverage |
| Mutants, all modules / control logic | 85% / 70% | partition 96.7% / 75%; chip 90.0% / 95% | partition 96.7% / 75%; chip 90.0% / 95% (the same four survivors as release 1.0) | `signoff` mutants |

Figures from the SRAMs rest on the kit's Liberty views of the macros, with the fast view characterized at -55 C
against the fast corner's -40 C. The chip's timing through the partition rests on the partition's Liberty views.

## Using it

You need the tools of the `chip` machine: `signoff`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
`signoff` is the project's sign-off command and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants of both releases' chips by `signoff`, the case files against the model, and the proofs of the equivalent mutants |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-check` | the model's convergence check (about 30 s) |
| `make place` | synthesis, scan, floorplan, grid, placement and scan stitching of `lec_core` |
| `make floorplan-check` | checks of the placed core: constraints, macros, supplies, floorplan and pin targets |
| `make early` | `signoff --early` on both levels |
| `make lec_core` | `lec_core` to GDS, with its abstract, Liberty at slow, typical and fast, and SPEF |
| `make chip` | the chip around the routed partition: pad ring, grid, routes, seal ring, fill and GDS |
| `make signoff` | both levels of both releases from a clean checkout, `signoff` on each, then the own checks, with a summary (hours) |
| `make bypass-src` | release 1.1's sources: the patch applied to a copy in `build/bypass/src`, with its cases |
| `make bypass-lec_core` | release 1.1's partition: the ECO on release 1.0's routed database, its repair rounds, fill, GDS and views |
| `make bypass-chip` | release 1.1's chip: release 1.0's top level around the new partition, sealed and filled |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels of each release into `build/handoff/1.0` and `build/handoff/1.1`, each with a manifest |
| `make mutant-equiv` | the proofs of the chip mutants that `mutants/mutants.csv` calls equivalent, on each release's modules |
| `make floorplan-image` | the floorplan picture of `lec_core` in `runs/` |
| `make flat-timing` and so on | each own check alone, on the sign-off runs' results; `make flat-timing-bypass` and so on for release 1.1 |
| `make ci` | all of the above that CI runs |

`build/` holds every result. It is best made a link to a folder under `/var/cache`, and `make` rebuilds it from the
committed files.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, clocking, floorplan, budgets and test plan
- `doc/interface.rst`: pins, TDM and SPI protocols, registers, resets and the outcomes of requests that meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `runs/`: the table of runs and the records of the runs that decided something
- `eco/`: release 1.1's patch and scripts; release 1.1's documents are the patched copies in `build/bypass/src/doc`
- `mutants/mutants.csv`: the reason for each surviving mutant

## Closed and open

Closed for release 1.0 (design commit 4392c97, signed off by the clean-checkout run of a20ebfa above):
- Specification, interface, integration notes with a floorplan picture, pad ring with bond diagram, and review table
  with cases R1 to R13, S1 to S5 and the clock-gate review G1 to G6 (`doc/`).
- Bit-exact reference model and cases, the self-checking chip testbench, passing on RTL and on the routed netlist.
- Full-size RTL of both levels; eight register groups of the hub behind clock gates since freeze, for idle power.
- The board windows as the corrected limits state them, met at the chip, flat and in the partition's budgets.
- Port buffers at every data port, TCLK balance in shift, clock trees within the insertion, skew and TCLK budgets,
  routing with no overflow and no DRC, antenna diodes at every input.
- SIGNOFF PASS on both levels, with the recorded figures and with the release bars, and every own check in the same
  run: flat timing, IR and EM, utilization, scan shift, four-state and idle power.
- `make handoff` with its manifest; CI (test, floorplan checks, `signoff --early`).
- Chip mutant survivors 14, 33 and 97 are proved equivalent by `scripts/mutant_equiv.sh` (each proof seen to fail on
  a real change of the same line), and 21 is free in the documents (`mutants/mutants.csv`).

Closed for release 1.1 (design commit af537f7, signed off by the same run):
- The change specified first: CHAN_CTRL bit 4 in the interface document and the specification, reviewed from the
  requirements, the specification and the patch alone (`doc/design_review.rst`, E1 to E4 and B1 to B8).
- Model, six generated cases and `+test=bypass`, written from the interface document; release 1.0's bench still
  passes on release 1.0's RTL.
- The ECO by query on the routed database before fill, with no 1.0 cell moved, removed or resized, the new flops
  spread over the six chains, a shift repair round before the functional closing rounds, and fill last.
- SIGNOFF PASS on `lec_core-bypass` and `kupa_lec-bypass` with their `[frozen]` tables and goals, both at the
  release bars too, and every own check on the 1.1 databases (`runs/release_summary.txt`).
- One `make signoff` from a clean checkout (commit a20ebfa) built and signed off both releases, with SIGNOFF PASS on
  all four configurations and every own check passing on both (`runs/release_summary.txt`). Of the release-bar runs
  that it adds, release 1.1's chip ran out of memory beside release 1.0's, and passed when run again alone on the
  same build; commit 6eddf4e runs the two in turn, and has not yet been run as a whole.
- The chip mutant proofs on release 1.1's patched modules too (`scripts/mutant_equiv.sh 1.1`, in `make test`): 14,
  33 and 97 proved, and the same real changes refuted.
- `make handoff` on the clean-checkout run's build: 25 views for each release in `build/handoff/1.0` and
  `build/handoff/1.1`, each row naming commit a20ebfa and its sign-off's PASS.

Open:
- `make signoff` with the two chips' release-bar runs in turn (commit 6eddf4e) has not been run from a clean checkout
  as a whole; its steps are those of the run of a20ebfa, reordered.
- In overload (CLK at 60 ns with every channel enabled) an arrival can overwrite another channel's held store and be
  lost without an overrun, a fault of release 1.0 that release 1.1 keeps (`doc/design_review.rst`, L1).
- The repair round of release 1.0 (`flow/lec_core/eco.tcl`) splits only nets one sink over the fanout limit, because
  its report parser skips lines that carry a slack; the release 1.1 ECO therefore leaves no net further over.
- Release 1.1 runs no `signoff --early` in CI: it has no placed database short of the full 1.0 route, and on its
  synthesized netlist the scan ports' exceptions match nothing, since scan is stitched at placement.
- The kit's pad LEF carries no antenna data, so the nets from the partition's outputs to the output pads' `c2p` pins
  and every pad pin stay unjudged by the antenna check.
- LANES = 3 is not built: it would give 24 channels and seven SRAMs against the specification's 32 and nine.
