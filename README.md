# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI.

![kupa_lec routed](runs/kupa_lec_layout.png)

Both levels are signed off. The clean-checkout `make signoff` of commit 4392c97 (`SIGNOFF_FLAGS=--record
SIGNOFF_RELEASE=1`, summary in `runs/release_summary.txt`) built both levels to GDS and gave SIGNOFF PASS on
`lec_core` (27 checks passed) and on `kupa_lec` (29 passed), SIGNOFF PASS on both against the release bars
(`--release`, 28 and 30 passed), and every own check passed: flat timing, IR and EM, utilization, scan shift, four-state and
idle power. Its results are identical to those of the clean-checkout run of commit 9b4f522 (same figures, same
flat-timing summary and recorded figures), whose flat-timing step had crashed in `sta` on a defect of the script
that 4392c97 fixes, and which passed the release bars on both levels (28 and 30). `signoff/pending` is empty.
Release 1.0 is the tag `v1.0`, on the commit that records the 4392c97 run.

## Targets and results

Every figure below comes from the clean-checkout run of commit 4392c97, and equally from that of 9b4f522:
`build/signoff/lec_core` and `build/signoff/kupa_lec` (`signoff run ... --record`, figures in `runs/signoff.csv`),
and the own checks on them (flat timing in `runs/release_flat_timing.txt`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Channels, tail length | 32, 128 ms (1024 taps) | 32 channels of 1024 taps, bit-exact with the model in every bench run | bench `+test=workload`, `+test=chain` |
| Throughput: longest pass x channels per frame | at most 10,880 CLK cycles | 317 x 32 = 10,144 | bench `+test=workload` |
| Cells | planned 48,000 (specification, "RTL freeze") | 48,128 synthesized; 56,214 placed after scan, tree and repair | `signoff` size, placement |
| Utilization of the free core area | 53% | 51.8% on the final database | `make utilization` |
| Die | at most 10,673,289 um2 | 3,267 um square, 10,673,289 um2 | `signoff` goals |
| Routing layers | signals Metal1 to Metal5, supplies to TopMetal2 | met | `signoff` routing |
| CLK 90.112 MHz, setup, slow corner | 0 ns | partition +0.012 ns (lane 1, `s2_xu_q` to `s3_power_q`), chip +1.97 ns, flat +0.012 ns | `signoff` slack, `make flat-timing` |
| Setup in shift, slow corner | 0 ns | partition +0.85 ns (`spi_miso`), chip +1.13 ns, flat +1.09 ns | `signoff` slack, `make flat-timing` |
| Hold, func and shift, slow and fast | 0 ns | partition +0.051 ns (func, fast) and +0.059 ns (shift, fast); chip +2.94 ns; flat +0.051 ns | `signoff` slack, `make flat-timing` |
| Board windows through the pads (12 ns out, 2 ns hold) | met | met on every pin in both modes; TDM outputs +5.45 ns, `spi_miso` +3.42 ns, `irq_n` +1.83 ns in shift, flat at the slow corner | `make flat-timing` |
| CLK insertion from the `clk` pad | at most 3.5 ns | 3.28 ns | `make flat-timing` |
| CLK skew, registers and SRAM clock pins | at most 0.6 ns | 0.28 ns | `make flat-timing` |
| TCLK insertion at the chain ends | at most 4.0 ns | 3.735 to 3.779 ns | `make flat-timing` |
| Clock-pin slew at typical, port-register skew | 150 ps, 1.5 ns | 115 ps; port-register skew 0.22 ns in shift, 0.09 ns in func | `signoff` clocks |
| Slew, capacitance and fanout, partition | Liberty limits | met at every corner in both modes; worst slew 2.496 ns against 2.507 (slow); port buffers met | `signoff` electrical |
| Scan shift through six chains | every bit | 6 chains of 819 to 821 elements, 0 mismatches | `make scan-shift` |
| No unknown control output after reset | none | none | `make four-state` |
| Idle standard-cell power | at most 15% of full load | 2.23 of 29.52 mW, 7.6% (typical corner, zero-delay activity) | `make idle-power` |
| Full-load power | | partition 32.92 mW (SRAMs 10.69), chip 33.02 mW | `signoff` power |
| Static IR drop, core rails | 2% in the partition, 1% pads to pins | partition 0.040% (VSS), chip 0.086% (VDD) | `signoff` ir, `make ir-em` |
| Supply current density | LEF DC limits | worst segment 16.3% of its limit in the partition, 9.5% at the chip | `make ir-em` |
| DRC and LVS, both levels | clean | clean; the chip with the partition as a black box, checked in its own run; SRAMs and pads as the kit's black boxes | `signoff` drc, lvs |
| Antenna, both levels | clean | clean; the chip judges its input nets into the partition through the abstract's gate areas | `signoff` antenna |
| Bench runs, gate simulation | all pass | 17 of 17 bench items, gate simulation 22 of 22 | `signoff` bench, gatesim |
| Coverage, lines / branches | 90% / 90% | 99.3% / 98.2% | `signoff` coverage |
| Mutants, all modules / control logic | 85% / 70% | partition 96.7% / 75%; chip 90.0% / 95% | `signoff` mutants |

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

Closed in commit 4392c97 (its clean-checkout run above):
- Specification, interface, integration notes, pad ring with bond diagram, and review table with cases R1 to R13,
  S1 to S5 and the clock-gate review G1 to G6 (`doc/`).
- Bit-exact reference model and cases, the self-checking chip testbench, passing on RTL and on the routed netlist.
- Full-size RTL of both levels; eight register groups of the hub behind clock gates since freeze, for idle power.
- The board windows as the corrected limits state them, met at the chip, flat and in the partition's budgets.
- Port buffers at every data port, TCLK balance in shift, clock trees within the insertion, skew and TCLK budgets,
  routing with no overflow and no DRC, antenna diodes at every input.
- Closing repair on the routes: each round sizes a driver for its extracted net at once and splits nets over the
  fanout limit, and the rounds ran until one found nothing left (`runs/lec_core_closure.rst`, section "The last net").
- SIGNOFF PASS on both levels, with the recorded figures and with the release bars.
- The chip's pad ring, core ring, straps, seal ring and fill, DRC and LVS clean, bond wires within the limits of the
  pad ring document, section "Bonding".
- Every own check in the same run: flat timing, IR and EM, utilization, scan shift, four-state and idle power.
- `make handoff` with its manifest, run on that build: 25 views, each row naming 4392c97 and PASS; CI (test,
  floorplan checks, `signoff --early`).

Open:
- Chip mutant survivors 14, 21 and 33 (all modules) and 97 (control) remain, with both scores above their bars; none was shown to reach a pin (21, the store guard, only
  moves the next access under overload, which the specification leaves free), and no proof of equivalence finished.
- The kit's pad LEF carries no antenna data, so the nets from the partition's outputs to the output pads' `c2p` pins
  and every pad pin stay unjudged by the antenna check.
- LANES = 3 is not built: it would give 24 channels and seven SRAMs against the specification's 32 and nine.
