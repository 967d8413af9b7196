# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes, each with its own coefficient and history
SRAMs, run at 90.112 MHz, and a host reaches the registers over SPI.

![lec_core placed](runs/lec_core_placed.png)

The design is not signed off. This repository holds the RTL, the reference model, the testbench, the constraints
and the flow of the core partition through placement. Routing, the chip level's pad ring and sign-off are the next
work.

## Targets and results

Figures come from the runs named in the last column, at commit b27e5e3 for the flow and f37b8d9 for the bench.

| Target | Limit | Result | Run |
|---|---|---|---|
| Channels, tail length | 32, 128 ms (1024 taps) | 32 channels of 1024 taps, bit-exact with the model in every bench run | `+test=workload`, `+test=chain` |
| Throughput: longest pass x channels per frame | at most 10,880 CLK cycles | 317 x 32 = 10,144 | bench `+test=workload` |
| Cells (plan 31,000; size ceiling 1.5 x 62,000) | about 31,000 | 48,061 synthesized: lanes 38,186, channel unit 5,091, rest 4,784 | `runs/lec_core_synthesis.rst` |
| Core side at 53% of the free core area | 2,380 to 2,420 um (estimate) | 2,426.76 um; placed utilization 55.9% | `runs/lec_core_placement.rst` |
| Setup, clk domain, slow corner, after placement | no worse than -0.55 ns at this stage | +0.268 ns (placement parasitics, ideal clocks) | `runs/lec_core_placement.rst` |
| Setup, clk domain, after global route | 0 ns at sign-off | -2.14 ns, 27 endpoints in the lanes' multipliers (open) | `runs/lec_core_placement.rst` |
| Setup, TDM outputs | output delay 232.14 ns | -11.48 ns; the window is infeasible with 14.65 ns uncertainty (open, see below) | `runs/lec_core_placement.rst` |
| Hold, slow and fast | 0 ns | -0.66 ns with ideal clocks, before the clock tree (open) | `runs/lec_core_placement.rst` |
| Global-route overflow | 0 | 0 | `runs/lec_core_placement.rst` |
| Bench runs | all pass | 10 of 10 runs pass, about 20 s of CPU | `signoff --only bench` |
| Coverage, lines / branches | 90% / 90% | 99.2% / 97.9% | `signoff --only coverage` |
| Mutants, all modules / control logic | 85% / 70% | 83% (25 of 30) / 95% (19 of 20) | `signoff --only mutants` |
| Model convergence, ERLE after 2 s | 20 dB (own check) | 29.5 dB (noise), 31.4 dB (speech) | `make model-check` |
| Early sign-off, both levels | pass | lock, sdc, constrained, exceptions pass | `make early` |
| CLK insertion and skew, IR drop, idle power, DRC, LVS | 3.5 ns, 0.6 ns, 3%, 15%, clean | not run: no clock tree, routing or GDS yet | |

## Using it

You need the tools of the `chip` machine: `signoff`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
`signoff` is the project's sign-off command and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench and mutants by `signoff`, and the case files against the model |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-check` | the model's convergence check (about 30 s) |
| `make place` | synthesis, scan, floorplan, grid and placement of `lec_core` |
| `make floorplan-check` | checks of the placed core: constraints, macros, supplies, floorplan and pin targets |
| `make early` | `signoff --early` on both levels |
| `make ci` | all of the above that CI runs |

`build/` holds every result. It is best made a link to a folder under `/var/cache`, and `make` rebuilds it from the
committed files.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, clocking, floorplan, budgets and test plan
- `doc/interface.rst`: pins, TDM and SPI protocols, registers, resets and the outcomes of requests that meet
- `doc/design_review.rst`: the review's failing cases and what covers each
- `runs/`: the table of runs and the records of the runs that decided something

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), with the review's cases R1 to R13 and S1 to S5.
- Bit-exact reference model and its cases, the self-checking chip testbench with ten runs, all passing on RTL.
- Full-size RTL of both levels with four lanes, the nine SRAMs and the 56-pad ring.
- Constraints by level and mode, and the flow of `lec_core` through placement and a global route on the designed
  floorplan, with the clk domain met at placement.
- CI: the test command, the flow through placement with its checks, and `signoff --early` on both levels.

Open:
- Mutants over all modules: 25 of 30 caught against 26 needed (`signoff/pending`). The five survivors change nothing at
  the pins in functional mode.
- The TDM output window: the specification's output delay of 232.14 ns and its 3% BCLK uncertainty (14.65 ns)
  together leave -2.65 ns, so no design meets them. The outputs are launched on BCLK rising as the board timing
  requires, and the check is listed in `signoff/pending`.
- LANES = 3 is not implemented. Four lanes are used (32 channels); three would cut the chip to 24 channels, and the
  per-lane heads it needs are not in the interfaces.
- The cell count is 55% over the plan's 31,000, because each lane needs four multipliers (gain, update, normalizer
  and filter) and about 900 pipeline flip-flops.
- Not started: clock trees, routing, GDS, the chip level's pad ring and assembly, the hand-off views, and every
  sign-off check beyond function and the early checks. Until then the design is not signed off.
- The gate-level simulation (`gatesim`), the scan shift simulation, flat timing, and
  the IR, idle-power and four-state scripts have not been run.
