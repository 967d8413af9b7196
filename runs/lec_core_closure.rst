Closure of the second pass's misses
===================================

The second full pass (commit 68135a2) left the TDM outputs, five unbuffered input ports, slew and capacitance after
the last reroute, port-register skew in shift, ``irq_n`` in shift and idle power open. The corrected board windows
and the fixes below were tried on scratch builds before the release run, each judged at the stage where it acts.

Port buffers, shift balance and antenna diodes
----------------------------------------------

Run ``build/dev_flow``: the 68135a2 global placement, taken from detailed placement to detailed routing with the new
scripts. Each data port got its buffer beside the pin and its net was kept from repairs, so the shift round's hold
cells went behind the buffers. The first try stopped at the diodes, since odb refuses a new pin on a do-not-touch
net::

    [ERROR ODB-0383] scan_in_1_buffer is marked do not touch and will be skipped in global connections.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net rst_n

The buffers themselves are therefore not marked, only the pin's net, and the diode code lifts the mark while it
connects. Moving the ``irq_n`` and ``spi_miso`` registers to their pins made the tree builder give each a clone of
its tree's root (``clone_1_u_clkmux_sclk.u_cell``, ``clone_1_trunk_hub``), so only the TDM output registers move.

The TCLK delay ahead of the bclk and sclk muxes, 16 ``sg13g2_buf_2`` each, brought the port registers together in
shift (placement estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - Port registers under
     - Before
     - After
   * - ``u_clkmux_clk`` (11)
     - 3.00 to 3.10 ns
     - 3.00 to 3.10 ns
   * - ``u_clkmux_bclk`` (16)
     - 1.41 to 1.50 ns
     - 2.92 to 3.10 ns
   * - ``u_clkmux_sclk`` (4)
     - 1.46 to 1.55 ns
     - 2.97 to 3.15 ns

Global route ended with no overflow and clk setup at -0.22 ns (the lane normalizer path that extraction recovers),
hold +0.05 ns, and the 18 input diodes placed legally. Detailed routing ended with 0 violations in 11 minutes.

Closing rounds
--------------

``flow/lec_core/closing.sh`` with one round on the same routes, as a test of its stop rule: the round repaired 159
misses counted on extracted parasitics and left 63, which the measuring round then counted and kept::

    flow: left before round 3: slew 80 capacitance 57 fanout 8 setup 7 hold 7, 159 in all
    flow: left before round 4: slew 17 capacitance 38 fanout 2 setup 6 hold 0, 63 in all
    flow: closing keeps 9_3_eco.odb with 63 misses

A single round leaves misses on the nets it rerouted, which is why the flow runs up to three closing rounds.

Gated hub branches
------------------

Run ``build/dev_rtl``: the gated RTL through the tree. With the frozen side the scan netlist projects 56.1% with the
18% allowance, above the 53% +- 3 of the floorplan check, while the second pass grew 7.7% from scan stitching to
its final database (47.8% to 51.5%). The allowance is 10% since, which projects 52.5%. The eight new gates stand in
the root column, and their branches are balanced by ``sg13g2_buf_4`` chains above the gates. The first attempt, at
the 0.1 ns step of ``sg13g2_buf_16``, overshot by up to 0.5 ns (a ``buf_4`` step is 0.13 ns) and then chased the
lanes upward round by round. With the measured step and a step taken only for a gap over 0.7 of it:

.. list-table::
   :header-rows: 1

   * - Branch means at the slow corner (ns)
     - Lanes U, L, W
     - Channel unit
     - Ungated hub
     - Eight gated groups
   * - Tree built
     - 2.530, 2.442, 2.333
     - 1.715
     - 1.511
     - 1.329 to 1.693
   * - Balanced
     - 2.518, 2.435, 2.481
     - 2.467
     - 2.548
     - 2.444 to 2.578

Setup after the tree's repair was +0.16 ns and hold +0.05 ns in func; the shift hold repair left -0.03 ns for the
routed rounds.

First release attempt
---------------------

The first ``make signoff`` from a clean checkout of commit 3473cdb (``SIGNOFF_FLAGS="--record --release"``) built the
partition to its GDS in 39 minutes and then stopped twice:

::

    lef_antenna: ERROR assign statements are not supported (assign irq_n = irq_n_buffered)
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The output port buffers had put the port on a new net, so ``write_verilog`` joined it to the old one with an assign.
The port's net now keeps its name and only the port and its buffer, as for the inputs. The sign-off run records its
figures, and the release bars are applied in runs of their own.

Its closing rounds also showed where the last electrical misses come from. They stopped on the stage of round 3:

::

    flow: left before round 3: slew 24 capacitance 24 fanout 2 setup 22 hold 0, 72 in all
    flow: left before round 4: slew 16 capacitance 18 fanout 1 setup 0 hold 0, 35 in all
    flow: left before round 5: slew 20 capacitance 19 fanout 0 setup 22 hold 0, 61 in all
    flow: closing keeps 9_3_eco.odb with 35 misses

Every capacitance miss is a placement repeater in lane 1 (``g_lane[1].u_lane/place13095`` and others) driving up to
0.71 pF against 0.60, and most slew misses are their loads. ``repair_design`` judges such a routed net by its
placement estimate and found nothing to do. Each closing round now first upsizes the driver of every net that
breaks a slew or capacitance limit on the extracted wires, and buffers the net among its loads where the driver is
already the strongest. On a copy of the attempt's second round (``build/inv``), upsizing alone took the misses from
72 to 29, and left the lane 1 repeaters, all ``sg13g2_buf_16`` already, and four SRAM pins.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` on a clean checkout of commit 02c164a, with an empty build
folder, ran in about 3 hours 10 minutes (summary in ``release_summary.txt``, flat timing in
``release_flat_timing.txt``). The closing rounds stopped on round 5's stage:

::

    flow: left before round 3: ...
    flow: left before round 4: slew 10 capacitance 1 fanout 1 setup 1 hold 0, 13 in all
    flow: left before round 5: slew 10 capacitance 1 fanout 1 setup 0 hold 0, 12 in all
    flow: left before round 6: slew 9 capacitance 1 fanout 0 setup 0 hold 0, 10 in all
    flow: closing keeps 9_5_eco.odb with 10 misses

.. list-table::
   :header-rows: 1

   * - Figure
     - 68135a2
     - 02c164a
   * - Partition verdict
     - FAIL: slack, electrical, clocks
     - FAIL: electrical (one net)
   * - Chip verdict
     - FAIL: slack, mutants, antenna, levels
     - FAIL: levels
   * - clk setup, partition, slow
     - +0.093 ns
     - +0.023 ns
   * - TDM output setup, partition
     - -13.51 ns (old window)
     - met, flat +5.45 ns
   * - Port-register skew in shift
     - 1.61 ns
     - 0.20 ns
   * - Slew / capacitance pins over, slow
     - 7 / 34, 5 unbuffered ports
     - 9 / 1 on one net, 0 unbuffered ports
   * - CLK insertion, skew (flat)
     - 3.19, 0.41 ns
     - 3.29, 0.28 ns
   * - TCLK at chain ends (flat)
     - 3.49 to 3.53 ns
     - 3.75 to 3.81 ns
   * - Idle power
     - 16.1%
     - 7.6% (2.23 of 29.51 mW)
   * - Chip mutants
     - 83.3%
     - 90.0%

The one net left, ``fanout16149``, carries the channel unit's step to the four lanes, and loads its ``sg13g2_buf_1``
with 503 fF against 300. The section below corrects where that buffer came from.

The last net
------------

The buffer was not in round 4's stage. Round 5's ``repair_design`` added it, and only the measuring round followed:

::

    flow: left before round 5: slew 10 capacitance 1 fanout 1 setup 0 hold 0, 12 in all
    flow: left before round 6: slew 9 capacitance 1 fanout 0 setup 0 hold 0, 10 in all
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

In every round the same thing happens on this net. The antenna passes put a diode on the long broadcast, a diode
counts as a load, and the net ends one over the fanout limit of 8. The resizer's fanout repair then adds a buffer,
and with no wire estimate for a net that a round changes it takes the weakest one, ``sg13g2_buf_1``, which the
routed wire (about 1,700 um across the four lanes) loads far over its limit. The next round upsizes it by one
strength, the antenna pass adds a diode, and so on (``fanout16130``, ``16134``, ``16141``, ``16147``, ``16149`` and
``16150`` are its generations).

Two changes were tried on a copy of the release build (``build/lec_core``, 12 threads as in the release run):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Closing rounds, misses before each
     - Kept
   * - 02c164a
     - one strength a round, 3 closing rounds
     - 30, 13, 12, 10 (measure)
     - 9_5, 10 misses
   * - e2482e5
     - smallest strength for the extracted net, up to 5 rounds
     - 30, 13, 12, 10, 1, 12 (measure)
     - 9_6, 1 miss (``fanout16149`` at 9)
   * - 9b4f522
     - as e2482e5, and nets over the fanout limit split by the flow
     - on 9_6 of the trial above: 1, 0
     - 0 misses

With e2482e5 round 6 took ``fanout16149`` to ``sg13g2_buf_2`` and cleared slew and capacitance, but the diode left
it at 9 loads, and round 7's fanout repair added ``fanout16150``, again a ``sg13g2_buf_1`` at 0.47 pF. The clean
checkout run started on e2482e5 was stopped in its first closing round for this reason. Since 9b4f522 each round
moves the half of an over-limit net's loads that lies nearest its farthest load behind a ``sg13g2_buf_4`` at their
centre, before the resizer's repair, and keeps the diodes on the driver's net. On the e2482e5 trial's stage 9_6
(``build/fo_test``) one such round split ``fanout16149`` and the measuring round found nothing left:

::

    flow: 1 nets split at the fanout limit
    flow: left before round 8: slew 0 capacitance 0 fanout 0 setup 0 hold 0, 0 in all

That trial judged the flow's own extraction, not sign-off. The clean-checkout run of 9b4f522 judges both levels.

Release run of 9b4f522
----------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` on a clean checkout of commit 9b4f522, with an empty
build folder and 12 flow threads, ran in about 3 hours 10 minutes (summary in ``release_summary.txt``). The closing
rounds ended on a stage with nothing left:

::

    flow: left before round 1: slew 77 capacitance 45 fanout 4 setup 24 hold 3, 153 in all
    flow: 2 nets split at the fanout limit
    flow: left before round 2: slew 6 capacitance 3 fanout 4 setup 0 hold 5, 18 in all
    flow: 3 nets split at the fanout limit
    flow: left before round 3: slew 0 capacitance 1 fanout 2 setup 17 hold 0, 20 in all
    flow: 2 nets split at the fanout limit
    flow: left before round 4: slew 0 capacitance 0 fanout 0 setup 0 hold 0, 0 in all

Both levels signed off:

::

    SIGNOFF PASS lec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kupa_lec: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS lec_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS kupa_lec: 30 passed; not applicable: lock, frozen, rebuilt, faults   (--release)

Flat timing failed in that run, because its shift/slow session ended without a message:

::

    flat_timing: shift/slow ended with an error, see build/checks/flat_timing/shift_slow.log
    traps: sta[6533] general protection fault ip:55fbefcbc700 sp:7ffd45bb5f28 error:0 in sta[...]

The session crashed while tracing the chain ends, where the script asked for a path's startpoint clock after an
arrival query on the launching flip-flop. That query can update the search and free the path. The 02c164a netlist
had passed by chance. On this run's results the unchanged script crashed in four of five further runs (in shift/slow
and shift/fast), and passed once. Commit 4392c97 reads the clock before the arrival query, and then passed in four of
four runs, each with the same summary as the one passing run of the old script (``release_flat_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 02c164a
     - 9b4f522
   * - Partition verdict
     - FAIL: electrical (one net)
     - PASS, 27 checks
   * - Chip verdict
     - FAIL: levels
     - PASS, 29 checks
   * - Slew / capacitance / fanout pins over, slow
     - 9 / 1 / 0
     - 0 / 0 / 0
   * - clk setup, partition, slow
     - +0.023 ns
     - +0.012 ns
   * - Hold, partition, fast
     - +0.052 ns
     - +0.051 ns
   * - CLK insertion, skew (flat)
     - 3.29, 0.28 ns
     - 3.28, 0.28 ns
   * - TCLK at chain ends (flat)
     - 3.75 to 3.81 ns
     - 3.735 to 3.779 ns
   * - Placed cells, cell area
     - 56,223, 865,850 um2
     - 56,214, 865,808 um2
   * - Idle power
     - 7.6% (2.23 of 29.51 mW)
     - 7.6% (2.23 of 29.52 mW)

Not in this run: flat timing by the fixed script, which was run on its results afterwards. A clean-checkout run of
4392c97 holds every own check in one run.

Release run of 4392c97
----------------------

The same ``make signoff`` on a clean checkout of commit 4392c97, with 12 flow threads, gave the same results as the
run of 9b4f522 (the closing rounds ended on round 4's stage with nothing left, and the flat-timing summary, the
recorded figures and the layout pictures are identical), and this time every step passed:

::

    flow-final PASS 2767s
    signoff-lec_core-run PASS 1935s SIGNOFF PASS lec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    chip PASS 314s
    signoff-kupa_lec-run PASS 2909s SIGNOFF PASS kupa_lec: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat-timing PASS 50s flat_timing: PASS
    ir-em PASS 41s ir_em: PASS
    utilization PASS 7s utilization: PASS
    scan-shift PASS 107s scan_shift: PASS
    four-state PASS 10s four_state: PASS
    idle-power PASS 1493s idle_power: PASS
    signoff-lec_core-release PASS 1126s SIGNOFF PASS lec_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff-kupa_lec-release PASS 2734s SIGNOFF PASS kupa_lec: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make handoff`` on its build collected the 25 views, each manifest row naming 4392c97 and PASS.
