Kupa-LEC pad ring
=================

The chip is the core partition ``lec_core`` in a ring of 56 pads, 14 on each side, with a corner cell in each
corner, I/O fillers in every gap, a 70 um bond pad on the outer edge of every pad, and the kit's seal ring around
the die. The flow in ``flow/kupa_lec.mk`` builds it (``make chip``) from the settings in
``flow/kupa_lec/settings.tcl``.

Die
---

Each side of the partition gets the same depth of ring:

.. list-table::
   :header-rows: 1

   * - Item
     - Depth (um)
   * - Core ring and straps, between partition and pads
     - 100
   * - Pad cell (``sg13g2_IO*``)
     - 180
   * - Bond pad (``bondpad_70x70``)
     - 70
   * - Margin for the seal ring, outside the bond pads
     - 70
   * - Total on each side
     - 420

With the partition's side of 2,426.76 um this gives 3,266.76 um, which is rounded up to a whole micron. The die
is 3,267 um square (10.67 mm2), and the partition's lower left corner stands at (420.00, 420.00). That corner is
kept on a multiple of 3.36 um, the common multiple of the 0.48 um and 0.42 um track pitches, so the partition's
pins lie on the chip's routing tracks. When the partition's side changes, the die follows by the same rule.

Placement of the pads
---------------------

The first and last pad of each side stand level with the partition's corners, so that the bond wires to the
package's corner leads stay within their angle limit (see "Bonding" below). Every other signal pad faces the
partition pin that it feeds or reads. A run of adjacent signal pads is centred on the mean position of its partition
pins, at a pitch of 90 um, so that 10 um of filler stands between neighbours and each route crosses the 100 um room
between pad and partition almost straight. The remaining pads are spread evenly between the end pads and the runs.
``tclk`` is the south side's first pad, so it stands at the corner and its route runs along the room to its pin. No
two pads abut, because some of the kit's supply pads break its rules where they touch another pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Partition pins
     - Supplies
   * - West
     - ``clk`` and the TDM group, with ``clk`` in the middle, level with the partition's ``clk`` pin
     - Metal5, at the hub below ``u_state``
     - 3 VDD, 2 VSS, IOVDD, IOVSS
   * - South
     - ``tclk`` as the westmost pad, ``test_mode``, ``scan_en``, ``scan_in[5:1]``
     - Metal4, south end of channel V
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - East
     - ``scan_out[5:3]`` at channel L, ``scan_in[0]`` and ``scan_out[2:0]`` at channel U
     - Metal3, ends of channels U and L
     - 2 VDD, 3 VSS, IOVDD, IOVSS
   * - North
     - SPI, ``rst_n``, ``irq_n``
     - Metal4, north end of channel V
     - 3 VDD, 3 VSS, IOVDD, IOVSS

The I/O supply pads sit next to the output pads that they serve where a side has outputs. The core supply pads
feed the core ring through pad straps (see "Supplies" below).

Supplies
--------

The pads' own rails form the I/O ring and join by abutment through pads, fillers and corners. The core supply
reaches the partition through the core ring, 20 um per net with 5 um between the nets and 10 um from the
partition. It runs on TopMetal2 along the north and south sides and on TopMetal1 along the east and west sides.
TopMetal2 straps of 10 um at a 60 um pitch cross the partition from the west ring to the east ring and meet the
partition's TopMetal1 supply pins by vias. Each VDD and VSS pad has a 30 um strap to its own ring segment. The
signals between pads and partition use Metal2 to Metal5 only, and no signal runs over the partition.

Bonding
-------

The chip goes into a 56-lead QFN of the common 8 x 8 mm body with a 0.5 mm lead pitch (JEDEC MO-220 family). Its
14 leads a side span 6.5 mm, twice the die's width, so the corner wires fan out steeply. The first table under "Pad
list" gives the lead frame that the bond diagram assumes and the two limits that every wire must meet:

* The wire length limit is the usual one of package houses for 25 um gold or copper wire in a molded QFN. Longer
  wires sag and sweep in the mold flow and can touch their neighbours.
* The angle is measured between the wire, seen from above, and the perpendicular to the die edge at its pad.
  Package houses commonly hold wires to lead frames within 45 degrees of it, so that the capillary clears the
  neighbouring wire and the stitch lands along the lead rather than across it.

Each wire runs from the centre of its 70 um bond pad to the centre of its lead's tip. The stitch lands a little
behind the tip, which makes a corner wire slightly flatter and up to about 0.1 mm longer than the table gives. Take
the lead frame's real drawing from the package house before you order the frames, and repeat the check with its
figures.

After ``make chip``, run ``python3 scripts/bond_diagram.py``. It reads the bond pads from the chip's final DEF
(``build/kupa_lec/final.def``, or ``--def``), numbers them in bond order, rewrites the generated block under "Pad
list" and draws the bond diagram (``runs/kupa_lec_bond.png``), with wires that break a limit in red. It exits with
an error when the DEF is missing or when any wire breaks a limit, and then leaves this document as it was. With the
end pads inside the runs, as the ring was first placed, ``tclk``'s wire reached 49.7 degrees and 3.20 mm and seven
supply pads' wires stood between 45.5 and 46.3 degrees.

.. image:: ../runs/kupa_lec_bond.png
   :width: 480

Pad list
--------

Pins are numbered counterclockwise seen from the top, starting at the north end of the west side: the west side
from north to south, the south side from west to east, the east side from south to north and the north side from
east to west. The bond order follows the pin numbers, and pin n is bonded to lead n. The instance names come from
the RTL, where their numbers follow the first plan's order and not the position, so the Pin column alone gives the
bond order.

.. Bond table begins here.

This block is generated by ``scripts/bond_diagram.py`` from the chip's final DEF, written by ``make chip``.
Coordinates are in um from the die centre, which is also the package centre, with x to the east and y to the
north.

.. list-table::
   :header-rows: 1

   * - Lead frame and limit
     - Value
   * - Package
     - QFN, 8.0 x 8.0 mm body, 56 leads
   * - Leads
     - 14 a side at 0.50 mm pitch, 0.25 mm wide, 0.40 mm long
   * - Lead-tip line
     - 3.60 mm from the package centre
   * - Die-attach pad
     - 4.5 x 4.5 mm
   * - Wire length
     - at most 3.0 mm
   * - Wire angle from the die edge's perpendicular
     - at most 45 degrees
   * - Longest wire
     - 2.905 mm
   * - Steepest wire
     - 44.5 degrees

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Instance
     - Cell (``sg13g2_``)
     - Signal
     - Direction
     - Bond pad (um)
     - Lead tip (um)
     - Wire (um)
     - Angle (deg)
   * - 1
     - west
     - ``u_pad_w05_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1528, 1214
     - -3600, 3250
     - 2905
     - 44.5
   * - 2
     - west
     - ``u_pad_w06_vss``
     - IOPadVss
     - VSS
     - supply
     - -1528, 942
     - -3600, 2750
     - 2749
     - 41.1
   * - 3
     - west
     - ``u_pad_w08_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1528, 672
     - -3600, 2250
     - 2604
     - 37.3
   * - 4
     - west
     - ``u_pad_w13_vss``
     - IOPadVss
     - VSS
     - supply
     - -1528, 400
     - -3600, 1750
     - 2472
     - 33.1
   * - 5
     - west
     - ``u_pad_w14_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1528, 130
     - -3600, 1250
     - 2355
     - 28.4
   * - 6
     - west
     - ``u_pad_w12_tdm_sin``
     - IOPadIn
     - ``tdm_sin``
     - in
     - -1528, -142
     - -3600, 750
     - 2255
     - 23.3
   * - 7
     - west
     - ``u_pad_w11_tdm_rin``
     - IOPadIn
     - ``tdm_rin``
     - in
     - -1528, -232
     - -3600, 250
     - 2127
     - 13.1
   * - 8
     - west
     - ``u_pad_w10_tdm_fsync``
     - IOPadIn
     - ``tdm_fsync``
     - in
     - -1528, -322
     - -3600, -250
     - 2073
     - 2.0
   * - 9
     - west
     - ``u_pad_w07_clk``
     - IOPadIn
     - ``clk``
     - in
     - -1528, -412
     - -3600, -750
     - 2099
     - 9.3
   * - 10
     - west
     - ``u_pad_w09_tdm_bclk``
     - IOPadIn
     - ``tdm_bclk``
     - in
     - -1528, -502
     - -3600, -1250
     - 2203
     - 19.9
   * - 11
     - west
     - ``u_pad_w03_tdm_rout``
     - IOPadOut16mA
     - ``tdm_rout``
     - out
     - -1528, -592
     - -3600, -1750
     - 2373
     - 29.2
   * - 12
     - west
     - ``u_pad_w02_tdm_sout``
     - IOPadOut16mA
     - ``tdm_sout``
     - out
     - -1528, -682
     - -3600, -2250
     - 2598
     - 37.1
   * - 13
     - west
     - ``u_pad_w04_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - -1528, -948
     - -3600, -2750
     - 2746
     - 41.0
   * - 14
     - west
     - ``u_pad_w01_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - -1528, -1214
     - -3600, -3250
     - 2905
     - 44.5
   * - 15
     - south
     - ``u_pad_s01_tclk``
     - IOPadIn
     - ``tclk``
     - in
     - -1214, -1528
     - -3250, -3600
     - 2905
     - 44.5
   * - 16
     - south
     - ``u_pad_s02_test_mode``
     - IOPadIn
     - ``test_mode``
     - in
     - -758, -1528
     - -2750, -3600
     - 2874
     - 43.9
   * - 17
     - south
     - ``u_pad_s03_scan_en``
     - IOPadIn
     - ``scan_en``
     - in
     - -668, -1528
     - -2250, -3600
     - 2607
     - 37.4
   * - 18
     - south
     - ``u_pad_s12_scan_in5``
     - IOPadIn
     - ``scan_in[5]``
     - in
     - -578, -1528
     - -1750, -3600
     - 2380
     - 29.5
   * - 19
     - south
     - ``u_pad_s11_scan_in4``
     - IOPadIn
     - ``scan_in[4]``
     - in
     - -488, -1528
     - -1250, -3600
     - 2207
     - 20.2
   * - 20
     - south
     - ``u_pad_s10_scan_in3``
     - IOPadIn
     - ``scan_in[3]``
     - in
     - -398, -1528
     - -750, -3600
     - 2101
     - 9.7
   * - 21
     - south
     - ``u_pad_s07_scan_in2``
     - IOPadIn
     - ``scan_in[2]``
     - in
     - -308, -1528
     - -250, -3600
     - 2072
     - 1.6
   * - 22
     - south
     - ``u_pad_s06_scan_in1``
     - IOPadIn
     - ``scan_in[1]``
     - in
     - -218, -1528
     - 250, -3600
     - 2124
     - 12.7
   * - 23
     - south
     - ``u_pad_s08_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - 22, -1528
     - 750, -3600
     - 2196
     - 19.4
   * - 24
     - south
     - ``u_pad_s09_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - 260, -1528
     - 1250, -3600
     - 2296
     - 25.6
   * - 25
     - south
     - ``u_pad_s04_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 498, -1528
     - 1750, -3600
     - 2420
     - 31.1
   * - 26
     - south
     - ``u_pad_s05_vss``
     - IOPadVss
     - VSS
     - supply
     - 736, -1528
     - 2250, -3600
     - 2566
     - 36.2
   * - 27
     - south
     - ``u_pad_s13_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 976, -1528
     - 2750, -3600
     - 2728
     - 40.6
   * - 28
     - south
     - ``u_pad_s14_vss``
     - IOPadVss
     - VSS
     - supply
     - 1214, -1528
     - 3250, -3600
     - 2905
     - 44.5
   * - 29
     - east
     - ``u_pad_e01_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 1528, -1214
     - 3600, -3250
     - 2905
     - 44.5
   * - 30
     - east
     - ``u_pad_e02_vss``
     - IOPadVss
     - VSS
     - supply
     - 1528, -876
     - 3600, -2750
     - 2793
     - 42.1
   * - 31
     - east
     - ``u_pad_e05_scan_out3``
     - IOPadOut16mA
     - ``scan_out[3]``
     - out
     - 1528, -540
     - 3600, -2250
     - 2686
     - 39.5
   * - 32
     - east
     - ``u_pad_e04_scan_out4``
     - IOPadOut16mA
     - ``scan_out[4]``
     - out
     - 1528, -450
     - 3600, -1750
     - 2445
     - 32.1
   * - 33
     - east
     - ``u_pad_e03_scan_out5``
     - IOPadOut16mA
     - ``scan_out[5]``
     - out
     - 1528, -360
     - 3600, -1250
     - 2254
     - 23.2
   * - 34
     - east
     - ``u_pad_e06_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - 1528, -192
     - 3600, -750
     - 2145
     - 15.1
   * - 35
     - east
     - ``u_pad_e07_vss``
     - IOPadVss
     - VSS
     - supply
     - 1528, -22
     - 3600, -250
     - 2084
     - 6.3
   * - 36
     - east
     - ``u_pad_e08_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - 1528, 146
     - 3600, 250
     - 2074
     - 2.9
   * - 37
     - east
     - ``u_pad_e09_scan_in0``
     - IOPadIn
     - ``scan_in[0]``
     - in
     - 1528, 314
     - 3600, 750
     - 2117
     - 11.9
   * - 38
     - east
     - ``u_pad_e12_scan_out0``
     - IOPadOut16mA
     - ``scan_out[0]``
     - out
     - 1528, 404
     - 3600, 1250
     - 2237
     - 22.2
   * - 39
     - east
     - ``u_pad_e11_scan_out1``
     - IOPadOut16mA
     - ``scan_out[1]``
     - out
     - 1528, 494
     - 3600, 1750
     - 2422
     - 31.2
   * - 40
     - east
     - ``u_pad_e10_scan_out2``
     - IOPadOut16mA
     - ``scan_out[2]``
     - out
     - 1528, 584
     - 3600, 2250
     - 2658
     - 38.8
   * - 41
     - east
     - ``u_pad_e14_vss``
     - IOPadVss
     - VSS
     - supply
     - 1528, 900
     - 3600, 2750
     - 2778
     - 41.8
   * - 42
     - east
     - ``u_pad_e13_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 1528, 1214
     - 3600, 3250
     - 2905
     - 44.5
   * - 43
     - north
     - ``u_pad_n02_vss``
     - IOPadVss
     - VSS
     - supply
     - 1214, 1528
     - 3250, 3600
     - 2905
     - 44.5
   * - 44
     - north
     - ``u_pad_n01_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 968, 1528
     - 2750, 3600
     - 2733
     - 40.7
   * - 45
     - north
     - ``u_pad_n04_vss``
     - IOPadVss
     - VSS
     - supply
     - 720, 1528
     - 2250, 3600
     - 2575
     - 36.4
   * - 46
     - north
     - ``u_pad_n03_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 474, 1528
     - 1750, 3600
     - 2433
     - 31.6
   * - 47
     - north
     - ``u_pad_n07_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - 228, 1528
     - 1250, 3600
     - 2310
     - 26.3
   * - 48
     - north
     - ``u_pad_n14_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - -18, 1528
     - 750, 3600
     - 2209
     - 20.4
   * - 49
     - north
     - ``u_pad_n13_irq_n``
     - IOPadOut16mA
     - ``irq_n``
     - out
     - -266, 1528
     - 250, 3600
     - 2135
     - 14.0
   * - 50
     - north
     - ``u_pad_n12_rst_n``
     - IOPadIn
     - ``rst_n``
     - in
     - -356, 1528
     - -250, 3600
     - 2074
     - 2.9
   * - 51
     - north
     - ``u_pad_n08_spi_miso``
     - IOPadOut16mA
     - ``spi_miso``
     - out
     - -446, 1528
     - -750, 3600
     - 2094
     - 8.4
   * - 52
     - north
     - ``u_pad_n11_spi_mosi``
     - IOPadIn
     - ``spi_mosi``
     - in
     - -536, 1528
     - -1250, 3600
     - 2191
     - 19.0
   * - 53
     - north
     - ``u_pad_n10_spi_cs_n``
     - IOPadIn
     - ``spi_cs_n``
     - in
     - -626, 1528
     - -1750, 3600
     - 2357
     - 28.5
   * - 54
     - north
     - ``u_pad_n09_spi_sclk``
     - IOPadIn
     - ``spi_sclk``
     - in
     - -716, 1528
     - -2250, 3600
     - 2578
     - 36.5
   * - 55
     - north
     - ``u_pad_n05_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -964, 1528
     - -2750, 3600
     - 2735
     - 40.8
   * - 56
     - north
     - ``u_pad_n06_vss``
     - IOPadVss
     - VSS
     - supply
     - -1214, 1528
     - -3250, 3600
     - 2905
     - 44.5

.. Bond table ends here.

Kupa-LEC-64 lead frame
----------------------

Kupa-LEC-64 (``kupa_lec64``) keeps this ring: the same 56 pads on the same sides in the same order, the same 420 um
of ring on each side of the partition, end pads level with the partition's corners, and pin n bonded to lead n, so
lead n carries the same signal on both parts. Its partition is about 2,030 um square, so the die is about 2,870 um
square. The bond pads' centres then stand 1,330 um from the die centre (half the die less 70 um of seal-ring margin
and half a bond pad), and the end pads' centres 1,015 um along the side from it.

The wire to a corner lead is the longest and the steepest on its side. For a lead-tip line at distance t from the
centre and a corner lead at distance c along the side, it runs t - 1,330 um across and c - 1,015 um along:

.. list-table::
   :header-rows: 1

   * - Lead frame
     - Lead-tip line t
     - Corner lead c
     - Corner wire
     - Next wire
   * - 8 x 8 mm, 14 leads a side at 0.5 mm pitch (Kupa-LEC)
     - 3.60 mm
     - 3.25 mm
     - 3.19 mm at 44.6 degrees
     - about 2.96 mm at 39.8 degrees
   * - 7 x 7 mm, 14 leads a side at 0.4 mm pitch
     - about 3.10 mm
     - 2.60 mm
     - 2.38 mm at 41.8 degrees
     - about 2.22 mm at 37.2 degrees

The next wire assumes that the second pad of a side stands one thirteenth of the partition's side further in, as
with evenly spread pads. The middle wires of the 7 x 7 mm frame are about 1.77 mm long.

Kupa-LEC's 8 x 8 mm frame does not serve, because its 14 leads a side span 6.5 mm, more than twice the smaller die,
and each of the eight corner wires exceeds the 3.0 mm limit by about 0.2 mm, at an angle within 0.5 degrees of the
45 degree limit. A wider ring to bring the pads closer to the leads would waste the area that the smaller macros
save. The 7 x 7 mm frame at 0.4 mm pitch keeps every wire under 2.4 mm and 42 degrees. For a partition side between
1,950 and 2,100 um the corner wire stays between 2.43 and 2.33 mm at 41.9 degrees at most, so the outline's final
value does not change the choice. The line card changes its footprint but not its schematic.

The lead-tip line of about 3.1 mm is a 7 mm body less leads about 0.4 mm long. Take the frame's drawing from the
package house, with its tip line, lead width and die-attach pad, and repeat the check with its figures. The bond
diagram of Kupa-LEC-64 is drawn and checked on this frame with the limits of section "Bonding". Run
``python3 scripts/bond_diagram.py --chip kupa_lec64``, which reads the final DEF of ``kupa_lec64`` and rewrites the
block below as it does the one under "Pad list".

.. Kupa-LEC-64 bond table begins here.

This block is generated by ``scripts/bond_diagram.py`` from the chip's final DEF, written by ``make chip64``.
Coordinates are in um from the die centre, which is also the package centre, with x to the east and y to the
north.

.. list-table::
   :header-rows: 1

   * - Lead frame and limit
     - Value
   * - Package
     - QFN, 7.0 x 7.0 mm body, 56 leads
   * - Leads
     - 14 a side at 0.40 mm pitch, 0.20 mm wide, 0.40 mm long
   * - Lead-tip line
     - 3.10 mm from the package centre
   * - Die-attach pad
     - 5.1 x 5.1 mm
   * - Wire length
     - at most 3.0 mm
   * - Wire angle from the die edge's perpendicular
     - at most 45 degrees
   * - Longest wire
     - 2.397 mm
   * - Steepest wire
     - 42.0 degrees

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Instance
     - Cell (``sg13g2_``)
     - Signal
     - Direction
     - Bond pad (um)
     - Lead tip (um)
     - Wire (um)
     - Angle (deg)
   * - 1
     - west
     - ``u_pad_w05_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1319, 1003
     - -3100, 2600
     - 2392
     - 41.9
   * - 2
     - west
     - ``u_pad_w06_vss``
     - IOPadVss
     - VSS
     - supply
     - -1319, 871
     - -3100, 2200
     - 2222
     - 36.7
   * - 3
     - west
     - ``u_pad_w08_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1319, 739
     - -3100, 1800
     - 2073
     - 30.8
   * - 4
     - west
     - ``u_pad_w13_vss``
     - IOPadVss
     - VSS
     - supply
     - -1319, 608
     - -3100, 1400
     - 1949
     - 24.0
   * - 5
     - west
     - ``u_pad_w14_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -1319, 476
     - -3100, 1000
     - 1856
     - 16.4
   * - 6
     - west
     - ``u_pad_w12_tdm_sin``
     - IOPadIn
     - ``tdm_sin``
     - in
     - -1319, 344
     - -3100, 600
     - 1799
     - 8.2
   * - 7
     - west
     - ``u_pad_w11_tdm_rin``
     - IOPadIn
     - ``tdm_rin``
     - in
     - -1319, 254
     - -3100, 200
     - 1782
     - 1.7
   * - 8
     - west
     - ``u_pad_w10_tdm_fsync``
     - IOPadIn
     - ``tdm_fsync``
     - in
     - -1319, 164
     - -3100, -200
     - 1818
     - 11.6
   * - 9
     - west
     - ``u_pad_w07_clk``
     - IOPadIn
     - ``clk``
     - in
     - -1319, 74
     - -3100, -600
     - 1904
     - 20.7
   * - 10
     - west
     - ``u_pad_w09_tdm_bclk``
     - IOPadIn
     - ``tdm_bclk``
     - in
     - -1319, -16
     - -3100, -1000
     - 2035
     - 28.9
   * - 11
     - west
     - ``u_pad_w03_tdm_rout``
     - IOPadOut16mA
     - ``tdm_rout``
     - out
     - -1319, -106
     - -3100, -1400
     - 2201
     - 36.0
   * - 12
     - west
     - ``u_pad_w02_tdm_sout``
     - IOPadOut16mA
     - ``tdm_sout``
     - out
     - -1319, -196
     - -3100, -1800
     - 2397
     - 42.0
   * - 13
     - west
     - ``u_pad_w04_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - -1319, -600
     - -3100, -2200
     - 2394
     - 41.9
   * - 14
     - west
     - ``u_pad_w01_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - -1319, -1004
     - -3100, -2600
     - 2391
     - 41.9
   * - 15
     - south
     - ``u_pad_s01_tclk``
     - IOPadIn
     - ``tclk``
     - in
     - -1004, -1319
     - -2600, -3100
     - 2391
     - 41.9
   * - 16
     - south
     - ``u_pad_s02_test_mode``
     - IOPadIn
     - ``test_mode``
     - in
     - -884, -1319
     - -2200, -3100
     - 2214
     - 36.5
   * - 17
     - south
     - ``u_pad_s03_scan_en``
     - IOPadIn
     - ``scan_en``
     - in
     - -794, -1319
     - -1800, -3100
     - 2045
     - 29.5
   * - 18
     - south
     - ``u_pad_s12_scan_in5``
     - IOPadIn
     - ``scan_in[5]``
     - in
     - -704, -1319
     - -1400, -3100
     - 1912
     - 21.3
   * - 19
     - south
     - ``u_pad_s11_scan_in4``
     - IOPadIn
     - ``scan_in[4]``
     - in
     - -614, -1319
     - -1000, -3100
     - 1822
     - 12.2
   * - 20
     - south
     - ``u_pad_s10_scan_in3``
     - IOPadIn
     - ``scan_in[3]``
     - in
     - -524, -1319
     - -600, -3100
     - 1783
     - 2.4
   * - 21
     - south
     - ``u_pad_s07_scan_in2``
     - IOPadIn
     - ``scan_in[2]``
     - in
     - -434, -1319
     - -200, -3100
     - 1796
     - 7.5
   * - 22
     - south
     - ``u_pad_s06_scan_in1``
     - IOPadIn
     - ``scan_in[1]``
     - in
     - -344, -1319
     - 200, -3100
     - 1862
     - 17.0
   * - 23
     - south
     - ``u_pad_s08_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - -119, -1319
     - 600, -3100
     - 1921
     - 22.0
   * - 24
     - south
     - ``u_pad_s09_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - 105, -1319
     - 1000, -3100
     - 1993
     - 26.7
   * - 25
     - south
     - ``u_pad_s04_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 330, -1319
     - 1400, -3100
     - 2078
     - 31.0
   * - 26
     - south
     - ``u_pad_s05_vss``
     - IOPadVss
     - VSS
     - supply
     - 554, -1319
     - 1800, -3100
     - 2174
     - 35.0
   * - 27
     - south
     - ``u_pad_s13_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 779, -1319
     - 2200, -3100
     - 2278
     - 38.6
   * - 28
     - south
     - ``u_pad_s14_vss``
     - IOPadVss
     - VSS
     - supply
     - 1003, -1319
     - 2600, -3100
     - 2392
     - 41.9
   * - 29
     - east
     - ``u_pad_e01_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 1319, -1004
     - 3100, -2600
     - 2391
     - 41.9
   * - 30
     - east
     - ``u_pad_e02_vss``
     - IOPadVss
     - VSS
     - supply
     - 1319, -860
     - 3100, -2200
     - 2229
     - 37.0
   * - 31
     - east
     - ``u_pad_e05_scan_out3``
     - IOPadOut16mA
     - ``scan_out[3]``
     - out
     - 1319, -717
     - 3100, -1800
     - 2084
     - 31.3
   * - 32
     - east
     - ``u_pad_e04_scan_out4``
     - IOPadOut16mA
     - ``scan_out[4]``
     - out
     - 1319, -627
     - 3100, -1400
     - 1942
     - 23.5
   * - 33
     - east
     - ``u_pad_e03_scan_out5``
     - IOPadOut16mA
     - ``scan_out[5]``
     - out
     - 1319, -537
     - 3100, -1000
     - 1840
     - 14.6
   * - 34
     - east
     - ``u_pad_e06_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - 1319, -384
     - 3100, -600
     - 1794
     - 6.9
   * - 35
     - east
     - ``u_pad_e07_vss``
     - IOPadVss
     - VSS
     - supply
     - 1319, -232
     - 3100, -200
     - 1781
     - 1.0
   * - 36
     - east
     - ``u_pad_e08_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - 1319, -79
     - 3100, 200
     - 1803
     - 8.9
   * - 37
     - east
     - ``u_pad_e09_scan_in0``
     - IOPadIn
     - ``scan_in[0]``
     - in
     - 1319, 73
     - 3100, 600
     - 1857
     - 16.5
   * - 38
     - east
     - ``u_pad_e12_scan_out0``
     - IOPadOut16mA
     - ``scan_out[0]``
     - out
     - 1319, 163
     - 3100, 1000
     - 1968
     - 25.2
   * - 39
     - east
     - ``u_pad_e11_scan_out1``
     - IOPadOut16mA
     - ``scan_out[1]``
     - out
     - 1319, 253
     - 3100, 1400
     - 2118
     - 32.8
   * - 40
     - east
     - ``u_pad_e10_scan_out2``
     - IOPadOut16mA
     - ``scan_out[2]``
     - out
     - 1319, 343
     - 3100, 1800
     - 2301
     - 39.3
   * - 41
     - east
     - ``u_pad_e14_vss``
     - IOPadVss
     - VSS
     - supply
     - 1319, 673
     - 3100, 2200
     - 2346
     - 40.6
   * - 42
     - east
     - ``u_pad_e13_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 1319, 1003
     - 3100, 2600
     - 2392
     - 41.9
   * - 43
     - north
     - ``u_pad_n02_vss``
     - IOPadVss
     - VSS
     - supply
     - 1003, 1319
     - 2600, 3100
     - 2392
     - 41.9
   * - 44
     - north
     - ``u_pad_n01_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 878, 1319
     - 2200, 3100
     - 2218
     - 36.6
   * - 45
     - north
     - ``u_pad_n04_vss``
     - IOPadVss
     - VSS
     - supply
     - 753, 1319
     - 1800, 3100
     - 2066
     - 30.5
   * - 46
     - north
     - ``u_pad_n03_vdd``
     - IOPadVdd
     - VDD
     - supply
     - 629, 1319
     - 1400, 3100
     - 1941
     - 23.4
   * - 47
     - north
     - ``u_pad_n07_iovdd``
     - IOPadIOVdd
     - IOVDD
     - supply
     - 504, 1319
     - 1000, 3100
     - 1849
     - 15.6
   * - 48
     - north
     - ``u_pad_n14_iovss``
     - IOPadIOVss
     - IOVSS
     - supply
     - 379, 1319
     - 600, 3100
     - 1795
     - 7.1
   * - 49
     - north
     - ``u_pad_n13_irq_n``
     - IOPadOut16mA
     - ``irq_n``
     - out
     - 254, 1319
     - 200, 3100
     - 1782
     - 1.7
   * - 50
     - north
     - ``u_pad_n12_rst_n``
     - IOPadIn
     - ``rst_n``
     - in
     - 164, 1319
     - -200, 3100
     - 1818
     - 11.6
   * - 51
     - north
     - ``u_pad_n08_spi_miso``
     - IOPadOut16mA
     - ``spi_miso``
     - out
     - 74, 1319
     - -600, 3100
     - 1904
     - 20.7
   * - 52
     - north
     - ``u_pad_n11_spi_mosi``
     - IOPadIn
     - ``spi_mosi``
     - in
     - -16, 1319
     - -1000, 3100
     - 2035
     - 28.9
   * - 53
     - north
     - ``u_pad_n10_spi_cs_n``
     - IOPadIn
     - ``spi_cs_n``
     - in
     - -106, 1319
     - -1400, 3100
     - 2201
     - 36.0
   * - 54
     - north
     - ``u_pad_n09_spi_sclk``
     - IOPadIn
     - ``spi_sclk``
     - in
     - -196, 1319
     - -1800, 3100
     - 2397
     - 42.0
   * - 55
     - north
     - ``u_pad_n05_vdd``
     - IOPadVdd
     - VDD
     - supply
     - -600, 1319
     - -2200, 3100
     - 2394
     - 41.9
   * - 56
     - north
     - ``u_pad_n06_vss``
     - IOPadVss
     - VSS
     - supply
     - -1004, 1319
     - -2600, 3100
     - 2391
     - 41.9

.. Kupa-LEC-64 bond table ends here.
