Release 1.1 ECO: transparent bypass
===================================

Release 1.1 adds CHAN_CTRL bit 4, BYPASS, by a script on the routed release 1.0 database of ``lec_core`` before
fill (``eco/lec_core_bypass.tcl``), one repair round in shift and the functional closing rounds (``eco/repair.tcl``
around release 1.0's ``flow/lec_core/eco.tcl``), then release 1.0's own fill, GDS, views and abstract. The chip is
release 1.0's routed top level read around the new abstract (``eco/kupa_lec_bypass.tcl``). The trials below ran on
a copy of the release run's 1.0 databases (commit 4392c97), which the clean-checkout release run of that commit
built.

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
