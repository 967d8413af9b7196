# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI.

![lec_core routed](runs/lec_core_layout.png)

The design is not signed off. Both levels are built to GDS by `make`: the core partition `lec_core` is routed with
one clock tree per lane region, repaired on its routes in incremental rounds, filled and streamed with its abstract
and timing views for both modes, and the chip `kupa_lec` has its pad ring, bond pads, core ring, seal ring and fill
around it. `signoff` has run in full on both levels. The partition passes DRC, LVS, antennas, IR, equivalence, the
bench and mutants; what fails at either level is listed in `signoff/pending` with its figure. The RTL is frozen
(section "RTL freeze" of the specification).

## Targets and results

The flow figures come from commit 68135a2, built by `make lec_core chip` and signed off by
`signoff run signoff/lec_core.toml --record` and `signoff run signoff/kupa_lec.toml --record` (`build/signoff/lec_core`
and `build/signoff/kupa_lec`), and the project's own checks on those runs
(`make flat-timing ir-em utilization scan-shift four-state idle-power`). The bench figures come from the same runs.
`make signoff`, which chains all of these from a clean checkout, was not run as one command in this pass.

| Target | Limit | Result | Run |
|---|---|---|---|
| Channels, tail length | 32, 128 ms (1024 taps) | 32 channels of 1024 taps, bit-exact with the model in every bench run | bench `+test=workload`, `+test=chain` |
| Throughput: longest pass x channels per frame | at most 10,880 CLK cycles | 317 x 32 = 10,144 | bench `+test=workload` |
| Cells (plan 31,000; ceiling 62,000) | about 31,000 | 48,052 synthesized; 55,845 placed after scan, tree and repair | `signoff` size, placement |
| Utilization of the free core area | 53% | 51.5% on the final database | `make utilization` |
| Setup, clk domain, slow corner | 0 ns | +0.093 ns (lane 1's normalizer) | `signoff` slack |
| Setup, TDM outputs | output delay 232.14 ns | -13.51 ns in the partition, -11.62 ns at the chip; the limit is infeasible (open) | `signoff` slack |
| Hold, slow and fast | 0 ns | met in both modes at both levels | `signoff` slack, `make flat-timing` |
| CLK insertion from the `clk` pad | at most 3.5 ns | 3.19 ns | `make flat-timing` |
| CLK skew, registers and SRAM clock pins | at most 0.6 ns | 0.41 ns | `make flat-timing` |
| TCLK insertion at the chain ends | at most 4.0 ns | 3.49 to 3.53 ns | `make flat-timing` |
| Board windows through the pads | met | met at the chip but for the TDM outputs (+0.95 ns on `irq_n` in shift, flat); `irq_n` misses by 0.175 ns in the partition's own budget (open) | `make flat-timing`, `signoff` slack |
| Clock-pin slew at typical, port-register skew | 150 ps, 1.5 ns | met; port-register skew 1.61 ns in shift (open) | `signoff` clocks |
| Scan shift through six chains | every bit | 6 chains of 817 or 818 flip-flops, 0 mismatches | `make scan-shift` |
| No unknown control output after reset | none | none | `make four-state` |
| Idle standard-cell power | at most 15% of full load | 5.15 of 32.05 mW, 16.1% (typical corner, zero-delay activity; open) | `make idle-power` |
| Static IR drop, core rails | 2% in the partition, 1% pads to pins | partition 0.033% (VSS), chip 0.097% (VDD) with the partition at its 35.49 mW | `signoff` ir, `make ir-em` |
| Supply current density | LEF DC limits | worst segment 11.3% of its limit in the partition, 10.3% at the chip | `make ir-em` |
| DRC and LVS, partition | clean | DRC clean (density is judged at the chip), LVS clean, SRAMs as black boxes | `signoff` drc, lvs |
| DRC and LVS, chip | clean | DRC clean with the partition as a black box (checked in its own run), Metal2 density 39.98%; LVS clean | `signoff` drc, lvs |
| Antenna, partition | clean | clean | `signoff` antenna |
| Slew and capacitance, partition | Liberty limits | 7 pins over the slew limit and 34 over the capacitance limit at the slow corner, 5 input ports with a hold cell and no buffer (open) | `signoff` electrical |
| Bench runs, gate simulation | all pass | 11 of 11 runs on RTL, gate simulation 22 of 22 items | `signoff` bench, gatesim |
| Coverage, lines / branches | 90% / 90% | 99.2% / 98.3% | `signoff` coverage |
| Mutants, all modules / control logic | 85% / 70% | partition 96.7% (29 of 30), control 75%; chip 83.3% (25 of 30), control 95% (open) | `signoff` mutants |
| Die | square, from 53% | 3,267 um square, 10.67 mm2; 10.65 mm2 derived | specification, "RTL freeze" |

Figures from the SRAMs rest on the kit's Liberty views of the macros, with the fast view characterized at -55 C
against the fast corner's -40 C. The chip's timing through the partition rests on the partition's Liberty views.

## Using it

You need the tools of the `chip` machine: `signoff`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
`signoff` is the project's sign-off command and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench and mutants by `signoff`, and the case files against the model |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-check` | the model's convergence check (about 30 s) |
| `make place` | synthesis, scan, floorplan, grid, placement and scan stitching of `lec_core` |
| `make floorplan-check` | checks of the placed core: constraints, macros, supplies, floorplan and pin targets |
| `make early` | `signoff --early` on both levels |
| `make lec_core` | `lec_core` to GDS, with its abstract, Liberty at slow, typical and fast, and SPEF |
| `make chip` | the chip around the routed partition: pad ring, grid, routes, seal ring, fill and GDS |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the own checks, with a summary (hours) |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` with a manifest |
| `make flat-timing` and so on | each own check alone, on the sign-off runs' results |
| `make ci` | all of the above that CI runs |

`build/` holds every result. It is best made a link to a folder under `/var/cache`, and `make` rebuilds it from the
committed files.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, clocking, floorplan, budgets and test plan
- `doc/interface.rst`: pins, TDM and SPI protocols, registers, resets and the outcomes of requests that meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `runs/`: the table of runs and the records of the runs that decided something

## Closed and open

The lists below describe commit 68135a2. The commit after it corrects the board windows from the specification
(every output now has exactly 12 ns at its pin, and the TDM window is feasible), gates eight register groups of the
hub for idle power, puts a fixed buffer at every data port before any repair, delays TCLK ahead of the bclk and sclk
muxes in shift, repairs the routes in closing rounds until they gain nothing, keeps the partition's frozen side, and
gives the partition's abstract its antenna areas with a diode at each input. `signoff/pending` is empty in that
commit, and its `make signoff` run decides which of the open items below are closed.

Closed:
- Specification, interface and review table (`doc/`), with the review's cases R1 to R13 and S1 to S5; the pad ring and
  bond order in `doc/pads.rst` and the specification.
- Bit-exact reference model and its cases, the self-checking chip testbench with eleven runs, all passing on RTL and
  in the gate simulation of the routed netlist.
- Full-size RTL of both levels, frozen.
- Six scan chains stitched by placement with lockup latches; a clock trunk to each lane region with a tree grown
  inside each, within the insertion, skew and TCLK budgets on the routes; routing with no overflow; repair on the
  routes in three incremental rounds (the second in shift) with antenna diodes; fill, GDS, abstract and timing views of `lec_core` for both modes.
- The chip's pad ring (56 pads, corners, fillers, bond pads), core ring and straps, pad-to-core routes, seal ring and
  fill, in one GDS with the partition, DRC and LVS clean.
- The project's own checks: flat timing, IR drop and current density, utilization, scan shift, four-state and idle
  power, each run on this pass's results.
- CI: the test command with coverage, the flow through scan stitching with its checks, and `signoff --early` on both
  levels.

Open (each stands in `signoff/pending` with its figure):
- The TDM output window is infeasible as the specification states it: its output delay of 232.14 ns and its 3% BCLK
  uncertainty (14.65 ns) leave -2.65 ns before any delay.
- In shift, `irq_n` misses its window in the partition by 0.175 ns, through a long wire to the north pin.
- 7 slew and 34 capacitance violations at the slow corner remain after the repair rounds, which repair new nets
  without parasitics, and the shift round's hold cells sit straight at five input ports, with no buffer.
- Port-register skew of 1.61 ns in shift against 1.5 ns, where the SCLK and BCLK trees reach their registers 1.3 to
  1.6 ns before the CLK trees.
- Idle power is 16.1% of full load against 15%: the region trees cut the full-load clock power, and the idle figure,
  mostly the ungated hub registers and their tree, stayed.
- Chip mutants: 25 of 30 caught against 26 needed; no survivor is visible at the pins.
- The chip-level antenna check has nothing to judge, because the pads' LEF and the partition's abstract carry no gate
  area.
- LANES = 3 is not implemented. Four lanes are used (32 channels); three would cut the chip to 24 channels.
- The cell count is 55% over the plan's 31,000, because each lane needs four multipliers (gain, update, normalizer
  and filter) and about 900 pipeline flip-flops.
