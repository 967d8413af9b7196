# Kupa-LEC and Kupa-LEC-64

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes with their own coefficient and history
SRAMs run at 90.112 MHz, and a host reaches the registers over SPI. Releases 1.1 to 1.5 are ECOs on release 1.0:
release 1.2 added spare-cell groups, and releases 1.3 to 1.5 use them with metal alone. Release 1.5 ends the SPI
slave's reset at the first falling edge of `spi_cs_n` after a chip reset, so that a transaction in flight when
`rst_n` rises has no effect, reads REVISION 0x0105, and takes three SRAM address nets under the antenna rule with
spare diodes and a spare buffer.

Kupa-LEC-64 is the family's second part: release 1.5's function (the SPI select flag included), ports, registers and
board timing with a 512-tap (64 ms) filter, eight 1024x64 SRAMs, a smaller die and a 7 x 7 mm QFN. Its RTL
(`rtl64/`) is release 1.5's with the tail length as the parameter `TAPS`, and its specification is
`doc/lec64_specification.rst`. Its REVISION reads 0x0100, since no earlier build of it was released. Its build at
the frozen outline, with an antenna diode at every SRAM pin, gives SIGNOFF PASS at both levels with `--record`, and
two of its own checks (the spare reach and CLK insertion) still fail, so it is not released.

![lec_core64, build with the select flag](runs/lec_core64_layout.png)

lec_core64 at its frozen outline: the lane SRAMs stand at the edges, two to an edge with their pins facing the
middle, and u_state lies across the centre. `runs/lec_core64_floorplan.rst` gives why the plan's macro columns were
given up.

## Kupa-LEC: targets and results

Release 1.5's figures come from this machine's rebuild of releases 1.0 to 1.4 (equal to their recorded checksums) and
the ECO of commit 0aaa1cd's scripts on it, which adds the antenna mend to the select flag, signed off at the release
bars against the record of the build before the mend (`runs/antenna_strict.rst`, `runs/signoff.csv`), with bench,
coverage and mutant figures from those runs. Flat timing, IR/EM and idle power were run again on this build
(`runs/select_flat_timing.txt`). Release 1.4's come from the clean-checkout run of commit 04065ee
(`runs/release_14_summary.txt`, `runs/reframe_flat_timing.txt`). Kupa-LEC releases gives those of releases 1.0 to 1.3.
Idle power is at the typical corner with zero-delay activity, and SRAM timing rests on the kit's Liberty views.

| Target | Limit | Release 1.5 | Release 1.4 |
|---|---|---|---|
| Design commit | | 0aaa1cd (layout), 51effdf (benches) | 04065ee |
| Sign-off checks, partition, chip | SIGNOFF PASS | release bars 31, 32 | release bars 30, 31 |
| Channels, bit-exact with the model | 32 of 1024 taps | met, 12 runs, `select_reset` included | met |
| SPI transaction in flight at a chip reset's release | no effect | 88 of 88 points of `select_reset` pass | 13 of 88 fail (its `lec_spi` in release 1.5's bench) |
| Longest pass x channels | at most 10,880 cycles | 317 x 32 | 317 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,078, 57,678 | 48,338, 57,678 |
| Utilization | 53% | 53.1% | 53.1% |
| Die | 10,673,289 um2 | 3,267 um square | 3,267 um square |
| Setup, CLK, partition, chip, flat | 0 ns | +0.001, +1.88, +0.001 ns | +0.001, +1.88, +0.001 ns |
| Setup, shift, partition, chip, flat | 0 ns | +0.76, +1.15, +1.11 ns | +0.87, +1.15, +1.10 ns |
| Hold, partition, chip | 0 ns | +0.030, +3.05 ns | +0.030, +2.95 ns |
| CLK insertion, skew, TCLK at chain ends | 3.5, 0.6, 4.0 ns | 3.33, 0.30, 3.830 ns | 3.33, 0.29, 3.829 ns |
| Idle power of full load | 15% | 7.7% | 7.7% |
| IR drop; current density of the limit | 2%, 1%; LEF | 0.037%, 0.087%; 16.3%, 9.6% | 0.037%, 0.087%; 16.3%, 9.6% |
| DRC, LVS, antenna; base layers | clean; equal to the release before | clean, clean, clean at both levels; equal to 1.4's | clean; equal to 1.3's |
| Strict antenna, partition GDS (`make antenna-select`) | no ratio over 220 (rule 200) | none over; 8 from 200.8 to 206.0 | 3 pins over: 241.7, 228.0, 220.2 |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.8% | 99.3%, 98.8% |
| Mutants, all and control, partition and chip | 85%, 70% | 93.3%, 85%; 96.7%, 95% | 93.3%, 90%; 93.3%, 95% |

## Kupa-LEC-64: build at the frozen outline

The figures of the build with the SRAM diodes come from one build of commit a23e3c3's flow at 7 threads with one
closing round and a targeted round, signed off by `signoff run --record` on both levels (`runs/antenna_strict.rst`,
`runs/signoff.csv`), with bench, coverage and mutant figures from those runs and own checks run on it in the same
session. Those of the build before the diodes come from one build of commit bd93f93's flow, signed off by `--record`
and then at the release bars (`runs/lec_core64_select_pass.rst`). Its figures that were not measured again are
marked.

| Target | Limit | Build with the SRAM diodes | Build before the diodes |
|---|---|---|---|
| Sign-off checks, partition, chip | SIGNOFF PASS | `--record` 28, 30 | release bars 29, 31, after `--record` runs (28, 30) |
| Channels, bit-exact with the model | 32 of 512 taps | met, 12 runs, `select_reset` included | met, 12 runs |
| Longest pass x channels | at most 6,784 cycles | 189 x 32 | 189 x 32 |
| Cells synthesized, in the final database (fill and decap aside) | planned 48,000 | 48,009, 60,173 | 48,009, not given |
| Utilization, final | 53% +- 3 | 53.4% | 52.2% |
| Partition side, die | frozen at RTL freeze | 2,007.18 um, 2,848 um | 2,007.18 um, 2,848 um |
| Setup and hold, partition | 0 ns | +0.397 ns, +0.019 ns | +0.328 ns, +0.029 ns |
| Slew, capacitance, clock slew | Liberty, 150 ps | met, met, 100.2 ps | met, met, 102.1 ps |
| DRC, LVS, partition and chip | clean | clean, clean at both levels | clean, clean at both levels |
| Strict antenna, partition GDS (`make antenna-64`) | no ratio over 220 (rule 200) | none marked | 2 address pins at 234 and 233, measured on that build's GDS |
| Bond wires on the 7 x 7 mm QFN | 3.0 mm, 45 degrees | not run again (pad ring unchanged) | 2.397 mm, 42.0 degrees |
| Idle power of full load, after the tree and signed off | 13% trigger, 15% | not measured (bench build timed out) | 13.3% signed off |
| Scan shift, four-state | every bit, no X | pass, pass | pass, pass |
| Spare groups | every cell within 250 um | 1,607 cells beyond, 531.3 um at most; 55 of 55 groups complete | 4,824 cells beyond, 531.3 um at most; 48 of 55 complete |
| Flat timing through the pads: CLK insertion, skew | 3.5, 0.6 ns | 3.885, 0.548 ns; setup +0.397 ns, hold and TCLK met | 3.780, 0.503 ns; setup +0.328 ns, hold and TCLK met |
| IR drop, partition and chip | 2%, 1% | 0.026%, 0.047% | 0.026%, 0.047% |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.8% | 99.3%, 98.8% |
| Mutants, all and control, chip and partition | 85%, 70% | 93.3%, 95%; 93.3%, 80% | 93.3%, 95%; 93.3%, 80% |

## Using it

You need the tools of the `chip` machine: its `signoff` command, which is the sign-off and not part of this
repository, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, make and patch, with
the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI test command: release 1.5 and Kupa-LEC-64 side by side |
| `make lec_core chip` | Kupa-LEC release 1.0's partition and chip to GDS, with their views |
| `make reframe-lec_core reframe-chip` | release 1.4's partition, an ECO on release 1.3's, and its chip |
| `make select-lec_core select-chip` | release 1.5's partition, an ECO on release 1.4's, and its chip |
| `make lec64-final chip64` | Kupa-LEC-64's partition and chip to GDS, with their views |
| `make lec64-signoff` | Kupa-LEC-64's whole chain: both levels, their sign-off and its own checks |
| `make signoff` | every level of both parts from a clean checkout, with the sign-offs and checks (hours) |
| `make handoff` | the views of each Kupa-LEC release in `build/handoff/` |

CI runs `make test`, then both partitions' flows through placement with their floorplan and scan checks
(`make floorplan-check lec64-check`), then `signoff run --early` on all four levels (`make early early-64`).
`make signoff` adds the earlier releases' benches and proofs, the full sweeps, every build, the checksums of releases
1.0 to 1.4, release 1.5's sign-offs at the release bars and Kupa-LEC-64's chain. Kupa-LEC releases, in `doc/` beside
the specifications, interface, integration notes, pad ring and design review, gives every make target, and `runs/`
holds the table of runs and their records.

## Closed and open

Kupa-LEC: releases 1.0 to 1.5 are signed off at both levels. Release 1.4 was signed off by the clean-checkout `make
signoff` of commit 04065ee at the release bars (`runs/release_14_summary.txt`). This machine rebuilt releases 1.0 to 1.4
from the committed files, equal to `signoff/release_checksums.sha256`, and release 1.5 on them. Release 1.5 carries the
SPI select flag and reads REVISION 0x0105. It also takes u_state's A_ADDR[7] and A_ADDR[5] and u_hist[3]'s A_ADDR[6]
under the antenna rule by metal alone (spare diodes, and a spare buffer on A_ADDR[7]), since
`scripts/antenna_strict.py`, which counts a diode or driver only from the layer that joins it to the gate and counts the
metal inside the SRAMs, read 241.7, 228.0 and 220.2 against 200 on release 1.4's GDS. Release 1.5's GDS has no gate over
220, and 8 gates from 200.8 to 206.0 stand (`runs/antenna_strict.rst`). Its partition gives SIGNOFF PASS at the release
bars (31 checks), and its chip too (32 checks), and its own checks pass (scan shift, four-state, utilization, floorplan,
spares, wires, base layers, chip database, idle power 7.7%, strict antenna, flat timing, IR/EM). The first chip run of
the build before the mend failed gate-level simulation from one random start state, because a simulator acts on an
asynchronous reset at its edge only and the select flag gates the SCLK side's reset. The benches now start with two
`rst_n` pulses and a `spi_cs_n` fall before the first chip reset, and the design is unchanged
(`runs/lec_core_select_eco.rst`). The RTL of releases 1.0 to 1.4, their SDC and sign-off configurations' reasons stay as
signed off, and the fault that release 1.5 mends is in the design review (T1). Open, each in `signoff/pending` or the
design review: a clean-checkout `make signoff` that builds release 1.5; the three address nets over the antenna rule in
releases 1.0 to 1.4, which stay as signed off; the strict antenna check of the chip GDS, not run; L2 in releases 1.0 to
1.3; release 1.3's 15 rerouted neighbours; R1 (0xFF in the timeslots whose load takes 15 CLK edges or more under a CLK
held near 200 to 260 ns); 382 cells up to 301.9 um from a complete spare group after the ECOs (`make select-check`); the
select flag off the scan chains; no early sign-off for the ECO releases; no antenna data for the pad pins; LANES = 3 not
built.

Kupa-LEC-64: the specification, RTL (with the select flag), model, bench (bit-exact at 512 taps with the window,
re-derived overload and select_reset runs), mutants and coverage are in CI, and the RTL is frozen with its outline, pad
order and bond order. The build at the frozen outline, with an antenna diode at every SRAM input and beside every gate
that an SRAM drives, reached GDS at both levels. Its partition gives SIGNOFF PASS after the targeted round on the
routes, and its chip SIGNOFF PASS with DRC and LVS clean, both with `--record` (28 and 30 checks); the release-bar runs
were not repeated on it. Its partition GDS has no gate over the antenna rule in the strict check
(`runs/antenna_strict.rst`), and scan shift, four-state and utilization (53.4%) pass on it. Open, each in
`signoff/pending` with its figure: the spare reach (1,607 cells beyond 250 um) and flat timing (CLK insertion 3.885 ns
against 3.5), both on that build, and idle power, whose bench build timed out after 3,600 s. The bond check was not run
again on it. Also open: `make signoff` with the derivative's chain beside Kupa-LEC's from a clean checkout (D2). Of the
partition draw's survivors, `scripts/mutant_equiv.sh 64` proves 12, 92, 94, 96 and 104 equivalent on rtl64, the proof of
94 without the lane's multiplier stages, and 24 is free (`mutants/mutants.csv`).

Local CI of commit d55b13c passed in 63 minutes alone on this machine (`make test` 53, floorplan 9, early sign-off 1,
antenna probe 4 s), against the aim of 20 minutes; the same steps took 36 minutes at commit 01e3f2f on the machine
before it. Most of `make test` is Kupa-LEC-64's mutant check, in which the sign-off
builds the mutated model for 10 minutes and runs the unmutated bench for 11 before the mutants' own runs.
