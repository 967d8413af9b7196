Release 1.4: the reference enables on spare gates, every other net held
=======================================================================

Release 1.4 changes the enables of the two send references of ``lec_tdm`` (``load_seen[0]`` and ``load_seen[1]``)
and REVISION on release 1.3's final ``lec_core`` database, by Metal1 to Metal5 and their vias alone (specification,
section "Release 1.4: late send loads after a frame restart"). ``eco/lec_core_reframe.tcl`` finds the cells and nets
by query, wires three spare NOR gates and rewires the two existing OAI gates that drive the references' hold
multiplexers. ``eco/held_route.tcl`` then routes the 13 changed nets in a session read from the DEF with every other
signal net held, and ``eco/held_splice.tcl`` splices their wires into the patched database and stops if any other
net's wires differ from release 1.3's. The figures below come from ``make reframe-lec_core reframe-chip`` at 8
threads on the build of release 1.3 made by the clean-checkout run of commit 12a79a3, with the scripts of commit
063f888 and the settings named below, and from ``make reframe-check reframe-wires reframe-wires-probe reframe-slack
base-xor-reframe reframe-chip-unchanged`` after it. The clean-checkout ``make signoff`` of commit 04065ee built the
same partition database byte for byte (sha256 ac0345c2..., ``runs/release_14_summary.txt``) and repeated every
figure of the route, slack, spare, wire and XOR checks below.

Mapping
-------

Release 1.3's netlist holds each reference behind a ``sg13g2_mux2_1`` whose select is a ``sg13g2_o21ai_1`` with
``framed`` on B1, the buffer's parity term on A1 and the not-starting term ``u_tdm/_154_`` (from ``slot_start``) on
A2. The script checks that the multiplexer holds the register's own output, that the other input is the buffer's
synchronized toggle, and that the two parity terms are ``bit_position[3]`` (through buffer ``place11695``) and its
inverse (``u_tdm/_284_``):

::

  flow: load_seen[0] select u_tdm/_207_ from u_tdm/_416_ (parity term u_tdm/net11695 on A1, start term u_tdm/_154_ on A2)
  flow: load_seen[1] select u_tdm/_210_ from u_tdm/_476_ (parity term u_tdm/_134_ on A1, start term u_tdm/_154_ on A2)

The new enable of buffer p is NOT(``framed`` AND (``bit_position[3]`` differs from p) AND NOT ``slot_head``), with
``slot_head`` = NOR(``bit_position[1]``, ``bit_position[2]``). Each OAI keeps ``framed`` on B1 and takes on both A
pins the NOR of the other buffer's parity term and ``slot_head``:

.. list-table::
   :header-rows: 1

   * - Cell and pin
     - Release 1.3
     - Release 1.4
   * - ``spare_hub_4_nor2_1`` A, B, Y
     - ``spare_hub_4_low_0_net`` (both), open
     - ``bit_position[1]``, ``bit_position[2]``, ``u_tdm/slot_head``
   * - ``spare_hub_4_nor2_0`` A, B, Y
     - ``spare_hub_4_low_0_net`` (both), open
     - ``u_tdm/_134_``, ``u_tdm/slot_head``, ``u_tdm/load_follow_0``
   * - ``spare_hub_8_nor2_1`` A, B, Y
     - ``spare_hub_8_low_0_net`` (both), open
     - ``u_tdm/net11695``, ``u_tdm/slot_head``, ``u_tdm/load_follow_1``
   * - ``u_tdm/_416_`` A1, A2 (``load_seen[0]``)
     - ``u_tdm/net11695``, ``u_tdm/_154_``
     - ``u_tdm/load_follow_0`` (both)
   * - ``u_tdm/_476_`` A1, A2 (``load_seen[1]``)
     - ``u_tdm/_134_``, ``u_tdm/_154_``
     - ``u_tdm/load_follow_1`` (both)
   * - REVISION bits 0 and 1
     - ``u_bit0_high``, ``u_bit1_high``
     - ``u_bit0_low``, ``u_bit1_low``
   * - REVISION bit 2
     - ``u_bit2_low``
     - ``u_bit2_high``

Six spare inputs leave their groups' tie-low nets, which keep their other loads. ``u_tdm/_154_`` keeps its load in
``u_tdm/_331_`` (``slot_start`` for the shift registers, unchanged). 13 nets change: the three new nets, the five
tapped nets (``bit_position[1]``, ``bit_position[2]``, ``net11695``, ``_134_`` and ``_154_``), REVISION bits 0 to 2
and the two tie nets. These are the goals of ``signoff/lec_core_reframe.toml``, stated before the run: cells added 3
and removed 3 (the frozen check counts a tie cell only while its output is wired), cells moved 0, and nets rerouted
exactly 13.

Choice of spares
----------------

The new paths run from the falling BCLK edge (bit counter and ``framed``) to the rising edge (``load_seen``), so
every candidate leaves more than 200 ns of slack and the choice is made by distance, pin access and the spare
inventory. The script takes free NOR2 gates, and AOI21 gates with A2 on a tie-high net as NOR gates, in order of
Manhattan distance from the centre of the two OAI gates and ``bit_position[1]`` and ``[2]``, and uses the first
three that pass two rules:

- Region coverage: the last complete group of a region is left for later changes there. This refuses the single
  group of region ``hub_south`` (141.9 um), whose use would leave 66 logic cells farther than 250 um from a complete
  group, up to 429.8 um, against 12 cells up to 264.3 um with the groups taken.
- Pin access: every pin that the change wires needs an access point (a crossing of a Metal2 track and a Metal1 track
  inside its Metal1 shape) with no other net's Metal2 within 0.5 um, that is, with its own track and both
  neighbouring tracks clear. Each other input on the tie nets that the gate leaves, which are rerouted too, needs
  an access point with no Metal2 within 0.35 um.

::

  flow: candidate spare_hub_0_nor2_0 (sg13g2_nor2_1) 88.4 um, free of all access points A 0/1 B 0/1 Y 0/7 ...: refused
  flow: candidate spare_hub_4_nor2_1 (sg13g2_nor2_1) 97.5 um, free of all access points A 1/1 B 1/1 Y 4/7 ...: used
  flow: candidate spare_hub_0_nor2_1 (sg13g2_nor2_1) 97.8 um, free of all access points A 0/1 B 0/1 Y 0/7 ...: refused
  flow: candidate spare_hub_0_aoi_0 (sg13g2_a21oi_1) 107.9 um, free of all access points A1 0/2 B1 0/1 Y 0/11: refused
  flow: candidate spare_hub_4_nor2_0 (sg13g2_nor2_1) 120.3 um, free of all access points A 1/1 B 1/1 Y 7/7 ...: used
  ...
  flow: candidate spare_hub_8_nor2_1 (sg13g2_nor2_1) 397.7 um, free of all access points A 1/1 B 1/1 Y 7/7 ...: used

The rules came from three routes that did not close, each with every other net held:

.. list-table::
   :header-rows: 1

   * - Rule
     - Gates
     - Pass 1 of the held route
   * - access point clear by 0.35 um, no coverage rule
     - ``spare_hub_0_nor2_0``, ``spare_hub_4_nor2_1``, ``spare_hub_0_nor2_1``
     - 1 short left after 64 iterations: ``u_tdm/slot_head`` jogs west on Metal2 from the B pin of
       ``spare_hub_0_nor2_1`` across the Metal2 wire of ``u_seq/net10264``, which runs over that cell on the
       neighbouring track (x 201.5 to 201.7 um against the pin's 201.89 to 202.22 um)
   * - clear by 0.5 um, no coverage rule
     - ``spare_hub_4_nor2_1``, ``spare_hub_4_nor2_0``, ``spare_hub_south_0_nor2_0``
     - clean in 5 iterations, but region ``hub_south`` is left with no complete group
   * - clear by 0.5 um, coverage rule
     - ``spare_hub_4_nor2_1``, ``spare_hub_4_nor2_0``, ``spare_hub_2_aoi_0``
     - 1 Metal2 spacing violation left after 64 iterations, between the rerouted tie-high net of group ``hub_2``
       and the held ``u_chan/_0654_`` at the pins of ``spare_hub_2_nand2_1``
   * - clear by 0.5 um, coverage rule, tie pins clear by 0.35 um
     - ``spare_hub_4_nor2_1``, ``spare_hub_4_nor2_0``, ``spare_hub_8_nor2_1``
     - clean in 5 iterations, the release

Route
-----

From the build logs:

::

  flow: 13 nets change: spare_hub_4_low_0_net spare_hub_8_low_0_net {u_regs/revision[0]} {u_regs/revision[1]} ...
  flow: expected cells_added 3, cells_removed 3, cells_moved 0, nets_rerouted 13
  flow: pass 1 routes 13 nets
  flow: 56872 nets held
  flow: 0 nets break the antenna rule:
  flow: pass 2 has no net to route
  flow: 13 routed nets spliced
  flow: 0 other nets rerouted:
  flow: 0 antenna violations after the route

Pass 1 took 51 s at 8 threads and routed 2,143 um of wire, most of it the three nets to ``spare_hub_8_nor2_1``. No
net broke the antenna rule, so no group's diode was needed. ``make reframe-wires`` compares every net's wires in the
final database with release 1.3's and finds the 13 changed nets alone, none of them a clock net; its probe, with the
wires of clock net ``clknet_0_clk_lane_U`` taken off in memory, fails with 14:

::

  wire_compare: 13 of 56887 nets rerouted: spare_hub_4_low_0_net spare_hub_8_low_0_net {u_regs/revision\[0\]} ...
  wire_compare: 0 clock nets rerouted:
  wire_compare: PASS
  wire_compare: FAIL 14 nets rerouted, more than 13
  reframe-wires-probe: PASS

Slack
-----

``make reframe-slack`` reads each release's final database with its timing view's parasitics, one corner a session
(``eco/reframe_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.3 slow setup
     - 1.4 slow setup
     - 1.3 fast hold
     - 1.4 fast hold
   * - ``load_seen[0]/D``, worst of its paths
     - 227.440 ns
     - 226.286 ns
     - 0.243 ns
     - 0.244 ns
   * - ``load_seen[1]/D``, worst of its paths
     - 227.339 ns
     - 226.150 ns
     - 0.252 ns
     - 0.252 ns
   * - through ``slot_head``, ``load_follow_0`` and ``load_follow_1``
     - (new)
     - 226.150 to 226.286 ns
     - (new)
     - 244.869 to 245.003 ns

The hold figure at the references is their synchronizer path (rising to rising edge), which the change leaves alone.
The sign-off's ``slack`` check of ``lec_core-reframe`` gives the release's figures with 5% OCV.

Spares, base layers and the chip
--------------------------------

``make reframe-check`` lists the spares of both changes (eight cells of groups ``hub_0`` and ``hub_4`` for release
1.3, the three NOR gates for release 1.4) and the inventory left: regions ``hub`` 21 complete groups of 24,
``hub_south`` 1 of 1, ``V``, ``U`` and ``L`` 18 of 18 each. With 14 spare cells in use, 12 logic cells lie farther
than 250 um from a complete group (up to 264.3 um, ``_1809_``), against 3 (254.2 um) after release 1.3. The check
reports this and does not fail on it.

``make base-xor-reframe`` finds every layer of the 1.4 chip GDS outside Metal1 to Metal5 and their vias equal to
release 1.3's, and ``make reframe-chip-unchanged`` finds the chip database equal to release 1.3's (sha256
5b871c7a...). The XOR's own probe, ``make base-xor-probe``, moves one Activ shape in a copy and fails, as it did
in the clean-checkout run.

Picture
-------

``runs/reframe/lec_core_eco_closeup.png`` (``scripts/eco_picture.py`` on the final DEF and GDS) shows the five cells
in red and the three new nets by layer: the two NOR gates of group ``hub_4`` near the bottom, the OAI gates below
them, and ``spare_hub_8_nor2_1`` at the top, 250 um away, reached on Metal4.

Not checked here
----------------

The records of the clean-checkout run and of the sign-off runs are in ``runs/runs.rst``. The access rule counts
Metal2 only, and the route with every other net held is what shows that a chosen pin can be reached. The slack
figures above come from the timing views' parasitics without OCV, and the hold figures of the new nets from the
fast view alone; the sign-off's ``slack`` check is the release's own figure.
