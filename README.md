# Kupa-LEC

Kupa-LEC is a 32-channel, 128 ms line echo canceller for carrier voice-gateway line cards, built in IHP SG13G2. Each
channel runs a 1024-tap proportionate NLMS filter on G.711 samples from two 2.048 Mb/s TDM ports, with Geigel
double-talk detection and a nonlinear processor with comfort noise. Four lanes of four SRAM macros' worth of
coefficients and history run at 90.112 MHz, and a host reaches the registers over SPI.

![lec_core placed](runs/lec_core_placed.png)

The design is not signed off. This repository holds the RTL, the reference model, the testbench, the constraints
and the flow of the core partition through placement. Routing, the chip level's pad ring and sign-off are the next
work.

## Targets and results

Figures come from the runs named in the last column, at commit `@COMMIT@` unless stated.

| Target | Limit | Result | Run |
|---|---|---|---|
@TABLE@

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

@STATUS@
