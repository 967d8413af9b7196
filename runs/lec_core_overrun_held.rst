Release 1.3 trial: the changed nets routed with every other net held
=====================================================================

Release 1.3 routes its 25 changed nets with no other net held, and the detailed router reroutes 15 neighbours, 8 of
them clock nets (``runs/lec_core_overrun_eco.rst``). This trial makes the same change on release 1.2's final
database and routes it while every other net keeps release 1.2's wires. It is not a release: release 1.3 is still
built by its own scripts, and its database is unchanged (below). The trial's figures come from this trial at commit
12a79a3 plus the committed scripts: ``make overrun-held`` at 8 threads, ``make signoff-lec_core_overrun_held`` with
8 jobs and ``make overrun-held-wires``. A first build released two neighbours (below), at 4 threads.

Method
------

``make overrun-held`` runs release 1.3's script, ``eco/lec_core_overrun.tcl``, with the trial's own settings
(``eco/overrun_held_settings.tcl``, named by ``OVERRUN_SETTINGS``). It takes the same spares and wires the same 25
nets, and then writes the patched database and its DEF with those nets unrouted, and lists them with their global
routes. Holding nets in that session crashes the detailed router as it writes its result, so the routes are made in
sessions of their own that read the DEF (``eco/overrun_route.tcl``, now ``eco/held_route.tcl``, which release 1.4
also uses). Each one turns every other signal net into a
special net whose special wires are its own shapes, patches included, and routes only its own nets:

- Pass 1 routes the 25 changed nets on Metal1 to Metal5, with 56,857 nets held.
- Pass 2 routes again, on Metal2 and Metal3 alone, each net of pass 1 that breaks the antenna rule, with the other
  24 held.

``eco/overrun_splice.tcl`` (now ``eco/held_splice.tcl``) then writes the routed nets' DEF statements as wires into
the patched database, compares every other net's wires with release 1.2's database, and checks the antennas. Fill
and GDS follow by release 1.0's own rules.

Pins under held wires
---------------------

Two pins that the change wires up lie under Metal2 wires of release 1.2:

- ``spare_hub_0_nand2_1/Y``, the output of the gated copy of queue term 3 (``overrun_queue_3_n``). The pin spans
  x 221.63 to 222.40 um, and the Metal2 wires of ``u_seq/_0424_`` (x 221.66 to 221.86) and ``u_seq/net10271``
  (x 222.14 to 222.34) cover both tracks that cross it. Held, they leave the pin no via up. The way out that the
  router found is a Metal1 wire from the pin's lower end (y 907.83 um), just above the cell's ground rail, to a
  via just beyond the cell (x 223.14 um).
- ``u_regs/u_revision.u_bit0_high/L_HI``, REVISION bit 0's tie-high, under the Metal2 wire of ``u_spi/_000_``. It is
  reached on Metal1 from the side.

A hold from Metal2 up therefore fails. From Metal1 up it works, but slowly: the router found the Metal1 way out of
``spare_hub_0_nand2_1/Y`` in its 44th iteration (882 s at 4 threads, 440 s at 8), and 4 violations were still left
after 12 iterations. The first build released ``u_seq/_0424_`` and ``u_seq/net10271``, which then changed only where
they must, and its pass 1 took 80 s. The committed settings release nothing.

Passes
------

From the build log:

::

  flow: pass 1 routes 25 nets
  flow: 56857 nets held
  flow: pass 1 routed on Metal1-Metal5, wrote build/lec_core_overrun_held/9_route_1.def
  flow: 1 nets break the antenna rule: overrun_store_load
  flow: pass 2 routes 1 nets
  flow: 24 nets held
  flow: pass 2 routed on Metal2-Metal3, wrote build/lec_core_overrun_held/9_route_2.def
  flow: 0 nets break the antenna rule:
  flow: 0 other nets rerouted:
  flow: nets_rerouted 25
  flow: 0 antenna violations after the route

In pass 1, ``overrun_store_load`` climbed to Metal4 and broke the antenna rule, as in the first build. On Metal2 and
Metal3 alone it passes. The four sessions took 118, 440, 26 and 42 s at 8 threads, and fill and GDS about 26 s
more (10 min 52 s in all).

``make overrun-held-wires`` compares every net's wires in the trial's final database with release 1.2's:

::

  wire_compare: 25 of 56884 nets rerouted: overrun_conflict_n overrun_next overrun_next_n ... u_seq/store_pending
  wire_compare: 0 clock nets rerouted:
  wire_compare: PASS

``make overrun-held-wires-probe`` takes the wires of one more net off (the clock root ``clknet_0_clk_lane_U``) and
fails, as it must:

::

  wire_compare: 1 clock nets rerouted: clknet_0_clk_lane_U
  wire_compare: FAIL 26 nets rerouted, more than 25
  overrun-held-wires-probe: PASS

Figures
-------

The release 1.3 column is its sign-off at dac30ee (``runs/signoff.csv``, the same in the clean-checkout run of
12a79a3), except the other and clock nets rerouted, which ``scripts/wire_compare.tcl`` read from release 1.3's
database as rebuilt at commit 12a79a3 plus these scripts, and the wall time of that rebuild. The first build
released two neighbours, with goals of 27 nets. The trial as committed holds every net (``overrun(released)`` empty,
``overrun(neighbours)`` 0) and was judged by ``signoff/lec_core_overrun_held.toml`` with ``nets_rerouted`` at most
25.

.. list-table:: Release 1.3 against the trial
   :header-rows: 1

   * - Figure
     - Release 1.3, no net held
     - First build, two neighbours released
     - Trial, every net held
   * - nets rerouted (frozen check)
     - 40
     - 27
     - 25
   * - other nets rerouted
     - 15
     - 2
     - 0
   * - clock nets rerouted
     - 8
     - 0
     - 0
   * - cells added, removed, moved
     - 1, 1, 0
     - 1, 1, 0
     - 1, 1, 0
   * - routing check, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC violations
     - 0
     - 0
     - 0
   * - wire length (um), vias
     - 3,431,417, 410,616
     - 3,431,452, 410,627
     - 3,431,444, 410,624 on the hold run before the committed one (not read on the committed build)
   * - setup slack, slow corner (ns)
     - +0.000695
     - +0.000798
     - +0.000798
   * - hold slack, worst corner (ns)
     - 0.030009
     - 0.030008
     - 0.030008
   * - change and routes, wall time
     - 370 s at 8 threads
     - 308 s at 4 threads
     - 652 s at 8 threads (about 1,100 s at 4)

The worst setup path lies in lane 1, and its clock passes through ``clknet_0_clk_lane_U``, which release 1.3
reroutes and the trial keeps, so the trial reads 0.1 ps more. ``make signoff-lec_core_overrun_held`` judged the
trial against the goals of ``signoff/lec_core_overrun_held.toml``, nets_rerouted at most 25 among them; the frozen
check counted 1 cell added, 1 removed, 0 resized, 0 moved and 25 nets rerouted:

::

  PASS  antenna      1 of 1 items passed, 64 s
  PASS  slack        36 of 36 items passed, 127 s
  PASS  frozen       5 of 5 items passed, 197 s
  PASS  drc          3 of 3 items passed, 1789 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: period_ns=11.097 setup_slack_ns=0.000798 hold_slack_ns=0.030008
  SIGNOFF PARTIAL lec_core-overrun-held (not signed off): 5 passed; not run: ...

The verdict is PARTIAL because ``--only`` leaves the other checks out. The configuration names release 1.3's
synthesis, since the trial makes release 1.3's change, and ``equiv``, ``gatesim`` and the rest are not run on it.
The ``routing`` check found no open or short on the first build (6 of 6 items, 206 s, run apart with the same
configuration) and on the strict hold run before it; it was not run on the committed trial's build.

Release 1.3 unchanged
---------------------

With these scripts, release 1.3's target ``build/lec_core_overrun/9_eco.odb`` was built at 8 threads in a separate
build folder from copies of release 1.2's final database and its slow timing view. Its checksum equals the one
recorded at release 1.3, e59cd8f33f4b8733956ab5c36aa8aecf40e5d91c833dc101c722ef452e25d8d9, and its log names the
same 15 other nets rerouted and ``nets_rerouted 40``.

What failed
-----------

A strict hold from Metal2 up (``overrun(route_min_layer)`` Metal2, nothing released) kept 7 violations to the end of
the router's iterations, shorts at both pins above among them:

::

  violation type: Short
          srcs: net:overrun_queue_3_n net:u_seq/_0424_
          bbox = (221.6600, 909.9950) - (221.8600, 910.6600) on Layer Metal2
  violation type: Short
          srcs: net:u_regs/revision\[0\] net:u_spi/_000_
          bbox = (240.8600, 1257.3350) - (241.0600, 1257.6250) on Layer Metal2
  flow: ERROR 7 routing violations left, see .../reports/overrun_route_1.rpt

The hold from Metal1 up did not fail: it rerouted no other net, and frozen, goals, routing, DRC, antenna and slack
passed on a run before the committed one, as frozen, goals, DRC, antenna and slack did on the committed build.

Holding the nets inside the session of the change, as release 1.3 first tried, crashed the detailed router in
``drt::io::Writer::updateDbAccessPoints`` (``runs/lec_core_overrun_eco.rst``), which is why the routes run from the
DEF.

Not tried
---------

A fifth attempt would give the gated copy of queue term 3 a spare other than ``spare_hub_0_nand2_1``, one whose
output pin lies under no Metal2 wire. The hold would then not need the long search for the Metal1 way out. Its slack and antenna effects are unknown, and it was not tried.
