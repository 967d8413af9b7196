Repair of lec_core on its routes
================================

The first pass repaired the routed partition in one round and then took the wires off every signal net, because a
reroute of the changed nets alone stopped with DRT-1231 on pins beside the new cells. The full reroute undid much
of the repair. Sign-off of that pass read::

    fail setup/func/slow_1p08V_125C: -0.594 ns at 35 endpoints
    fail nets: 60 nets over the antenna ratio (worst 318 against 200)
    fail max_slew: 186 pins, max_capacitance: 48 pins at slow_1p08V_125C

Cause
-----

Three faults added up:

* The repair read one nominal SPEF for all three corners. Sign-off takes the slow corner's capacitance 12% above the
  nominal extraction and the fast corner's 12% below it, so on its own parasitics the stage saw 6 slew violations
  where sign-off saw 186.
* The full reroute moved wires on every net, so the repair's own figures no longer held.
* Diodes were placed only at the SRAM pins of nets found before the reroute, and the reroute made new breaks.

Fix
---

``flow/lec_core/extract.tcl`` writes slow and fast copies of each SPEF with the sign-off factors in their
capacitance unit, and ``flow/lec_core/eco.tcl`` reads one a corner. The stage runs twice, each round on the
parasitics extracted from the one before. A round legalizes only new and resized cells, takes the wires off the
changed cells' nets and off the nets of every cell within 2 um of them, and routes those again; a pin that still
has no access point would name its cell in DRT-1231, and that cell's nets would be freed for a second try (not
needed in this pass). After the route, diodes are put beside every gate pin that check_antennas reports, in up to
three passes.

Results
-------

From ``build/lec_core/logs/9_1_eco.log`` and ``9_2_eco.log`` of the run of commit 1327ead, on the flow's own
extraction with sign-off's factors:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna pins before
     - Slew / cap violations
     - Setup endpoints repaired
     - Hold endpoints repaired
     - Cells changed
     - Nets rerouted
     - Antenna passes
     - Time, s
   * - 1
     - 35
     - 22 / 45
     - 6
     - 26
     - 96
     - 1,060
     - 11, 4, 1 pins
     - 560
   * - 2
     - 1
     - 7 / 44
     - 2
     - 2
     - 13
     - 160
     - 2, 0 pins
     - 310

Each round's detailed route ended with no violation. The first pass's single round took 874 s and rerouted all
signal nets. Sign-off of the result is in ``runs/signoff.csv`` and the run table.

A round in shift
----------------

Sign-off of the two-round result (commit c9172ee) still found three misses that only the shift constraints show,
since scan_en's case analysis disables those paths in func: ``irq_n`` -0.666 ns in shift at the slow corner (a buf_2
into 230 fF and an inv_1 at the pin), ``spi_mosi`` hold -0.053 ns at the fast corner, and one hub clock pin at
182 ps against 150 ps. The stage now runs three rounds, the middle one on the shift constraints; every round buffers
a register clock pin whose slew exceeds 0.15 ns at any corner; slew and capacitance are repaired with a 10% margin;
and timing repair keeps every buffer.

.. list-table::
   :header-rows: 1

   * - Round (commit 68135a2)
     - Mode
     - Slew / cap below the margin
     - Setup endpoints
     - Hold endpoints
     - Cells changed
     - Nets rerouted
     - Time, s
   * - 1
     - func
     - 43 / 77
     - 7
     - 26
     - 113
     - 1,243
     - 517
   * - 2
     - shift
     - 25 / 67
     - 2
     - 7
     - 18
     - 232
     - 338
   * - 3
     - func
     - 22 / 65
     - 2
     - 1
     - 6
     - 90
     - 214

.. list-table:: Partition sign-off, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Two rounds (c9172ee)
     - Three rounds (68135a2)
   * - clk setup WNS
     - +0.113 ns
     - +0.093 ns
   * - ``irq_n`` in shift
     - -0.666 ns
     - -0.175 ns
   * - Hold, worst
     - -0.053 ns (shift, fast)
     - met
   * - Clock-pin slew at typical
     - 182 ps at one pin
     - met
   * - Pins over the slew / capacitance limit
     - 20 / 38
     - 7 / 34
   * - Ports with no buffer
     - none
     - 5
   * - Antenna
     - clean
     - clean

The shift round's hold repair put delay cells straight at five inputs (``scan_in[0]``, ``scan_in[5]``,
``tdm_fsync``, ``tdm_rin``, ``tdm_sin``), which sign-off counts as ports that meet logic with no buffer. A round
still leaves what its own reroute breaks, since nothing repairs after the last detailed route.
