Kupa-LEC releases
=================

Kupa-LEC is built in releases from this one repository. Release 1.0 is built from its own sources, and each later
release is an ECO on the routed databases of the release before it, so ``make`` rebuilds every release in turn. A
release's RTL, scripts and databases stay as they were signed off. Each release has its own sign-off
configurations, which include the same locked limits.

Building and signing off
------------------------

Each release has its own make targets. ``build/`` holds every result, is best made a link to a folder under
``/var/cache``, and is rebuilt by make from the committed files.

.. list-table:: Make targets
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - the CI test command: the case files against the model, and on release 1.5 lock, design, bench, mutants and
       coverage by ``signoff`` with a fixed subset of the two sweeps, and the proofs of its equivalent mutants, beside
       Kupa-LEC-64's
   * - ``make function-history``
     - lock, design, bench, mutants and coverage of releases 1.0 to 1.4 by ``signoff``, each on its own sources, the
       proofs of their equivalent mutants, ``make overrun-bench-probe`` and ``make overrun-issue-probe``
   * - ``make cases``
     - regenerates ``tests/cases`` from the reference model
   * - ``make model-check``
     - the model's convergence check (about 30 s)
   * - ``make place``
     - synthesis, scan, floorplan, grid, placement and scan stitching of ``lec_core``
   * - ``make floorplan-check``
     - checks of the placed core: constraints, macros, supplies, floorplan and pin targets
   * - ``make early``
     - ``signoff --early`` on both levels
   * - ``make lec_core``
     - ``lec_core`` to GDS, with its abstract, Liberty at slow, typical and fast, and SPEF
   * - ``make chip``
     - the chip around the routed partition: pad ring, grid, routes, seal ring, fill and GDS
   * - ``make signoff``
     - every release from a clean checkout, each from the one before, with ``make function-history`` beside the
       builds; releases 1.0 to 1.4 compared with the checksums recorded at their release (``make
       release-checksums``); ``signoff`` on both levels of release 1.5 at the release bars, its own checks and the
       full sweeps on releases 1.4 and 1.3; Kupa-LEC-64's chain beside them, with a summary (hours)
   * - ``make antenna-select``, ``make antenna-64``
     - the strict antenna check of release 1.5's and Kupa-LEC-64's partition GDS (about 20 minutes each), and ``make
       antenna-probe`` shows that it fails on a written gate that only Metal3 joins to its driver
   * - ``make signoff-lec_core-run`` and so on
     - ``signoff`` on what is built of one level of one release (``-bypass-`` for release 1.1, ``-spares-`` for 1.2,
       ``-overrun-`` for 1.3, ``-reframe-`` for 1.4, ``-select-`` for 1.5, ``-release`` for the release bars)
   * - ``make bypass-src``
     - release 1.1's sources: the patch applied to a copy in ``build/bypass/src``, with its cases
   * - ``make bypass-lec_core``
     - release 1.1's partition: the ECO on release 1.0's routed database, its repair rounds, fill, GDS and views
   * - ``make bypass-chip``
     - release 1.1's chip: release 1.0's top level around the new partition, sealed and filled
   * - ``make spares-src``, ``make spares-lec_core``, ``make spares-chip``
     - release 1.2's sources, partition (the ECO on release 1.1's routed database) and chip
   * - ``make spares-check``
     - the spare groups per region and the distance rule on release 1.2's final database, and
       ``make spares-check-probe`` shows that the check fails with one region's groups removed
   * - ``make spares-trial``
     - the trial of a metal-only change on a copy of release 1.2's partition, judged by ``signoff`` (not a release)
   * - ``make overrun-src``, ``make overrun-lec_core``, ``make overrun-chip``
     - release 1.3's sources, partition (the metal-only ECO on release 1.2's final database) and chip
   * - ``make overrun-map``, ``make overrun-slack``
     - the mapping of release 1.3's change onto release 1.2's netlist without changing it, and the slack of the
       changed paths and of the worst path in releases 1.2 and 1.3
   * - ``make overrun-check``
     - the spares that release 1.3 used, the inventory left per region and kind, and the reach of the complete groups
   * - ``make base-xor``, ``make base-xor-probe``
     - every layer of release 1.3's chip GDS outside Metal1 to Metal5 and their vias against release 1.2's, and the
       same on a copy with one Activ shape moved, which must fail
   * - ``make overrun-bench-probe``
     - release 1.3's overrun run on release 1.2's RTL, which must fail on the held-store fault
   * - ``make overrun-issue-probe``
     - release 1.3's overrun run with a probe of the held store's issue cycle, which fails unless exactly one step of
       the sweep arrives in that cycle and is counted
   * - ``make frame-restart-case``
     - the early frame sync case of release 1.3's bench in a configuration of its own, a listed miss of every
       release (design review, L2), which reads OPEN while every mismatch is in timeslot 2
   * - ``make overrun-held``, ``make signoff-lec_core_overrun_held``
     - the trial of release 1.3's change with every other net held, on release 1.2's final database, and its
       frozen, goals, DRC, antenna and slack checks (not a release)
   * - ``make overrun-held-wires``, ``make overrun-held-wires-probe``
     - every net's wires of the trial against release 1.2's, and the same with one more net's wires taken off,
       which must fail
   * - ``make reframe-src``, ``make reframe-lec_core``, ``make reframe-chip``
     - release 1.4's sources, partition (the metal-only ECO on release 1.3's final database, with the changed nets
       routed in sessions that hold every other net, and spliced in) and chip
   * - ``make reframe-map``, ``make reframe-slack``
     - the mapping of release 1.4's change onto release 1.3's netlist without changing it, and the slack of the
       changed paths at the slow and fast corners in releases 1.3 and 1.4
   * - ``make reframe-check``
     - the spares that releases 1.3 and 1.4 used, the inventory left and the reach of the complete groups
   * - ``make reframe-wires``, ``make reframe-wires-probe``
     - every net's wires of release 1.4's partition against release 1.3's, and the same with one more net's wires
       (a clock root) taken off, which must fail
   * - ``make base-xor-reframe``, ``make reframe-chip-unchanged``
     - the base layers of release 1.4's chip GDS against release 1.3's, and its chip database against release 1.3's
   * - ``make reframe-sweeps``
     - the full restart sweep on release 1.4, and both full sweeps on release 1.3's RTL, which must fail where the
       specification's table says (``scripts/sweep_probe.py``) and pass with release 1.3's own outcome
   * - ``make select-src``, ``make select-lec_core``, ``make select-chip``
     - release 1.5's sources, partition (the metal-only ECO on release 1.4's final database, with the changed nets
       routed in sessions that hold every other net, and spliced in) and chip
   * - ``make select-map``
     - the mapping of release 1.5's change onto release 1.4's netlist without changing it
   * - ``make select-check``, ``make select-wires``, ``make select-wires-probe``
     - the spares that releases 1.3 to 1.5 used and the reach of the complete groups, and every net's wires of
       release 1.5's partition against release 1.4's, with the same on one more net, which must fail
   * - ``make base-xor-select``, ``make select-chip-unchanged``
     - the base layers of release 1.5's chip GDS against release 1.4's, and its chip database against release 1.4's
   * - ``make handoff``
     - collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels of each release into ``build/handoff/1.0``
       to ``1.5``, each with a manifest, from each release's last sign-off runs; ``make handoff-reframe`` collects
       release 1.4's alone, and ``make handoff-select`` release 1.5's, which is what ``make signoff`` signs off
   * - ``make mutant-equiv``
     - the proofs of the chip mutants that ``mutants/mutants.csv`` calls equivalent, on each release's modules
       (releases 1.0 to 1.5)
   * - ``make floorplan-image``
     - the floorplan picture of ``lec_core`` in ``runs/``, and ``make floorplan-image-spares`` that of release 1.2
       with its spare grid
   * - ``make flat-timing`` and so on
     - each own check alone, on the sign-off runs' results, and ``make flat-timing-bypass``,
       ``make flat-timing-spares``, ``make flat-timing-overrun``, ``make flat-timing-reframe`` or
       ``make flat-timing-select`` and so on for releases 1.1 to 1.5
   * - ``make ci``
     - ``make test``, ``make floorplan-check lec64-check`` and ``make early early-64``, as CI runs them

CI runs ``make test``, then the flows of release 1.0's partition and of ``lec_core64`` through placement with their
checks (``make floorplan-check lec64-check``) and the early sign-off of both parts' levels (``make early
early-64``). ``make test`` runs release 1.5's and Kupa-LEC-64's function checks side by side, with 6 and 8 jobs,
and the proofs of their equivalent mutants beside them on one core. The sweeps in ``make test``
take the last bit of each even timeslot, the first bit of each odd one, and the late-load points. Everything else
runs in ``make signoff``, each check on its own release. Until release 1.4, ``make test`` ran every release's bench,
mutants and proofs one after another, and CI took about 50 minutes on commit 4bbccdd (``make test`` 45) against an
aim of 20. Releases 1.1 to 1.3 run no ``signoff --early`` in CI. They have no placed database short of the full
routes, and on their synthesized netlists the scan ports' exceptions match nothing, since scan is stitched at
placement.

The layout picture of release 1.1's partition in ``runs/lec_core_bypass_overview.png`` is drawn from its final GDS
by ``$PYTHON_EXE scripts/layout_picture.py build/lec_core_bypass/final.gds runs/lec_core_bypass_overview.png``. That
of release 1.2's partition, ``runs/spares/lec_core_spares_overview.png``, is drawn by the same script from the
``final.gds`` of the clean-checkout run of commit 1a4c45d, with two 60 um close-ups. Release 1.3 keeps every cell of
it, and ``runs/overrun/lec_core_eco_closeup.png`` shows the two spare groups that release 1.3 rewires and its new
wires.

The other documents are the specification (function, arithmetic, schedule, clocking, floorplan, budgets and test
plan), the interface document (pins, TDM and SPI protocols, registers, resets and the outcomes of requests that
meet), the integration notes, the pad ring with its bond order, and the design review, which gives the failing cases
and what covers each. ``runs/`` holds the table of runs and the records of the runs that decided something, and
``mutants/mutants.csv`` the reason for each surviving mutant.

Releases 1.0 and 1.1 were built and signed off by one clean-checkout run of commit a20ebfa, in which
``FLOW_THREADS=12 make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` started from an empty build folder. It built
release 1.0 from its sources and then release 1.1 as the ECO on the 1.0 databases that it had just built. Of its 25
steps, 24 passed, among them the four sign-off runs that recorded their figures and every own check of both
releases. The 25th, release 1.1's chip at the release bars, was killed for want of memory while release 1.0's chip
ran beside it at the same bars, so the command ended in an error. Run again alone on the same build, that step
passed with 31 checks. Commit 6eddf4e runs the two chips' release-bar runs one after the other. The run's 1.0 and 1.1
databases are bit for bit those of the earlier runs of the design commits, and its recorded figures equal the
committed ``runs/signoff.csv``. The run is recorded in "Release 1.1 ECO: transparent bypass" in ``runs/``, section
"Clean-checkout run of both releases", and the steps' verdicts are in ``runs/release_summary.txt``.

The ``lock`` check is not applicable in a checkout outside the project's folder, which has no locked files beside
it. In the project's folder it passes on all four configurations (``signoff run ... --only lock``).

Figures from the SRAMs rest on the kit's Liberty views of the macros, and the fast view is characterized at -55 C
against the fast corner's -40 C. The chip's timing through the partition rests on the partition's Liberty views.

Releases 1.1 to 1.3 side by side
--------------------------------

The figures of release 1.1 come from the clean-checkout run of commit a20ebfa, and those of release 1.2 from the
clean-checkout run of commit 1a4c45d, which rebuilt releases 1.0 and 1.1 equal to their recorded checksums
(``runs/signoff.csv``, ``runs/*_flat_timing.txt``). Release 1.2's chip sign-off was run again on that build with its
new frozen start (``runs/kupa_lec_spares_rerun.txt``). Release 1.3's figures come from the clean-checkout ``make
signoff`` of commit 12a79a3, which built all four releases in one run, found releases 1.0 to 1.2 equal to their
recorded checksums, and gave the same release 1.3 databases and figures as the first build of 1.3 (built at 6af8abf,
signed off at dac30ee), in ``runs/release_13_summary.txt``, ``runs/lec_core_overrun_eco.rst`` and
``runs/overrun_flat_timing.txt``. The bench cases added after that run come from the runs at commit 643b8fd that
"Closed in release 1.3" names. Each release's own section below gives its figures in more detail, with the check
behind each.

.. list-table:: Releases 1.1 to 1.3 against their targets
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Design commit
     -
     - af537f7
     - 1a4c45d
     - dac30ee (run at 12a79a3)
   * - Sign-off checks, partition, chip
     - SIGNOFF PASS
     - 29, 30; release bars 30, 31
     - 29, 32 (chip run again); release bars 30, 32
     - 29, 30; release bars 30, 31 (``lock`` not applicable in a clean checkout)
   * - Channels, bit-exact with the model
     - 32 of 1024 taps
     - met, BYPASS too
     - met, REVISION too
     - met, overload rule too
   * - Longest pass x channels
     - at most 10,880 cycles
     - 317 x 32
     - 317 x 32
     - 317 x 32
   * - Cells synthesized, placed
     - planned 48,000
     - 48,263, 56,342
     - 48,307, 57,678
     - 48,333, 57,678
   * - ECO cells added, moved, removed
     - 1.1: 113 to 173, 0, 0; 1.2: 1,226 to 1,346, 0, 0; 1.3: 1, 0, 1
     - 123, 0, 0
     - 1,232, 0, 0; 12,862 decap
     - 1, 0, 1 as a tie swap; 40 nets rerouted
   * - Spare groups, farthest logic cell
     - 1.2: every region, 250 um
     -
     - 79 of 79, 234.7 um
     - 77 of 79 complete, 11 cells used; 254.2 um
   * - Utilization
     - 53%
     - 52.1%
     - 53.1%
     - 53.1%
   * - Die
     - 10,673,289 um2
     - 3,267 um square
     - 3,267 um square
     - 3,267 um square
   * - Setup, CLK, partition, chip, flat
     - 0 ns
     - +0.009, +1.95, +0.009 ns
     - +0.001, +1.88, +0.001 ns
     - +0.001, +1.88, +0.001 ns
   * - Setup, shift, partition, chip, flat
     - 0 ns
     - +0.77, +1.14, +1.09 ns
     - +0.87, +1.15, +1.10 ns
     - +0.87, +1.15, +1.10 ns
   * - Hold, partition, chip
     - 0 ns
     - +0.051, +2.94 ns
     - +0.030, +2.95 ns
     - +0.030, +2.95 ns
   * - Board windows through the pads
     - 12 ns out, 2 ns hold
     - met
     - met
     - met
   * - CLK insertion, skew
     - 3.5 ns, 0.6 ns
     - 3.29, 0.26 ns
     - 3.33, 0.30 ns
     - 3.33, 0.29 ns
   * - TCLK insertion at chain ends
     - 4.0 ns
     - 3.819 ns
     - 3.828 ns
     - 3.829 ns
   * - Slew, capacitance, fanout
     - Liberty
     - met
     - met
     - met
   * - Scan shift, six chains
     - every bit
     - 0 mismatches
     - 0 mismatches, spares off the chains
     - 0 mismatches
   * - Idle power of full load
     - 15%
     - 7.6%
     - 7.7%
     - 7.7%
   * - IR drop, partition and chip
     - 2%, 1%
     - 0.040%, 0.086%
     - 0.037%, 0.087%
     - 0.037%, 0.087%
   * - Current density, partition and chip
     - LEF limits
     - 16.4%, 9.5%
     - 16.3%, 9.6%
     - 16.3%, 9.6%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean, decap included
     - clean; base layers equal 1.2 by XOR
   * - Coverage, lines and branches
     - 90%, 90%
     - 99.3%, 98.8%
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - Mutants, all and control, partition and chip
     - 85%, 70%
     - the same
     - 93.3%, 80%; 93.3%, 95%
     - 93.3%, 75%; 93.3%, 95%; partition 93.3%, 80% at 643b8fd

DRC and LVS judge the SRAMs and pads as the kit's black boxes, and the chip with the partition, checked in its own
run, as a black box. The chip judges antennas into the partition by the abstract's gate areas. Idle power is at the
typical corner with zero-delay activity.

Release 1.0
-----------

Release 1.0 is the echo canceller. Its design commit is 4392c97, and its design sources are unchanged since then.
Later commits add records, documents, the full sign-off script and the proofs' harnesses. Its sign-off
configurations are ``signoff/lec_core.toml`` and ``signoff/kupa_lec.toml``. In the clean-checkout run of a20ebfa
both gave SIGNOFF PASS, ``lec_core`` with 27 checks and ``kupa_lec`` with 29, and at the release bars with 28 and 30,
and every own check passed.

The figures below come from ``build/signoff/lec_core`` and ``build/signoff/kupa_lec`` of that run (rows ``lec_core``
and ``kupa_lec`` of ``runs/signoff.csv``), with the flat timing in ``runs/release_flat_timing.txt``. The chip's
layout, from the clean-checkout run of 9b4f522, is drawn in ``runs/kupa_lec_layout.png``.

.. list-table:: Release 1.0 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Checked by
   * - Channels, tail length
     - 32, 128 ms (1024 taps)
     - 32 channels of 1024 taps, bit-exact with the model in every bench run
     - bench ``+test=workload``, ``+test=chain``
   * - Throughput: longest pass x channels per frame
     - at most 10,880 CLK cycles
     - 317 x 32 = 10,144
     - bench ``+test=workload``
   * - Cells
     - planned 48,000 (specification, "RTL freeze")
     - 48,128 synthesized; 56,214 placed after scan, tree and repair
     - ``signoff`` size, placement
   * - Utilization of the free core area
     - 53%
     - 51.8% on the final database
     - ``make utilization``
   * - Die
     - at most 10,673,289 um2
     - 3,267 um square, 10,673,289 um2
     - ``signoff`` goals
   * - Routing layers
     - signals Metal1 to Metal5, supplies to TopMetal2
     - met
     - ``signoff`` routing
   * - CLK 90.112 MHz, setup, slow corner
     - 0 ns
     - partition +0.012 ns (lane 1, ``s2_xu_q`` to ``s3_power_q``), chip +1.97 ns, flat +0.012 ns
     - ``signoff`` slack, ``make flat-timing``
   * - Setup in shift, slow corner
     - 0 ns
     - partition +0.85 ns (``spi_miso``), chip +1.13 ns, flat +1.09 ns
     - ``signoff`` slack, ``make flat-timing``
   * - Hold, func and shift, slow and fast
     - 0 ns
     - partition +0.051 ns (func, fast) and +0.059 ns (shift, fast), chip +2.94 ns, flat +0.051 ns
     - ``signoff`` slack, ``make flat-timing``
   * - Board windows through the pads (12 ns out, 2 ns hold)
     - met
     - met on every pin in both modes, flat at the slow corner: TDM outputs +5.45 ns, ``spi_miso`` +3.42 ns,
       ``irq_n`` +1.83 ns in shift
     - ``make flat-timing``
   * - CLK insertion from the ``clk`` pad
     - at most 3.5 ns
     - 3.28 ns
     - ``make flat-timing``
   * - CLK skew, registers and SRAM clock pins
     - at most 0.6 ns
     - 0.28 ns
     - ``make flat-timing``
   * - TCLK insertion at the chain ends
     - at most 4.0 ns
     - 3.735 to 3.779 ns
     - ``make flat-timing``
   * - Clock-pin slew at typical, port-register skew
     - 150 ps, 1.5 ns
     - 115 ps, port-register skew 0.22 ns in shift and 0.09 ns in func
     - ``signoff`` clocks
   * - Slew, capacitance and fanout, partition
     - Liberty limits
     - met at every corner in both modes, worst slew 2.496 ns against 2.507 (slow), port buffers met
     - ``signoff`` electrical
   * - Scan shift through six chains
     - every bit, chains within one of each other
     - 6 chains of 819 to 821 elements, 0 mismatches
     - ``make scan-shift``
   * - No unknown control output after reset
     - none
     - none
     - ``make four-state``
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.23 of 29.52 mW, 7.6% (typical corner, zero-delay activity)
     - ``make idle-power``
   * - Full-load power
     -
     - partition 32.92 mW (SRAMs 10.69), chip 33.02 mW
     - ``signoff`` power
   * - Static IR drop, core rails
     - 2% in the partition, 1% pads to pins
     - partition 0.040% (VSS), chip 0.086% (VDD)
     - ``signoff`` ir, ``make ir-em``
   * - Supply current density
     - LEF DC limits
     - worst segment 16.3% of its limit in the partition, 9.5% at the chip
     - ``make ir-em``
   * - DRC and LVS, both levels
     - clean
     - clean, the chip with the partition as a black box, checked in its own run, and the SRAMs and pads as the
       kit's black boxes
     - ``signoff`` drc, lvs
   * - Antenna, both levels
     - clean
     - clean, the chip judging its input nets into the partition through the abstract's gate areas
     - ``signoff`` antenna
   * - Equivalence with the RTL
     - proved
     - proved
     - ``signoff`` equiv
   * - Bench runs, gate simulation
     - all pass
     - 17 of 17 bench items, gate simulation 22 of 22
     - ``signoff`` bench, gatesim
   * - Coverage, lines and branches
     - 90% and 90%
     - 99.3% and 98.2%
     - ``signoff`` coverage
   * - Mutants, all modules and control logic
     - 85% and 70%
     - partition 96.7% and 75%, chip 90.0% and 95%
     - ``signoff`` mutants

Closed in release 1.0:

- The specification, interface, integration notes with a floorplan picture, pad ring with bond diagram, and the
  review table with cases R1 to R13, S1 to S5 and the clock-gate review G1 to G6 (``doc/``).
- The bit-exact reference model and cases, and the self-checking chip testbench, which passes on RTL and on the
  routed netlist.
- Full-size RTL of both levels. Eight register groups of the hub are behind clock gates since RTL freeze, for idle
  power.
- The board windows as the corrected limits state them, met at the chip, flat and in the partition's budgets.
- Port buffers at every data port, TCLK balance in shift, clock trees within the insertion, skew and TCLK budgets,
  routing with no overflow and no DRC, and antenna diodes at every input.
- SIGNOFF PASS on both levels, with the recorded figures and at the release bars, and every own check in the same
  run: flat timing, IR and EM, utilization, scan shift, four-state and idle power.
- ``make handoff`` with its manifest, and CI (test, floorplan checks, ``signoff --early``).
- Chip mutant survivors 14, 33 and 97 are proved equivalent by ``scripts/mutant_equiv.sh``, and each proof was seen
  to fail on a real change of the same line. Survivor 21 is free in the documents (``mutants/mutants.csv``).

Open in release 1.0, and in every release built on it:

- Release 1.0's repair round (``flow/lec_core/eco.tcl``) splits only nets one sink over the fanout limit, because
  its report parser skips lines that carry a slack. The 1.1 ECO leaves no net further over.
- The kit's pad LEF has no antenna data, so the nets from the partition's outputs to the output pads' ``c2p`` pins
  and every pad pin are not judged for antennas.
- LANES = 3 is not built. It would give 24 channels and seven SRAMs against the specification's 32 and nine.
- Held-store overruns are lost without a count in releases 1.0 to 1.2 (design review, L1), which release 1.3 fixes.
- After a frame sync in the last bit of an even timeslot, timeslot 2 of the new frame sends 0xFF in every release
  up to 1.3 (design review, L2), which release 1.4 fixes. "Open in release 1.3" gives the case.

Release 1.1
-----------

Release 1.1 is release 1.0 plus CHAN_CTRL bit 4, BYPASS, which makes Sout carry Sin bit for bit for modem and fax
calls. Its design commit is af537f7, release 1.0 and its ECO, and its design sources are unchanged since then. The
change is specified in the specification's section "Release 1.1: transparent bypass" and in the interface document
as patched.

The RTL, model, bench and document change is ``eco/bypass.patch``, which make applies to a copy in
``build/bypass/src``. Release 1.1's documents are the patched copies in ``build/bypass/src/doc``. The scripts in
``eco/`` add the change's 113 cells to the routed 1.0 partition before fill and reassemble the chip around it. The
ECO and its trials are recorded in "Release 1.1 ECO: transparent bypass" in ``runs/``.

Its sign-off configurations are ``signoff/lec_core_bypass.toml`` and ``signoff/kupa_lec_bypass.toml``, each with a
``[frozen]`` table against release 1.0's databases and goals for the cells added. In the clean-checkout run of
a20ebfa both gave SIGNOFF PASS, ``lec_core-bypass`` with 29 checks and ``kupa_lec-bypass`` with 30, and at the release
bars with 30 and 31 (the chip's on the rerun alone), and every own check passed.

The figures below come from ``build/signoff/lec_core_bypass`` and ``build/signoff/kupa_lec_bypass`` of that run (rows
``lec_core-bypass`` and ``kupa_lec-bypass`` of ``runs/signoff.csv``), with the flat timing in
``runs/bypass_flat_timing.txt``.

.. list-table:: Release 1.1 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Checked by
   * - Channels, tail length
     - 32, 128 ms (1024 taps)
     - 32 channels of 1024 taps, bit-exact with the model in every bench run, and BYPASS bit-exact over all 256
       codes of both laws
     - bench ``+test=workload``, ``+test=chain``, ``+test=bypass``
   * - Throughput: longest pass x channels per frame
     - at most 10,880 CLK cycles
     - 317 x 32 = 10,144
     - bench ``+test=workload``
   * - Cells
     - planned 48,000 (specification, "RTL freeze")
     - 48,263 when the patched RTL is synthesized, 56,342 placed, 123 added by the ECO (113 of the change, 10 of
       repair)
     - ``signoff`` size, placement, frozen
   * - ECO: cells added, moved, removed
     - 113 to 173 added, none moved or removed (goals)
     - 123 added, 0 moved, 0 removed, 0 resized, 932 nets rerouted, and ports, placement, pins, pin order and
       outline unchanged
     - ``signoff`` frozen, goals
   * - Utilization of the free core area
     - 53%
     - 52.1%
     - ``make utilization-bypass``
   * - Die
     - at most 10,673,289 um2
     - 3,267 um square, 10,673,289 um2
     - ``signoff`` goals
   * - Routing layers
     - signals Metal1 to Metal5, supplies to TopMetal2
     - met
     - ``signoff`` routing
   * - CLK 90.112 MHz, setup, slow corner
     - 0 ns
     - partition +0.009 ns (lane 1, ``s2_xu_q`` to ``s3_power_q``), chip +1.95 ns, flat +0.009 ns
     - ``signoff`` slack, ``make flat-timing-bypass``
   * - Setup in shift, slow corner
     - 0 ns
     - partition +0.77 ns (``spi_miso``), chip +1.14 ns, flat +1.09 ns
     - ``signoff`` slack, ``make flat-timing-bypass``
   * - Hold, func and shift, slow and fast
     - 0 ns
     - partition +0.051 ns (func, fast) and +0.053 ns (shift, fast, a new scan hop's neighbour), chip +2.94 ns,
       flat +0.051 ns
     - ``signoff`` slack, ``make flat-timing-bypass``
   * - Board windows through the pads (12 ns out, 2 ns hold)
     - met
     - met on every pin in both modes, flat at the slow corner: TDM outputs +5.46 ns, ``spi_miso`` +3.43 ns,
       ``irq_n`` +1.81 ns in shift
     - ``make flat-timing-bypass``
   * - CLK insertion from the ``clk`` pad
     - at most 3.5 ns
     - 3.29 ns
     - ``make flat-timing-bypass``
   * - CLK skew, registers and SRAM clock pins
     - at most 0.6 ns
     - 0.26 ns
     - ``make flat-timing-bypass``
   * - TCLK insertion at the chain ends
     - at most 4.0 ns
     - 3.765 to 3.819 ns
     - ``make flat-timing-bypass``
   * - Clock-pin slew at typical, port-register skew
     - 150 ps, 1.5 ns
     - 115 ps, port-register skew 0.19 ns in shift and 0.09 ns in func
     - ``signoff`` clocks
   * - Slew, capacitance and fanout, partition
     - Liberty limits
     - met at every corner in both modes, worst slew 0.550 ns against 0.595 (an SRAM input, slow), since
       ``test_mode``'s net now has a buffer among its loads, and worst SRAM output 58.85 fF against 64
     - ``signoff`` electrical
   * - Scan shift through six chains
     - every bit, chains within one of each other
     - 6 chains of 825 and 824 flip-flops, 0 mismatches
     - ``make scan-shift-bypass``, ``make floorplan-check-bypass``
   * - No unknown control output after reset
     - none
     - none
     - ``make four-state-bypass``
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.24 of 29.53 mW, 7.6% (typical corner, zero-delay activity)
     - ``make idle-power-bypass``
   * - Full-load power
     -
     - partition 32.93 mW (SRAMs 10.69), chip 33.03 mW
     - ``signoff`` power
   * - Static IR drop, core rails
     - 2% in the partition, 1% pads to pins
     - partition 0.040% (VSS), chip 0.086% (VDD)
     - ``signoff`` ir, ``make ir-em-bypass``
   * - Supply current density
     - LEF DC limits
     - worst segment 16.4% of its limit in the partition, 9.5% at the chip
     - ``make ir-em-bypass``
   * - DRC and LVS, both levels
     - clean
     - clean, in the same way as release 1.0: the chip with the partition as a black box, checked in its own run,
       and the SRAMs and pads as the kit's black boxes
     - ``signoff`` drc, lvs
   * - Antenna, both levels
     - clean
     - clean, the chip judging its input nets into the partition through the abstract's gate areas
     - ``signoff`` antenna
   * - Equivalence with the patched RTL
     - proved
     - 4,951 register next states, 4,949 clocks and resets and 2,586 SRAM inputs proved against the patched RTL's
       synthesis
     - ``signoff`` equiv
   * - Bench runs, gate simulation
     - all pass
     - 18 of 18 bench items, gate simulation 24 of 24
     - ``signoff`` bench, gatesim
   * - Coverage, lines and branches
     - 90% and 90%
     - 99.3% and 98.8%
     - ``signoff`` coverage
   * - Mutants, all modules and control logic
     - 85% and 70%
     - partition 96.7% and 75%, chip 90.0% and 95%, with the same four survivors as release 1.0
     - ``signoff`` mutants

Closed in release 1.1:

- The change was specified first, as CHAN_CTRL bit 4 in the interface document and the specification, and reviewed
  from the requirements, the specification and the patch alone (design review, section "Release 1.1: transparent
  bypass", cases E1 to E4 and B1 to B8).
- The model, six generated cases and ``+test=bypass`` were written from the interface document. Release 1.0's bench
  still passes on release 1.0's RTL.
- The ECO works by query on the routed database before fill. No 1.0 cell is moved, removed or resized, the new
  flip-flops are spread over the six chains, a shift repair round runs before the functional closing rounds, and
  fill goes in last.
- SIGNOFF PASS on ``lec_core-bypass`` and ``kupa_lec-bypass`` with their ``[frozen]`` tables and goals, at the
  release bars too, and every own check on the 1.1 databases (``runs/release_summary.txt``).
- One ``make signoff`` from a clean checkout of commit a20ebfa built and signed off both releases, with SIGNOFF PASS
  on all four configurations and every own check passing on both. Of the release-bar runs that it adds, release
  1.1's chip ran out of memory beside release 1.0's and passed when run again alone on the same build. Commit
  6eddf4e runs the two in turn and has not yet been run as a whole.
- The chip mutant proofs also run on release 1.1's patched modules (``scripts/mutant_equiv.sh 1.1``, in
  ``make test``). Mutants 14, 33 and 97 are proved, and the same real changes are refuted.
- ``make handoff`` on the clean-checkout run's build gives 25 views for each release in ``build/handoff/1.0`` and
  ``build/handoff/1.1``, each row naming commit a20ebfa and its sign-off's PASS.

Release 1.2
-----------

Release 1.2 is release 1.1 plus 79 spare-cell groups over every standard-cell region, a REVISION register at 0x08
whose value (0x0102) is set by tie cells that a metal change can rewire, and 12,862 decap cells. It changes no other
function, and it is the base that later metal-only releases keep. The change is specified in the specification's
section "Release 1.2: a base for metal-only changes" and in the interface document's REVISION entry, both as
patched.

The RTL, model, bench and document change is ``eco/spares.patch``, which make applies after release 1.1's patch to
a copy in ``build/spares/src``. The script ``eco/lec_core_spares.tcl``, with the grid in ``eco/spares_settings.tcl``,
adds the change's 1,321 cells and the decap to the routed 1.1 partition before fill, and the chip is reassembled
around it. The ECO, its earlier builds and the trial of a metal-only change are recorded in "Release 1.2 ECO: spare
groups, REVISION and decap" in ``runs/``.

Its sign-off configurations are ``signoff/lec_core_spares.toml`` and ``signoff/kupa_lec_spares.toml``, each with a
``[frozen]`` table against release 1.1's databases and goals for the cells added. The chip database of release 1.2
is release 1.1's byte for byte, because the partition's abstract is unchanged, and the frozen check stops on a
start equal to the final layout. In the release run that check and the two goals that it measures stood in
``signoff/pending`` with a ``tool:`` reason, so the chip's sign-off read SIGNOFF OPEN. The chip's frozen start is now
release 1.0's chip database, which release 1.1's chip was judged against, since the chip's top level is release
1.0's, unchanged through releases 1.1 and 1.2. Run again on the release run's 1.2 build, whose databases equal the
checksums in ``signoff/release_checksums.sha256``, ``kupa_lec-spares`` gave SIGNOFF PASS with 32 checks, at the
release bars too, with no cell added and no net rerouted (``runs/kupa_lec_spares_rerun.txt``), and the rows left
``signoff/pending``. ``make spares-chip-unchanged`` still compares the two databases.

The figures below come from the clean-checkout ``FLOW_THREADS=12 make signoff SIGNOFF_FLAGS=--record`` that started
at commit b1e5b0c and was brought forward to 1a4c45d before its release 1.2 steps, with the flat timing in
``runs/spares_flat_timing.txt`` and the steps in ``runs/release_summary.txt``. It rebuilt releases 1.0 and 1.1 equal
to their recorded checksums and gave SIGNOFF PASS on ``lec_core-spares`` with 29 checks, and 30 at the release bars,
and SIGNOFF OPEN on ``kupa_lec-spares`` with 28 checks passed and ``frozen`` and its goals open. At the release bars
the chip read SIGNOFF FAIL with 29 checks passed, because those bars take no pending row, so the run ended in FAIL on
that step alone. With the chip's rerun above, release 1.2 is signed off at both levels. ``lock`` is not applicable
outside the project's folder, and passes in it.

.. list-table:: Release 1.2 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Checked by
   * - Channels, REVISION
     - 32 of 1024 taps, bit-exact; REVISION 0x0102
     - met in every bench run, with ``+test=revision``, which also carries the SPI register checks
     - bench
   * - Cells
     - planned 48,000 (specification, "RTL freeze")
     - 48,307 when the patched RTL is synthesized, 57,678 placed
     - ``signoff`` size, placement
   * - ECO: cells added, moved, removed
     - 1,226 to 1,346 added as the frozen check counts them, none moved or removed (goals)
     - 1,232 added (the change's 1,321 less the 79 spare diodes and 16 open REVISION ties, which the netlist leaves
       out, plus 6 of repair), 0 moved, 0 removed, 0 resized, 3,406 nets rerouted, ports, placement, pins, pin
       order and outline unchanged; 12,862 decap
     - ``signoff`` frozen, goals
   * - Spare groups
     - every region's grid complete, no logic cell farther than 250 um from a group
     - 79 of 79 groups, farthest cell 234.7 um (hub), and the check fails with region U's groups removed
     - ``make spares-check``, ``make spares-check-probe``
   * - Utilization of the free core area
     - 53%
     - 53.1%
     - ``make utilization-spares``
   * - CLK 90.112 MHz, setup, slow corner
     - 0 ns
     - partition +0.001 ns, chip +1.88 ns, flat +0.001 ns
     - ``signoff`` slack, ``make flat-timing-spares``
   * - Hold, func and shift
     - 0 ns
     - partition +0.030 ns, chip +2.95 ns, flat +0.030 ns
     - ``signoff`` slack, ``make flat-timing-spares``
   * - CLK insertion, skew
     - 3.5 ns, 0.6 ns
     - insertion 3.33 ns, skew 0.30 ns, TCLK at the chain ends 3.773 to 3.828 ns, flat at the slow corner
     - ``make flat-timing-spares``
   * - Slew, capacitance, fanout
     - Liberty limits
     - met at every corner in both modes
     - ``signoff`` electrical
   * - Scan shift through six chains, spares off the chains
     - every bit
     - 6 chains of 825 and 824 flip-flops, 0 mismatches, 79 spare flip-flops off the chains with scan enable tied
       low
     - ``make scan-shift-spares``, ``make floorplan-check-spares``
   * - No unknown control output after reset
     - none
     - none
     - ``make four-state-spares``
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.32 of 29.92 mW, 7.7% (typical corner, zero-delay activity)
     - ``make idle-power-spares``
   * - Static IR drop, current density
     - 2% in the partition, 1% pads to pins; LEF limits
     - partition 0.037% (VSS), chip 0.087% (VDD); worst segment 16.3% of its limit in the partition, 9.6% at the chip
     - ``signoff`` ir, ``make ir-em-spares``
   * - DRC, LVS, antenna
     - clean
     - clean at both levels, with the decap in place
     - ``signoff`` drc, lvs, antenna
   * - Equivalence with the patched RTL
     - proved
     - proved, the spare flip-flops and ties being outside the RTL's registers
     - ``signoff`` equiv
   * - Coverage, lines and branches
     - 90% and 90%
     - 99.3% and 98.8%
     - ``signoff`` coverage
   * - Mutants, all modules and control logic
     - 85% and 70%
     - partition 93.3% and 80%, chip 93.3% and 95%, with the survivors of ``mutants/mutants.csv``
     - ``signoff`` mutants, ``scripts/mutant_equiv.sh 1.2``

Closed in release 1.2:

- The change was specified first and reviewed from the requirements, the specification and the patch alone (design
  review, section "Release 1.2: a base for metal-only changes", P1 to P4 and R1 to R5).
- The model gained REVISION, and ``+test=revision`` reads it first after each reset, during a core reset and at
  0x07 to 0x09, and makes the release probe on disabled channels. The 1.0 and 1.1 benches still pass on their RTL.
  The new surviving mutant 103 is proved equivalent.
- Decap placed before the ECO's detailed route passed DRC, so the fill script's note that blamed rule M1.b was
  corrected.
- The trial of a metal-only change on a copy of the final 1.2 partition (REVISION to 0x0103, a spare NAND, flip-flop
  and diode wired in by metal alone) kept the base layers and passed DRC, antennas and slack (``runs/``).
- ``make signoff`` builds all three releases from a clean checkout, compares releases 1.0 and 1.1 with the checksums
  recorded at their release, signs off release 1.2 with its own checks and at the release bars, and runs no two
  chip-level sign-offs side by side.
- ``make handoff-spares`` on the clean-checkout run's build collected 25 views of release 1.2 in
  ``build/handoff/1.2``, the partition's sign-off reading PASS and the chip's OPEN.

Release 1.3
-----------

Release 1.3 is release 1.2 with the held-store overrun fixed in Metal1 to Metal5 and their vias alone, on spare
cells of release 1.2, and REVISION 0x0103. An arrival of an enabled, initialized channel that is not queued, while
another arrival's bytes still wait to be written to the channel's state, is now an overrun: its bytes are dropped,
it is not queued, and OVERRUN_COUNT and STATUS.OVERRUN count it. Releases 1.0 to 1.2 overwrote the waiting bytes
without a count (design review, L1). Nothing changes at the nominal clock. The change is specified in the
specification's section "Release 1.3: the held-store overrun", with the mapping onto release 1.2's netlist in its
section "Layout change", and in the interface document's section "Overruns", both as patched.

The RTL, model, bench and document change is ``eco/overrun.patch``, which make applies after release 1.2's patch to
a copy in ``build/overrun/src``. The script ``eco/lec_core_overrun.tcl`` rewires eleven spare cells of two hub
groups on CLK and REVISION bit 0 on release 1.2's final partition, which keeps every cell, filler and decap in its
place, and the chip is release 1.2's top level read around the unchanged abstract. The ECO, with its mapping, slack
table, routes and pictures, is recorded in "Release 1.3 ECO: the held-store overrun by metal alone" in ``runs/``.

Its sign-off configurations are ``signoff/lec_core_overrun.toml``, whose ``[frozen]`` start is release 1.2's final
partition with the base layers kept, and ``signoff/kupa_lec_overrun.toml``, whose start is release 1.0's chip
database, since the chip's top level is unchanged since release 1.0.

The figures below come from the clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit 12a79a3, which built
releases 1.0 to 1.3 in one run of about four hours, each from the one before, and found releases 1.0 to 1.2 equal to
their recorded checksums (``runs/release_13_summary.txt``). Its release 1.3 databases and figures are those of the
first build of 1.3 (built at commit 6af8abf, signed off at dac30ee) on the earlier run's release 1.2 databases. The
sign-off runs recorded their figures in ``runs/signoff.csv``; the flat timing is in ``runs/overrun_flat_timing.txt``.
``lec_core-overrun`` gave SIGNOFF PASS with 29 checks, and 30 at the release bars, and ``kupa_lec-overrun`` gave
SIGNOFF PASS with 30 checks, and 31 at the release bars; ``lock`` is not applicable in a clean checkout, and passed
in the project's folder at dac30ee (30 and 31 checks, 31 and 32 at the release bars). Every own check of release 1.3
passed in that run: flat timing, IR and EM, utilization, floorplan and chains, scan shift, four-state, idle power,
the spare check, the base-layer XOR against release 1.2's chip GDS and its failing probe, the chip database against
release 1.2's, and the overrun run's failing probe on release 1.2's RTL. Release 1.3's partition database equals the
one first built at 6af8abf, and its checksums are in ``signoff/release_checksums.sha256``. Release 1.3 is signed off
at both levels. ``make handoff-overrun`` collected 25 views of release 1.3 in ``build/handoff/1.3``.

.. list-table:: Release 1.3 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Checked by
   * - Channels, REVISION, overload rule
     - 32 of 1024 taps, bit-exact; REVISION 0x0103; every enabled, initialized arrival sent with its own bytes or
       counted
     - met in every bench run on RTL, on the synthesized netlist and on the final netlist; the overrun run's overload
       phases fail on release 1.2's RTL
     - bench, gatesim, ``make overrun-bench-probe``
   * - Equivalence with the patched RTL
     - proved
     - proved for every register, the spare cells being outside the RTL's registers
     - ``signoff`` equiv, rtl
   * - ECO: cells and nets
     - 1 added and 1 removed as the frozen check counts a tie swap, 0 moved, at most 40 nets rerouted (goals); base
       layers, ports, pins, pin order and outline kept
     - 1 added, 1 removed, 0 moved, 0 resized, 40 nets rerouted (25 changed, 15 neighbours); base layers kept
     - ``signoff`` frozen, goals
   * - Chip
     - no cell added, no net rerouted against release 1.0's chip; base layers of the chip GDS equal release 1.2's
     - 0 and 0; only Metal1 to Metal5 and their vias differ, and the XOR fails on a copy with one Activ shape moved;
       the chip database is release 1.2's byte for byte
     - ``signoff`` frozen, goals; ``make base-xor``, ``make base-xor-probe``, ``make overrun-chip-unchanged``
   * - Changed paths, slack at the slow corner
     - a positive slack stated before the change
     - estimated 3.127 ns for the chosen pair of groups, 3.111 ns after the route (release 1.2: 3.507 ns)
     - the ECO's log, ``make overrun-slack``
   * - Spares
     - report of the spares used, the inventory left and the reach of the complete groups
     - 11 cells of groups ``spare_hub_4`` and ``spare_hub_0`` used, 77 of 79 groups complete, farthest logic cell
       254.2 um from a complete group (3 cells beyond 250 um)
     - ``make overrun-check``
   * - CLK 90.112 MHz, setup and hold, slow and fast corners
     - 0 ns
     - setup: partition +0.001 ns, chip +1.88 ns, flat +0.001 ns; hold: partition +0.030 ns, chip +2.95 ns, flat
       +0.030 ns
     - ``signoff`` slack, ``make flat-timing-overrun``
   * - CLK insertion, skew
     - 3.5 ns, 0.6 ns
     - 3.33 ns, 0.29 ns, TCLK at the chain ends 3.773 to 3.829 ns
     - ``make flat-timing-overrun``
   * - Scan, four-state, utilization, floorplan
     - every bit; none unknown; 53%; chains and floorplan rules
     - 0 mismatches on six chains; none; 53.1%; pass
     - ``make scan-shift-overrun``, ``four-state-overrun``, ``utilization-overrun``, ``floorplan-check-overrun``
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.32 of 29.92 mW, 7.7% (typical corner, zero-delay activity)
     - ``make idle-power-overrun``
   * - Static IR drop, current density
     - 2% in the partition, 1% pads to pins; LEF limits
     - partition 0.037% (VSS), chip 0.087% (VDD); worst segment 16.3% of its limit in the partition, 9.6% at the chip
     - ``signoff`` ir, ``make ir-em-overrun``
   * - DRC, LVS, antenna
     - clean
     - clean at both levels
     - ``signoff`` drc, lvs, antenna
   * - Coverage, lines and branches
     - 90% and 90%
     - 99.3% and 98.8%
     - ``signoff`` coverage
   * - Mutants, all modules and control logic
     - 85% and 70%
     - partition 93.3% and 75%, chip 93.3% and 95%, with the survivors of ``mutants/mutants.csv``; partition
       93.3% and 80% at commit 643b8fd
     - ``signoff`` mutants, ``scripts/mutant_equiv.sh 1.3``

Closed in release 1.3:

- The held-store overrun (design review, L1) is fixed in the metal layers alone, on two spare groups of release
  1.2, with REVISION 0x0103, and the change was specified first: the conflict term, its outcomes, the rule and its
  three exceptions, the overload limit with the sequencer's own cycles, and the mapping onto the 1.2 netlist.
- The plan's review gave M1 to M5, and a fresh review of the change from the requirements, the specification and
  the patch alone gave V1 to V5, with V6 found as the bench was written (design review, section "Release 1.3").
- The bench's overrun run gained three overload phases with a scoreboard of the rule and the held-store cases, and
  a case that a partition mutant of the conflict term survived; it fails on release 1.2's RTL.
- Release 1.2's chip sign-off passes with release 1.0's chip database as its frozen start, and release 1.2's
  checksums are recorded.
- One clean-checkout ``make signoff`` of commit 12a79a3 built all four releases and signed off release 1.3, and
  release 1.3's partition checksums are recorded.
- After that run, at commit 643b8fd and on its build, the overrun run sweeps an arrival across the cycle in which a
  held store issues (0 to 19 CLK cycles stopped inside the hold) and checks that the outcome turns once from sent
  to counted. ``make overrun-issue-probe`` builds the same run with a probe of the issue cycle that fails unless
  exactly one step landed in it and was counted. A directed case disables an initialized channel's slot-bit-4
  partner during a hold. The revision run resets the chip in each TCLK cycle of a read's crossing in test mode,
  which catches release 1.2's partition survivor 90, and ``scripts/mutant_equiv.sh 1.3`` proves survivors 92, 96
  and 104. ``gatesim`` passed every bench run, the new cases included, on the final netlists of both levels, and
  the partition's mutants scored 93.3% and 80% (``runs/release_13_summary.txt``).

Open in release 1.3:

- Release 1.3 as signed off reroutes 15 nets besides its own 25, eight of them clock nets, where new connections
  need their tracks. Holding every other net inside the ECO's session crashed the router as it wrote its result,
  and holding the clock nets alone gave 1,833 violations (``runs/lec_core_overrun_eco.rst``). The trial ``make
  overrun-held`` (not a release) makes the same change and routes the 25 nets in sessions read from the DEF with
  every other net held as a special net, and splices them in. No other net is rerouted, no clock net, with 0 route,
  DRC and antenna violations and setup +0.0008 ns as in release 1.2 (recorded in "Release 1.3 trial: the changed
  nets routed with every other net held" in ``runs/``). Release 1.3 keeps its signed-off build, since taking the
  trial's method needs its full sign-off and a clean-checkout run. The item stands in ``signoff/pending`` as
  ``overrun_routes`` with its figure and its four attempts. Release 1.4 routes its own change in the trial's way.
- After a frame sync in the last bit of an even timeslot, which the interface allows, timeslot 2 of the new frame
  sends 0xFF on Sout and Rout instead of channel 2's bytes, in every release up to 1.3 (design review, L2). The
  bench's ``+test=frame_restart`` run shows it in a configuration of its own (``make frame-restart-case``, 6 of
  1,082 bytes at 643b8fd), listed in ``signoff/pending``, and the fix needs an RTL or metal change to ``lec_tdm``.
  By the same mechanism a load that reaches the TDM side late, as under a CLK far below the nominal one, would
  cancel the next load (L3, found by reading the RTL, not simulated in release 1.3's runs). Release 1.4 fixes both.
- The partition's mutant draw leaves 6 survivors (``mutants/mutants.csv``, ``lec_core-overrun``). Survivor 12
  cannot change REVISION, 92, 96 and 104 are proved equivalent, 24 moves only cycles that the documents leave free,
  and 94 differs only where the design has fault L2, so the frame restart case catches it outside the sign-off's
  bench. The check passes with 93.3% and 80% (at 643b8fd).
- With two hub groups spent, three cells lie up to 254.2 um from a complete spare group, 4.2 um beyond release
  1.2's rule. The spare check reports this and fails the rule only on a base with no group in use.

Release 1.4
-----------

Release 1.4 (specification, section "Release 1.4: late send loads after a frame restart") changes the enables of the
two send references of ``lec_tdm`` by metal alone on three spare NOR gates of release 1.3's partition, and sets
REVISION to 0x0104 by three tie swaps. Its 13 changed nets are routed with every other net held and spliced in, so no
other net is rerouted (``runs/lec_core_reframe_eco.rst``). The clean-checkout ``make signoff`` of commit 04065ee
built all five releases in 3 h 22 min, found releases 1.0 to 1.3 equal to their recorded checksums, and gave SIGNOFF
PASS at the release bars on ``lec_core-reframe`` (30 checks) and ``kupa_lec-reframe`` (31), with every own check
passing (``runs/release_14_summary.txt``). Its partition database equals the first build's (sha256 ac0345c2...).
``make handoff-reframe`` collected 25 views from that run.

The partition's draw in that run leaves survivors 12, 24, 92 and 103 (``mutants/mutants.csv``, ``lec_core-reframe``).
Mutant 95, release 1.3's 96, is caught by none of the eleven bench runs. The sign-off set it aside by rule
without a proof and drew another in its place, and ``scripts/mutant_equiv.sh 1.4`` proves it equivalent.

Before that run, the first build at 063f888 was signed off with ``--record`` on both levels (30 and 31 checks) on
the 12a79a3 run's release 1.3, which wrote release 1.4's rows of ``runs/signoff.csv``. Its release-bar run of the
partition had failed only on the missing row. Local CI of 22b6c6d took 27 minutes beside that chip run (``make test``
22, floorplan 4, early sign-off under 1), and local CI of 633081b on an idle machine 24 (``make test`` 20, floorplan
4, early sign-off under 1).

Open in release 1.4:

- A CLK held between about 200 and 260 ns makes late the loads of 15 CLK edges or more (a store and a read), and
  release 1.4 then sends 0xFF in their timeslots while the others carry their bytes (design review, R1). No bench
  run covers it.
- After both ECOs, 12 logic cells lie up to 264.3 um from a complete spare group.
- Timeslot 1 after a restart and timeslot 0's leftover bits are reported by the restart sweep but not checked.

Release 1.5
-----------

Release 1.5 (specification, section "Release 1.5: a chip reset released during an SPI transaction") ends the SCLK
side's reset of ``lec_spi`` at the first falling edge of ``spi_cs_n`` after a chip reset, with a select flag on the
spare flip-flop of ``spare_hub_16`` and its multiplexer, inverters and NOR gates, by metal alone on release 1.4's
partition, and sets REVISION to 0x0105 by one tie swap. Its 22 changed nets and two released neighbours are routed
with every other net held and spliced in (``runs/lec_core_select_eco.rst``). The bench's ``+test=select_reset`` run
releases ``rst_n`` at 88 points of a read and a write in flight and fails 13 of them on release 1.4's ``lec_spi``.

Release 1.5 also mends, by metal alone, three SRAM address nets that break the antenna rule in release 1.4's GDS:
``u_state``'s ``A_ADDR[7]`` and ``A_ADDR[5]`` and ``u_hist[3]``'s ``A_ADDR[6]``, with ratios of 241.7, 228.0 and
220.2 against 200 in ``scripts/antenna_strict.py``, which counts a diode or driver only from the layer that joins it
to the gate, with the metal inside the macro. Each takes a spare diode and is routed again with the changed nets,
and ``A_ADDR[7]`` moves behind the spare buffer of ``spare_hub_12`` to keep its edge within the SRAM's slew limit
(``runs/antenna_strict.rst``). Releases 1.0 to 1.4 keep those nets as they were signed off.

The figures come from this machine's rebuild of releases 1.0 to 1.4 from the committed files, which ``make
release-checksums`` found equal to the recorded databases, and from ``make select-lec_core select-chip`` at 8 threads on
it with commit 0aaa1cd's scripts, which add the antenna mend. The partition gives SIGNOFF PASS at the release bars with
31 checks, its figures within the record of the build before the mend: setup +0.001 ns in func and +0.76 ns in shift at
the slow corner, hold +0.030 ns, IR drop 0.038%, frozen with one cell added and one removed (the tie swap) and 24 nets
rerouted, and partition mutants at 93.3% and 85% (survivors 12, 24, 92, 95 and 103, as in release 1.4), with coverage of
99.3% of lines and 98.8% of branches. The chip gives SIGNOFF PASS at the release bars with 32 checks, hold +3.05 ns and
IR drop 0.087%, and catches 29 of 30 mutants and 19 of 20 in control logic (survivors 15 and 97, proved by
``scripts/mutant_equiv.sh 1.5``). The first chip run of the build before the mend failed gate-level simulation from
Verilator's random start of seed 3, because a simulator clears on an asynchronous reset's edge only and the select flag
gates the SCLK side's reset; the benches now start with two ``rst_n`` pulses and a ``spi_cs_n`` fall ahead of the first
chip reset (``runs/lec_core_select_eco.rst``). ``make select-check select-wires select-wires-probe base-xor-select
select-chip-unchanged scan-shift-select four-state-select utilization-select floorplan-check-select antenna-select``
pass: 26 spare cells in use, 24 nets rerouted, one of them a clock net, the base layers equal to release 1.4's, the chip
database equal to release 1.4's, and no gate over the antenna rule's 220 in the strict check.

Open in release 1.5:

- No clean-checkout ``make signoff`` has built release 1.5.
- The flag is a spare flip-flop, off the scan chains, so scan capture does not cover it.
- The chip-level and flat timing see the flag's clock only inside the partition: ``kupa_lec_func.sdc`` has no
  ``spi_cs``, so the flat check leaves the flag unclocked and its recovery path to the partition's sign-off.
- R1 stands as in release 1.4. After the ECOs, 382 logic cells lie more than 250 um and up to 301.9 um from a
  complete spare group (``make select-check``).
