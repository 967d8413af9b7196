# Kupa-LEC and Kupa-LEC-64

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes with their own coefficient and history
SRAMs run at 90.112 MHz, and a host reaches the registers over SPI. Releases 1.1 to 1.4 are ECOs on release 1.0,
the last three with spare cells and metal alone.

Kupa-LEC-64 is the family's second part: release 1.4's function, ports, registers and board timing with a 512-tap
(64 ms) filter, eight 1024x64 SRAMs, a smaller die and a 7 x 7 mm QFN. Its RTL (`rtl64/`) is release 1.4's with the
tail length as the parameter `TAPS`, and its specification is `doc/lec64_specification.rst`. It has been through a
first full pass and RTL freeze, and is not signed off.

![lec_core64, first full pass](runs/lec_core64_layout.png)

lec_core64 from its first full pass: the lane SRAMs stand at the edges, two to an edge with their pins facing the
middle, and u_state lies across the centre. `runs/lec_core64_floorplan.rst` gives why the plan's macro columns were
given up.

## Kupa-LEC: targets and results

Release 1.4's figures come from the clean-checkout run of commit 04065ee (`runs/release_14_summary.txt`,
`runs/reframe_flat_timing.txt`), and release 1.0's from that of commit a20ebfa (`runs/signoff.csv`,
`runs/release_flat_timing.txt`). Kupa-LEC releases gives those of releases 1.1 to 1.3. Idle power is at the typical corner with zero-delay
activity, and SRAM timing rests on the kit's Liberty views.

| Target | Limit | Release 1.4 | Release 1.0 |
|---|---|---|---|
| Design commit | | 04065ee | 4392c97 |
| Sign-off checks, partition, chip | SIGNOFF PASS | release bars 30, 31 | 27, 29; release bars 28, 30 |
| Channels, bit-exact with the model | 32 of 1024 taps | met | met |
| Longest pass x channels | at most 10,880 cycles | 317 x 32 | 317 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,338, 57,678 | 48,128, 56,214 |
| Utilization | 53% | 53.1% | 51.8% |
| Die | 10,673,289 um2 | 3,267 um square | 3,267 um square |
| Setup, CLK, partition, chip, flat | 0 ns | +0.001, +1.88, +0.001 ns | +0.012, +1.97, +0.012 ns |
| Setup, shift, partition, chip, flat | 0 ns | +0.87, +1.15, +1.10 ns | +0.85, +1.13, +1.09 ns |
| Hold, partition, chip | 0 ns | +0.030, +2.95 ns | +0.051, +2.94 ns |
| CLK insertion, skew, TCLK at chain ends | 3.5, 0.6, 4.0 ns | 3.33, 0.29, 3.829 ns | 3.28, 0.28, 3.779 ns |
| Idle power of full load | 15% | 7.7% | 7.6% |
| IR drop; current density of the limit | 2%, 1%; LEF | 0.037%, 0.087%; 16.3%, 9.6% | 0.040%, 0.086%; 16.3%, 9.5% |
| DRC, LVS, antenna | clean, 1.4's base layers equal 1.3's | clean, equal | clean |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.8% | 99.3%, 98.2% |
| Mutants, all and control, partition and chip | 85%, 70% | 93.3%, 90%; 93.3%, 95% | 96.7%, 75%; 90.0%, 95% |

## Kupa-LEC-64: first full pass

The figures come from the first full pass, one build of commit 80e2b87's flow with one closing round, signed off by
`signoff run` on both levels (`runs/lec_core64_first_pass.rst`), and bench, coverage and mutant figures from
`make test`'s run on the same RTL. Since then the flow keeps the macros inside the core's site grid and abuts each
edge pair exactly (the build had a 0.16 um overhang and a 0.32 um sliver), and the outline is frozen from the
measured cell growth at 2,007.18 um, so the next build starts from the newest commit.

| Target | Limit | First pass |
|---|---|---|
| Sign-off checks, partition, chip | SIGNOFF PASS | FAIL, 24 passed (drc, slack, clocks, electrical and record failed); chip: 26 passed and LVS failed, the rest still running at landing |
| Channels, bit-exact with the model | 32 of 512 taps | met, 12 runs |
| Longest pass x channels | at most 6,784 cycles | 189 x 32 |
| Cells synthesized, placed | planned 48,000 | 48,320, 57,411 |
| Utilization | 53% +- 3 | 56.2% |
| Partition side, die | frozen at RTL freeze | built 1,976.94 um and 2,817 um; frozen 2,007.18 um and about 2,847 um |
| Setup and hold, partition | 0 ns | -1.767 ns (14 endpoints), -0.015 ns (2) |
| Slew, capacitance, clock slew | Liberty, 150 ps | 89, 32 and 15 pins over |
| Bond wires on the 7 x 7 mm QFN | 3.0 mm, 45 degrees | 2.417 mm, 42.0 degrees |
| Idle power of full load, after the tree and signed off | 13% trigger, 15% | 12.2% (estimate), 12.6% |
| Scan shift, four-state | every bit, no X | pass, pass |
| Spare groups | every cell within 250 um | 899 cells beyond, 472.5 um at most |
| Flat timing through the pads: CLK insertion, skew | 3.5, 0.6 ns | 4.757, 1.268 ns |
| IR drop, partition and chip | 2%, 1% | 0.042%, 0.056% |
| Coverage, lines and branches | 90%, 90% | 99.3%, 98.8% |
| Mutants, all and control | 85%, 70% | 93.3%, 95% |

## Using it

You need the tools of the `chip` machine: its `signoff` command, which is the sign-off and not part of this
repository, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, make and patch, with
the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI test command: release 1.4 and Kupa-LEC-64 side by side |
| `make lec_core chip` | Kupa-LEC release 1.0's partition and chip to GDS, with their views |
| `make reframe-lec_core reframe-chip` | release 1.4's partition, an ECO on release 1.3's, and its chip |
| `make lec64-final chip64` | Kupa-LEC-64's partition and chip to GDS, with their views |
| `make lec64-signoff` | Kupa-LEC-64's whole chain: both levels, their sign-off and its own checks |
| `make signoff` | every level of both parts from a clean checkout, with the sign-offs and checks (hours) |
| `make handoff` | the views of each Kupa-LEC release in `build/handoff/` |

CI runs `make test`, then both partitions' flows through placement with their floorplan and scan checks
(`make floorplan-check lec64-check`), then `signoff run --early` on all four levels (`make early early-64`).
`make signoff` adds the earlier releases' benches and proofs, the full sweeps, every build, the checksums of releases
1.0 to 1.4, release 1.4's sign-offs at the release bars and Kupa-LEC-64's chain. Kupa-LEC releases, in `doc/` beside
the specifications, interface, integration notes, pad ring and design review, gives every make target, and `runs/`
holds the table of runs and their records.

## Closed and open

Kupa-LEC: all five releases are signed off at both levels. The clean-checkout `make signoff` of commit 04065ee
built releases 1.0 to 1.4 in 3 h 22 min and gave SIGNOFF PASS at the release bars on `lec_core-reframe` (30 checks)
and `kupa_lec-reframe` (31), with every own check of release 1.4 passing (`runs/release_14_summary.txt`). Releases
1.0 to 1.4 still match `signoff/release_checksums.sha256`, which now holds release 1.4's databases too. Open, each in
`signoff/pending` or the design review: L2 in releases 1.0 to 1.3, release 1.3's 15 rerouted neighbours, R1 (a CLK
held near 200 to 260 ns), 12 cells up to 264.3 um from a spare group after both ECOs, no early sign-off for the ECO
releases, no antenna data for the pad pins, and LANES = 3 not built.

Kupa-LEC-64: the specification, RTL, model, bench (bit-exact at 512 taps with the window and re-derived overload
runs, D1), mutants and coverage are in CI, and the RTL is frozen with its outline, pad order and bond order
(specification, sections "Floorplan" and "Chip and package"). Open: the misses of the table above, each in
`signoff/pending` with its figure, and the chip's LVS, which needs a clean partition. `make signoff` with the derivative's chain beside Kupa-LEC's has
not run whole from a clean checkout (D2). Local CI of 80e2b87 took 31 minutes and that of d208372 over 45, each beside the
sign-off runs and a flow on the same machine, against the aim of 20 minutes.
