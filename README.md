# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes with their own coefficient and history
SRAMs run at 90.112 MHz, and a host reaches the registers over SPI. Releases 1.1 to 1.4 are ECOs on release 1.0,
the last three with spare cells and metal alone. Release 1.4 stops a late send load, as after a frame restart, from
cancelling the next one.

![lec_core, release 1.2](runs/spares/lec_core_spares_overview.png)

Release 1.2's partition from the clean-checkout run of commit 1a4c45d: SRAMs blue, flip-flops dark green, other
cells light green, filler and decap pale, spare groups red, with two 60 um close-ups. Releases 1.3 and 1.4 keep
every cell.

## Targets and results

Release 1.4's figures come from the clean-checkout run of commit 04065ee (`runs/release_14_summary.txt`,
`runs/reframe_flat_timing.txt`), and release 1.0's from that of commit a20ebfa (`runs/signoff.csv`,
`runs/release_flat_timing.txt`). Kupa-LEC releases gives those of releases 1.1 to 1.3 and the check behind each.
Idle power is at the typical corner with zero-delay activity, and SRAM timing rests on the kit's Liberty views.

| Target | Limit | Release 1.4 | Release 1.0 |
|---|---|---|---|
| Design commit | | 04065ee | 4392c97 |
| Sign-off checks, partition, chip | SIGNOFF PASS | release bars 30, 31 | 27, 29; release bars 28, 30 |
| Channels, bit-exact with the model | 32 of 1024 taps | met | met |
| Every byte from timeslot 2 after a frame restart | all 256 bit periods | met | not met (L2) |
| Longest pass x channels | at most 10,880 cycles | 317 x 32 | 317 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,338, 57,678 | 48,128, 56,214 |
| ECO cells added, removed, moved, nets rerouted | 1.4: 3, 3, 0, 13 | 3, 3, 0, 13 | |
| Utilization | 53% | 53.1% | 51.8% |
| Die | 10,673,289 um2 | 3,267 um square | 3,267 um square |
| Setup, CLK, partition, chip, flat | 0 ns | +0.001, +1.88, +0.001 ns | +0.012, +1.97, +0.012 ns |
| Setup, shift, partition, chip, flat | 0 ns | +0.87, +1.15, +1.10 ns | +0.85, +1.13, +1.09 ns |
| Hold, partition, chip | 0 ns | +0.030, +2.95 ns | +0.051, +2.94 ns |
| Board windows through the pads | 12 ns out, 2 ns hold | met | met |
| CLK insertion, skew, TCLK at chain ends | 3.5, 0.6, 4.0 ns | 3.33, 0.29, 3.829 ns | 3.28, 0.28, 3.779 ns |
| Slew, capacitance, fanout | Liberty | met | met |
| Scan shift, six chains | every bit | 0 mismatches | 0 mismatches |
| Idle power of full load | 15% | 7.7% | 7.6% |
| IR drop; current density of the limit | 2%, 1%; LEF | 0.037%, 0.087%; 16.3%, 9.6% | 0.040%, 0.086%; 16.3%, 9.5% |
| DRC, LVS, antenna | clean, 1.4's base layers equal 1.3's | clean, equal | clean |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.8% | 99.3%, 98.2% |
| Mutants, all and control, partition and chip | 85%, 70% | 93.3%, 90%; 93.3%, 95% | 96.7%, 75%; 90.0%, 95% |

## Using it

You need the tools of the `chip` machine: its `signoff` command, which is the sign-off and not part of this
repository, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, make and patch, with
the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI test command, on release 1.4 |
| `make lec_core chip` | release 1.0's partition and chip to GDS, with their views |
| `make reframe-lec_core reframe-chip` | release 1.4's partition, an ECO on release 1.3's, and its chip |
| `make function-history` | the benches, mutants and proofs of releases 1.0 to 1.3, each on its own sources |
| `make signoff` | builds all five releases from a clean checkout and signs off release 1.4 (hours) |
| `make handoff` | the views of each release in `build/handoff/`, or release 1.4's alone by `make handoff-reframe` |

CI runs `make test`, then `make floorplan-check` and `make early` on release 1.0. `make test` runs release 1.4's
lock, design, bench (with the sweeps' subset: the last bit of each even timeslot, the first of each odd one, and the
late-load points), mutants and coverage, and the proofs of its equivalent mutants. `make signoff` runs the rest:
`make function-history`, `make reframe-sweeps`, every build, the checksums of releases 1.0 to 1.3, and release 1.4's
sign-offs at the release bars with the own checks.

Kupa-LEC releases, in `doc/` beside the specification, interface, integration notes, pad ring and design review,
gives every make target. `runs/` holds the table of runs and their records.

## Closed and open

All five releases are signed off at both levels. The clean-checkout `make signoff` of commit 04065ee ran whole in
3 h 22 min: it built releases 1.0 to 1.4, found 1.0 to 1.3 equal to their recorded checksums, and gave SIGNOFF PASS
at the release bars on `lec_core-reframe` (30 checks) and `kupa_lec-reframe` (31), with every own check of release
1.4 passing (`runs/release_14_summary.txt`). The 1.4 column above comes from that run.

Release 1.4 closes design review L2 and L3. Both sweeps pass on it. On release 1.3's RTL the restart sweep fails at
exactly the 32 bit periods that the specification gives, and the late-load sweep at every point of its late row
(`make reframe-sweeps`). The ECO reroutes its 13 changed nets alone, with every other net held
(`runs/lec_core_reframe_eco.rst`).

Open, each in `signoff/pending` or the design review with its figure:
- Releases 1.0 to 1.3 keep L2 (`kupa_lec-restart:bench`, 6 of 1,082 bytes in the frame-restart case) and release
  1.3 keeps its 15 rerouted neighbours (`overrun_routes`).
- With a CLK held between about 200 and 260 ns, release 1.4 sends 0xFF in every timeslot where release 1.3 sent the
  bytes (design review, R1); no bench run covers it, and such a CLK is far past the overload limit.
- 12 logic cells lie up to 264.3 um from a complete spare group after both ECOs, beyond release 1.2's 250 um.
- Local CI of 633081b on an idle machine took 24 minutes, against the aim of 20 (`make test` 20, most of it the
  bench's build and the mutants of release 1.4, the floorplan check 4, the early sign-off under 1).
- The ECO releases run no early sign-off, the pad pins are not judged for antennas, and LANES = 3 is not built.
