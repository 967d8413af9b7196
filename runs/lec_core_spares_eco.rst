Release 1.2 ECO: spare groups, REVISION and decap
==================================================

Release 1.2 adds spare-cell groups, a metal-set REVISION register and decap to the routed release 1.1 database of
``lec_core`` before fill (``eco/lec_core_spares.tcl``, with the grid in ``eco/spares_settings.tcl``), then one
repair round in shift and the functional closing rounds (``eco/repair.tcl``), and release 1.0's own fill, GDS, views
and abstract. The chip is release 1.1's routed top level read around the new abstract
(``eco/kupa_lec_reassemble.tcl``). The builds below ran on the release 1.1 databases of the clean-checkout run of
a20ebfa, whose checksums ``signoff/release_checksums.sha256`` records.

First builds
------------

Five builds of the ECO stage were stopped or changed before the one that was signed off.

The first placed the groups at their grid points and let the legalizer spread them. With every 1.1 cell locked, the
legalizer took the flip-flop of a group beside ``u_state`` 103 um away, since no run of free sites there held it.
Each group's flip-flop now starts in the run of at least 40 free sites nearest its grid point, and the other cells
around it, which kept every group within 50 um of its centre.

The second build's groups passed that check, but the spare check found 15 cells more than 250 um from a group, all
in the three rows under ``u_state`` that hold the west pins' buffers:

::

  spare_check: cells nearest region hub lie at most 319.6 um from a group (clkload4)
  spare_check: 56144 logic cells, 15 farther than 250 um from a complete group

Those rows now have a group of their own (region ``hub_south``).

The third build filled every run of free sites with decap but four sites at each end, and its shift round could not
place three clock buffers of 25 sites:

::

  [INFO DPL-0035]  u_seq/eco_21_clock_216159
  [ERROR DPL-0036] Detailed placement failed.

Runs of 40 sites or more now stay free. That build also joined spare flip-flops to clock leaves up to 150 um away,
which slowed three clock pins, so a leaf must now lie within 60 um, and a new leaf buffer serves the rest.

The fourth build took each spare flip-flop's reset from the tree net with room nearest by its driver. In the
channels, whose datapath flip-flops have no reset, that left reset wires of up to 2.1 mm, and the closing rounds
kept four capacitance and four fanout misses on the reset trees' ``sg13g2_buf_1`` drivers, the fanout ones from
antenna diodes on those wires:

::

  flow: closing keeps 9_2_eco.odb with 8 misses
  place11608/X                              8     10     -2 (VIOLATED)
  g_lane[1].u_lane/place11608/X           0.30    0.37   -0.07 (VIOLATED)

A spare flip-flop now joins the net of the nearest reset pin of its domain where that pin lies within 100 um and the
net has room for it and a diode, and otherwise that pin and the flip-flop get a ``sg13g2_buf_4`` beside the pin.
Its first sign-off run then stopped in the crossings check, because the groups' tie cells and their nets had the
same names, which a Verilog netlist does not allow. The tie nets now end in ``_net``.

The fifth build, with those reset buffers, closed with no miss, and its partition sign-off passed every check but
three: ``crossings``, since the two groups on SCLK take the sclk domain's ``rst_n`` like the SPI unit's own
flip-flops and needed the same entry; ``goals``, whose count of 1,320 cells added lay under the stated 1,340,
because the frozen check counts the final netlist, which holds neither antenna cells nor the 16 REVISION tie cells
whose output is open; and ``record``, which only a ``--record`` run fills. DRC passed with the decap in place:

::

  PASS  drc          3 of 3 items passed, 2281 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail cells_added/min: 1320 (at least 1340)

Its chip run showed that the chip database of release 1.2 is release 1.1's byte for byte, because the partition's
abstract is unchanged, and the frozen check refuses that case:

::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start is the final layout itself

The check and the two goals that it measures stand in ``signoff/pending`` with a ``tool:`` reason, and
``make spares-chip-unchanged`` compares the two databases instead. A start from release 1.1's DEF, tried instead,
stopped on the corner and bond pad cells that the check does not read. Flat timing of that build then failed:

::

  flat_timing: FAIL CLK insertion 3.723 ns at u_core/u_seq/coef_addr[8]_reg/CLK at func/slow; CLK skew 0.716 ns

Seven of the hub's spare flip-flops had found no CLK leaf with room within 60 um, whose leaves are few, and the
buffers that split their leaves had climbed to the hub's trunk net and stood at the groups, so the trunk drove wires
of hundreds of microns. A hub spare flip-flop now joins any leaf of the CLK branch, ungated or below one of the
units' gates, and a split buffer stands beside the full leaf that it copies, on that leaf's own parent.

The signed-off build
--------------------

The clean-checkout ``make signoff`` below built the ECO with those changes:

::

  flow: REVISION 0x0102 on 16 tie pairs, 57 cells, 4 of them address splits
  flow: 79 spare groups, 1264 cells, 6 clock leaves and 73 reset nets split
  flow: 12862 decap cells placed
  flow: 14183 cells added: 1264 for the spare groups, 57 for the revision, 12862 decap
  flow: 4894 nets to route again
  flow: left before round 21: slew 0 capacitance 0 fanout 0 setup 0 hold 2, 2 in all
  flow: closing keeps 9_2_eco.odb with 0 misses

.. list-table:: Cells added by kind
   :header-rows: 1

   * - Kind
     - Cells
   * - Spare groups (79 of 15: twelve kit cells with the diode, three ties)
     - 1,185
   * - Clock leaf buffers beside full leaves
     - 6
   * - Reset buffers beside reset pins
     - 73
   * - REVISION ties, read gates, decode and its buffers, address buffers
     - 57
   * - The change in all, as the specification counts it
     - 1,321
   * - The repair rounds (hold buffers and antenna diodes in shift)
     - 6 counted by the frozen check, which counts 1,232 in all
   * - Decap
     - 12,862

Every region's grid is complete, and the farthest logic cell lies 234.7 um from a group (hub), 201.6 um (V),
190.0 um (U) and 180.1 um (L), against the rule of 250 um. With region U's groups removed from a copy in memory, the
check fails as it must (12,518 cells out of reach in the build before). The route of the change ended with no
violation, and the final DRC passed with the decap in place, so the fill script's note that blamed rule M1.b
described the order of the test, not the cells.

.. list-table:: Before and after the ECO, partition, from the sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.1 (a20ebfa)
     - Release 1.2
   * - Setup, CLK, slow
     - +0.009 ns
     - +0.001 ns
   * - Hold, worst of func and shift
     - +0.051 ns
     - +0.030 ns
   * - Setup in shift, slow
     - +0.77 ns
     - +0.87 ns
   * - Cells placed
     - 56,342
     - 57,678
   * - Utilization of the free core
     - 52.1%
     - 53.1%
   * - Full-load power
     - 32.93 mW
     - 33.25 mW
   * - Static IR drop
     - 0.040%
     - 0.038%

Setup margin is thin at +0.001 ns, on a path that the change did not touch. The spare flip-flops are sinks of
the clock leaves and reset nets that they joined, and the sign-off judges fanout, slew and skew with them.

Trial of a metal-only change
----------------------------

``make spares-trial`` copies the final 1.2 partition and changes it by metal alone (``eco/trial.tcl``): REVISION bit
0 moves from its tie-low to its tie-high cell (0x0103), and the NAND of the CLK group nearest the revision decode
(``spare_hub_8``, 112 um away) takes address bit 3 on input A, with input B left on its tie, and drives its
flip-flop's D, and the group's diode joins the NAND's new input net. No cell is added, moved or resized. Its
sign-off on the clean-checkout run's database:

::

  PASS  antenna      1 of 1 items passed, 68 s
  PASS  slack        36 of 36 items passed, 186 s
  PASS  frozen       5 of 5 items passed, 220 s
  PASS  drc          3 of 3 items passed, 1830 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: period_ns=11.097 setup_slack_ns=0.000688 hold_slack_ns=0.030006

The frozen check kept ports, base layers, pins, pin order and outline, and counted one cell added and one removed,
which is the tie swap seen in the netlist (a tie cell appears there only while its output is wired), with 16 nets
rerouted. The base therefore serves a metal-only change. Not tried: a change on a spare of every region, and a
spare flip-flop on a gated leaf, BCLK or SCLK.

Sign-off
--------

The clean-checkout ``make signoff`` (``runs/release_summary.txt``) started at b1e5b0c and was brought forward to
1a4c45d before its release 1.2 steps, while release 1.0's partition and chip and release 1.1's partition were
built, since the commits between changed the spare flip-flops' clocking and the configurations above. It ended:

::

  release-checksums PASS 1s
  signoff-lec_core_spares-run PASS 2010s SIGNOFF PASS lec_core-spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  signoff-kupa_lec_spares-run PASS 2562s SIGNOFF OPEN kupa_lec-spares (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, faults, record
  signoff-lec_core_spares-release PASS 1158s SIGNOFF PASS lec_core-spares: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff-kupa_lec_spares-release FAIL 2458s SIGNOFF FAIL kupa_lec-spares (not signed off): 29 passed; failed: frozen, goals; not applicable: lock, rebuilt, faults

The chip fails only on the frozen check and the two goals that it measures, which ``signoff/pending`` lists with a
``tool:`` reason and which the release bars do not excuse. ``make spares-chip-unchanged``, run by hand on the same
build because the script that ran predates that step, found the two chip databases equal. Every own check of
release 1.2 passed: flat timing (setup +0.001 ns, hold +0.030 ns, CLK insertion 3.33 ns, skew 0.30 ns), IR and EM
(0.037% and 0.087%, 16.3% and 9.6% of the current limits), idle power (2.32 of 29.92 mW, 7.7%), scan shift,
four-state, utilization (53.1%), floorplan and chains, and the spare check with its failing probe.
