Release 1.1 ECO: transparent bypass
===================================

Release 1.1 adds CHAN_CTRL bit 4, BYPASS, by a script on the routed release 1.0 database of ``lec_core`` before
fill (``eco/lec_core_bypass.tcl``), one repair round in shift and the functional closing rounds (``eco/repair.tcl``
around release 1.0's ``flow/lec_core/eco.tcl``), then release 1.0's own fill, GDS, views and abstract. The chip is
release 1.0's routed top level read around the new abstract (``eco/kupa_lec_reassemble.tcl``). The trials below ran on
a copy of the release run's 1.0 databases (commit 4392c97), which the clean-checkout release run of that commit
built. The last section gives the clean-checkout run that built and signed off both releases in one ``make signoff``.

Netlist change
--------------

The script finds every cell it touches by name and checks its structure before it changes anything: each load
multiplexer it copies must be a ``sg13g2_mux2_1`` holding its register's own output, and each ``sout_q`` bit must
reach the state write data only through logic other than buffers. The first trial stopped on one such check, since
``sout_q[4]`` passes a hold buffer on its way to the next scan input:

::

  flow: ERROR sout_q[4] reaches g_lane\[3\].u_lane/hold16054, a buffer, so its loads can't be told apart

A buffer whose loads are all scan inputs is now taken as part of the scan path. The change then added its cells as
the specification counts them:

::

  flow: 113 cells added, 113 expected
  flow: chain lengths before 820 819 819 819 819 819
  flow: chain lengths after 825 825 825 825 825 824

Keeping the 1.0 cells in place
------------------------------

The first repair rounds marked every 1.0 cell do-not-touch. The resizer then refused both to resize a 1.0 driver
and to buffer the loads of a 1.0 cell, so the shift round stopped on its first electrical miss:

::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance test_mode_buffer
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_chan/net10286

The script now records each 1.0 cell and its master as database properties instead. ``eco/repair.tcl`` runs the 1.0
round unchanged but routes its legalization through a step that locks every 1.0 cell, and returns a resized 1.0
cell to its master where the larger cell would not fit on its sites. A 1.0 driver that the round would upsize and
that has no room gets a buffer among its loads instead (``test_mode_buffer``, whose net rose from 742.7 to 762.0 fF at
the slow corner once new wires ran beside it, 1.02 of its slew limit).

Fanout
------

The new registers first took the reset and scan-enable nets of their neighbours, which were at the fanout limit,
and the written data bit and the select bits gained up to 32 sinks. The 1.0 round splits only a net one sink over
the limit: its report parser reads the fanout report's lines without a slack column, and a net further over prints
one. The change now takes the nearest net of the neighbour's buffer tree that has room, puts each large group of new
pins behind a buffer of its own, and checks that no net it touches ends more than one sink over the limit.

SRAM outputs
------------

With the shift round working, four outputs of ``u_state`` came out over their 64 fF limit (67.94 fF at
``A_DOUT[24]`` in the first trial's sign-off), because new wires ran beside their nets. The resizer judges a routed
net by its estimate, and an SRAM can't be upsized, so ``eco/repair.tcl`` now buffers an SRAM output that the
extraction puts over its limit, ahead of the resizer's repair. The neighbours' nets that an SRAM drives also keep
their wires when the change reroutes the nets around its new cells.

Placement status and the chip's core
------------------------------------

The first repair rounds set every 1.0 cell PLACED after legalization, so the nine SRAMs lost their FIRM status and
the floorplan check of the release 1.1 database failed on each (``u_coef[3].u_sram.u_macro is PLACED, not fixed``).
Each cell now gets its own status back, commit af537f7. The chip read from release 1.0's DEF had its core area over
the whole die, since a DEF carries no core area, and the chip's ``frozen`` check failed on the outline (``core (was
420.0 420.0 2846.76 2846.76, is 0.0 0.0 3267.0 3267.0)``). The reassembly now takes the core from the partition's
box, as the chip floorplan does. Its check of the new abstract against the old one failed, as it should, on a copy
with one pin moved by 0.5 um (``flow: ERROR pin or size tdm_sin differs between the abstracts``).

The run
-------

Commit af537f7, ``build/lec_core_bypass`` and ``build/kupa_lec_bypass`` built by ``make bypass-lec_core`` and
``make bypass-chip`` on the release run's 1.0 databases, signed off by ``make signoff-lec_core_bypass-run
signoff-kupa_lec_bypass-run SIGNOFF_FLAGS=--record``. The shift round (11) and two closing rounds (12 and 13) ran; the
measure of round 14 found nothing left:

::

  flow: left before round 11: slew 4 capacitance 2 fanout 4 setup 0 hold 0, 10 in all
  flow: left before round 12: slew 0 capacitance 2 fanout 0 setup 0 hold 0, 2 in all
  flow: left before round 13: slew 0 capacitance 0 fanout 0 setup 1 hold 0, 1 in all
  flow: left before round 14: slew 0 capacitance 0 fanout 0 setup 0 hold 0, 0 in all
  flow: closing keeps 9_13_eco.odb with 0 misses

The sign-off's ``frozen`` check compared the final database with release 1.0's routed database before fill
(``build/lec_core/9_eco.odb``) and found no change of ports, placement, pins, pin order or outline: 123 cells added,
0 removed, resized or moved, 932 nets rerouted. At the chip it compared with release 1.0's final database and found
no change of ports, netlist, placement, pins, pin order or outline.

.. list-table:: Partition before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells placed
     - 56,214
     - 56,342
   * - Setup, func, slow
     - +0.012 ns
     - +0.009 ns (the same lane 1 path)
   * - Output setup in shift, slow (``spi_miso``)
     - +0.847 ns
     - +0.773 ns
   * - Hold, func, fast
     - +0.051 ns
     - +0.051 ns
   * - Hold, shift, fast
     - +0.059 ns
     - +0.053 ns
   * - Worst slew against its limit, slow
     - 2.496 of 2.507 ns (``test_mode``'s loads)
     - 0.550 of 0.595 ns (an SRAM input)
   * - Worst SRAM output capacitance, slow
     - 60.65 of 64 fF
     - 58.85 of 64 fF
   * - Port-register skew in shift
     - 0.217 ns
     - 0.191 ns
   * - Power, full load
     - 32.92 mW
     - 32.93 mW
   * - Scan chains
     - 820 and 819
     - 825 and 824

Clean-checkout run of both releases
-----------------------------------

``FLOW_THREADS=12 make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` on a clean checkout of commit a20ebfa, with
an empty build folder, built release 1.0 from its sources and then release 1.1 on the 1.0 databases that it had
just built, with the ECO's flow pinned at 8 threads as in the trials above. It ran in about 3 hours 20 minutes. Of
its 25 steps 24 passed (``runs/release_summary.txt``), the four ``--record`` sign-off runs and every own check among
them; release 1.1's chip at the release bars was killed for want of memory beside release 1.0's chip at the same
bars (a chip-level run holds up to 25 GB of the machine's 47), and passed when run again alone on the same build.
Commit 6eddf4e runs the two in turn. Release 1.0's databases (``8_detail_route.odb``, ``9_eco.odb``
and ``final.odb`` of ``lec_core``, ``final.odb`` of ``kupa_lec``) and release 1.1's (``9_13_eco.odb`` and
``final.odb`` of ``lec_core_bypass``, ``final.odb`` of ``kupa_lec_bypass``) have the same checksums as those of the
release run of 4392c97 and of the trials above; the GDS files differ only inside their BGNLIB and BGNSTR records,
which hold the time of writing. The four ``--record`` runs wrote figures equal to the committed
``runs/signoff.csv``, and the flat timing summaries equal ``runs/release_flat_timing.txt`` and
``runs/bypass_flat_timing.txt``. The ECO step's own lines:

::

  flow: 113 cells added, 113 expected
  flow: chain lengths after 825 825 825 825 825 824
  flow: repair in shift, round 11
  flow: left before round 12: slew 0 capacitance 2 fanout 0 setup 0 hold 0, 2 in all
  flow: left before round 13: slew 0 capacitance 0 fanout 0 setup 1 hold 0, 1 in all
  flow: left before round 14: slew 0 capacitance 0 fanout 0 setup 0 hold 0, 0 in all
  flow: closing keeps 9_13_eco.odb with 0 misses
