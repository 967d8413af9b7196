Placement timing of lec_core
============================

The placed design now meets the clk domain at the slow corner (slow_1p08V_125C) with scan flip-flops, 5% derates
and the setup uncertainty of 0.3329 ns. The figures below come from ``build/lec_core``, built by
``make -f flow/flow.mk flow-check`` and ``flow-route``, with parasitics estimated from placement and ideal clocks.
The earlier run is ``build/flow_scratch/real``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - Synthesized cells
     - 79,550
     - 48,061
   * - Core side, um
     - 2,517.48
     - 2,426.76
   * - Standard-cell area after detailed placement, um2
     - 993,159
     - 791,216
   * - Worst setup slack, clk, ns
     - -1.782
     - +0.268
   * - Failing clk endpoints
     - 54
     - 0
   * - Worst setup slack, all clocks, ns
     - -12.42
     - -11.48
   * - Setup TNS, ns
     - -70.73
     - -22.80
   * - Worst hold slack, ideal clocks, ns
     - -0.63
     - -0.66
   * - Global-route overflow
     - 12
     - 0
   * - Worst setup slack at global route, clk, ns
     - not reported
     - -2.140

The failing TNS that is left comes from ``tdm_sout`` and ``tdm_rout``, whose bclk uncertainty of 14.65 ns is larger than their budget.

Cause
-----

In the earlier run the worst path started at ``tap_phase_q``, selected a coefficient from ``coef_read_q`` and went
through the absolute value, the floor, the maximum and the gain shift to ``s1_gain_q``. A third of its delay was in
chains of ``sg13g2_buf_1`` that repair had put on high-fanout nets after placement, with slews up to 1.5 ns, and
the gates behind them were slowed by those slews::

    ^ g_lane[3].u_lane/tap_phase_q[0]_reg/Q (sg13g2_sdfrbpq_1)     0.294
    ^ fanout2299/X (sg13g2_buf_1)                                  1.123
    v g_lane[3].u_lane/fanout1493/X (sg13g2_buf_1)                 2.417
    v g_lane[3].u_lane/fanout1492/X (sg13g2_buf_1)                 3.510
    ...
                                                       -1.782   slack (VIOLATED)

The other failures were in the same step (``s1_gain_q``), in the normalizer product (``s3_power_q``) and in the
channel unit's magnitude registers (``wmax_q``, ``xmax_q``).

Fix
---

No RTL change was needed. The flow changes are:

* Synthesis builds the multipliers with Booth encoding and maps without the sizing script (see Synthesis of
  lec_core), which took a lane from about 16,100 to 8,600 logic cells.
* Global placement is timing-driven. It runs the drive repair twice while it places and keeps the buffers, so
  that the fanout trees are placed with their loads. Scan stitching after it is unaffected (six chains of 817 and
  818 flip-flops).
* After the drive repair, ``repair_timing -setup`` runs with a margin of 0.1 ns. The two bclk outputs are left out
  of that repair, because no cell can recover the uncertainty. In this run it found no violation to repair.

The worst clk path is now a multiplier in the lane's normalizer step::

    Startpoint: g_lane[2].u_lane/s2_xu_q[3]_reg
    Endpoint: g_lane[2].u_lane/s3_power_q[22]_reg
                                                        0.268   slack (MET)

A run with timing repair but without timing-driven placement (and ABC's own delay script) reached -0.36 ns, with
5,270 repair buffers against 248.

The full check (``flow-check``: synthesis, scan, floorplan, grid, both placements and the checks) took 437 s at
seven threads. Synthesis took 61 s, global placement 250 s and detailed placement 61 s.

West pins
---------

The west pins (``clk`` and the TDM pins) entered at the middle of the hub, across the turned ``u_state``, where
the global router finds no Metal5 capacity: 12 overflows on those seven nets. They now enter at a
pitch of 3 um in the gap between ``u_state`` and ``u_hist[3]``, still at the hub's height, and the global route has
no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1464263        442096           30.19%             0 /  0 /  0

Global route
------------

With parasitics from the global route, the clk domain misses by 2.14 ns at 27 endpoints, all in the lanes'
multipliers (``s3_power_q``, ``s3_product_q``, ``s2_t1_q``). On the worst path, part of lane 1's multiplier was
placed in channel L, 900 um from the rest of the lane in channel U, and one net of 0.32 pF costs 3.1 ns::

    ^ g_lane[1].u_lane/_10299_/Y (sg13g2_xnor2_1)   cap 0.322   slew 4.121   delay 3.071

The placement estimate did not show this. Keeping each lane's logic in a region beside its macros, and a timing
repair at global route, are the next steps.

Unchecked
---------

Hold is not repaired before the clock tree, so the hold figure is with ideal clocks only. The lane logic is not
placed in regions beside its macros.
