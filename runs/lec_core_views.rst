Timing views of lec_core for both modes
=======================================

The chip is timed through the partition's Liberty views, one file a corner, which sign-off reads in every mode. The
views were written from the functional constraints alone, so the chip's shift mode had no clock at the partition's
pins. Its sign-off run reported::

    error run: mode shift: no clock of the SDC reaches a register
    fail setup/shift/slow_1p08V_125C: no path is timed
    fail tree/shift: shift: no clock reaches a register
    fail paths: 8 of 21 exceptions match no path in any mode: set_max_delay at constraints/kupa_lec_func.sdc:72, ...

The eight exceptions are the chip's bounds on the clock crossings (lines 72 to 79), not the port bounds. Every
crossing lies inside the partition, and a Liberty view has no path between two of its clocks, so they can match
nothing at this level whatever the views hold.

Cause and fix
-------------

A view that defines all four clocks with ``test_mode`` left free was ruled out. The clock muxes then pass both
clocks, and ``rst_n`` reaches every reset pin through the synchronizers' test bypass, which would change the
functional arcs. Sign-off's ``[[macro]]`` lib table is keyed by corner alone, so views named per mode can't be given
either. Instead, each corner's view is now written in two sessions, one a mode, from the partition's own
``func`` and ``shift`` constraints, and ``flow/common/merge_views.py`` adds the shift view's arcs, all on ``tclk``, to
the functional one. A functional arc never changes, and the script stops on any arc or pin attribute that the two
views share.

The views script now skips ``set_driving_cell`` while it reads the partition's constraints. The old script's
``set_drive 0`` did not remove the driving cell, which added about 0.2 ns to every arc from a clock pin (the slow
``clk`` tree path is 1.78 to 2.94 ns without it, against 1.99 to 3.14 ns with it). The chip's pads already drive
those pins. Its SPEF now carries sign-off's capacitance factor of the corner (1.12 at slow, 0.88 at fast), which the
figures below do not yet include.

The chip's functional SDC now holds ``tclk`` low, since the view gives it clock arcs, and reads the crossing bounds
only where ``scripts/flat_timing.tcl`` links the partition flat.

Results
-------

Chip sign-off with ``--only crossings,timing,clocks,exceptions``, in ns at the slow corner unless stated:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - crossings, shift
     - no clock reaches a register
     - pass
   * - clocks, tree/shift
     - fail
     - pass
   * - exceptions matching no path
     - 8 of 21
     - 0 of 14
   * - output setup, func (``tdm_rout``)
     - -10.255
     - -10.182
   * - input setup, func (``spi_mosi``)
     - 6.133
     - 6.018
   * - hold, func, fast corner
     - 3.048
     - 3.073
   * - output setup, shift (``scan_out[1]``)
     - not timed
     - -0.783
   * - input setup, shift (``scan_in[5]``)
     - not timed
     - 12.764
   * - hold, shift, fast corner
     - not timed
     - 2.877

With the old functional views and the new shift arcs joined the same way, every functional figure equalled the
earlier run's, so the functional changes above come from the driving cell alone. In shift, ``scan_out[0]``,
``scan_out[1]``, ``scan_out[2]``, ``scan_out[5]`` and ``irq_n`` miss at the slow corner (-0.26 to -0.78 ns), in
line with the flat timing script's -0.38 to -0.95 ns.

The partition's own sign-off (same groups) gave the same figures as its last run, and the flat timing script gave
the same summary, with the crossing bounds still read.

The other sign-off groups were not run at either level. The views were written by running the views script and the
merge by hand on the last pass's routed database, with the commands of the new ``make`` recipe, and not through make.
