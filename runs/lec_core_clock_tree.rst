Clock tree of lec_core
======================

The first tree built by OpenROAD's default settings gave the clk domain 3.40 to 4.47 ns of insertion at the slow
corner, measured at the partition's ``clk`` port, against the specification's cap of 3.5 ns from the chip's pad.
The figures below come from scratch runs of ``flow/lec_core/cts.tcl`` on the placed and stitched database
(``build/cts_*``), with parasitics estimated from placement, at the slow corner (slow_1p08V_125C). Each figure is the
latency of the active edge at every clk register and SRAM clock pin, as ``/opt/signoff/sdc.tcl`` measures it.

Cause
-----

Three things made the tree long and uneven:

* The tree was estimated with the platform's average clock wire (2.49 ohm/um), and buffers were spaced 150 um
  apart, so a path across the 2.4 mm core took up to 26 buffers.
* The builder gave the nine SRAMs a macro tree of their own, clocked 0.3 to 0.5 ns apart from their read registers.
* It balanced the ungated registers against the lane branch with 17 delay buffers, which overshot by 0.6 ns, while
  the channel-unit branch stayed early.

The report of the latest register showed the delay chain ahead of the ungated branch::

    ^ u_clkmux_clk.u_cell/X (sg13g2_mux2_2)      0.62
    ^ delaybuf_12_clk/X (sg13g2_buf_16)          0.84
    ...
    ^ delaybuf_28_clk/X (sg13g2_buf_16)          2.43
    ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)        2.53

Fix
---

* The clock is routed on Metal4 and Metal5 (0.63 to 0.68 ohm/um) and estimated on Metal4.
* Buffers are 800 um apart, and leaf clusters have at most 7 sinks and a diameter of 150 um.
* The SRAM clock pins are taken off before the tree is built and hung on the leaf net of their own read register
  afterwards, which leaves room for the eighth sink.
* After the tree, the stage measures the mean latency of the lane, channel-unit and ungated branches and takes
  delay buffers out of, or adds buffers to, the two shorter branches until each is within 0.1 ns of the lane
  branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffer distance, um
     - Cluster diameter, um
     - Insertion, ns
     - Spread, ns
   * - default settings
     - 150
     - 60
     - 3.40 to 4.47
     - 1.07
   * - Metal4 clock wire
     - 300
     - 60
     - 2.50 to 3.62
     - 1.12
   * - Metal4 clock wire
     - 500
     - 60
     - 2.26 to 3.23
     - 0.97
   * - SRAMs on their leaves, branches balanced
     - 500
     - 60
     - 2.18 to 2.79
     - 0.61
   * - same
     - 800
     - 100
     - 2.01 to 2.62
     - 0.61
   * - same
     - 1200
     - 100
     - 1.95 to 2.63
     - 0.68
   * - same, taken
     - 800
     - 150
     - 2.01 to 2.50
     - 0.49

The spread left is inside the lane branch, which spans the whole core. These are placement estimates. The spread
on extracted routes is reported by the flat timing script, which also adds the pad and the chip-level wire to the
insertion.

The builder's first level below some roots drives 16 buffers, twice Liberty's fanout limit of 8. Sign-off found
four such nets on the routed design, and the repair stage on the routes (``flow/lec_core/eco.tcl``) splits each
into groups of 8 loads behind buffers of their own, so every load gains the same delay.

Region trees
------------

The routed tree of the first full pass missed the insertion and skew caps by far: the flat timing script read
3.93 ns of CLK insertion from the ``clk`` pad and 1.31 ns of skew, against 2.01 to 2.50 ns at placement, and TCLK at
the chain ends 4.53 to 5.43 ns. The latest register's path showed a leaf buffer 1.29 ns behind its driver::

    ^ clkbuf_7_66__f_clk_lane/X (sg13g2_buf_16)     0.193   12.947   (0.836 pF)
    ^ clkbuf_leaf_337_clk_lane/X (sg13g2_buf_16)    1.289   14.236
    ^ g_lane[1].u_lane/hist_read_q[9]_reg/CLK

The builder had grown one H-tree over all 3,628 lane sinks. With 800 um between buffers, the buffers of levels 5 to 7
stood beside their level 4 parent, and 74 nets ran from a buffer in one channel to leaves in another: the net above
sat in channel L at y = 870 um and fed leaves in channel U at y = 1,560 um. No clock wire can cross an SRAM row, so
the router took it west through channel V and back, about 3.3 mm (2.8 kohm). The tclk input had the resizer's
smallest buffers (1.07 ns on a buf_1 with 0.2 pF), so TCLK reached the muxes 2.3 ns after the pin.

The stage now splits the lane branch before the tree is built. A trunk buffer beside the lane gate feeds one buffer at
the centre of each region's sinks (channel U 1,397, channel L 985, channel V with the hub 1,246), the east ones
through a repeater in channel V, and the builder is given only the region nets. The ungated registers get a trunk
buffer of their own, which takes two buffer levels out of the gates' path. Clock nets over eight loads are split
right after the tree, so the balancing that follows sees them. The tclk repair buffers are replaced by a buf_16 at the
pin and one at the muxes.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - First pass (commit 0d512bb)
     - Region trees (commit c9172ee)
   * - Placement estimate, CLK latency at the partition
     - 2.01 to 2.50 ns
     - 2.20 to 2.45 ns
   * - Global route overflow
     - 7 gcells
     - 0
   * - CLK insertion from the pad, flat
     - 3.93 ns
     - 3.19 ns
   * - CLK skew, flat
     - 1.31 ns
     - 0.41 ns
   * - TCLK insertion at the chain ends, flat
     - 4.53 to 5.43 ns
     - 3.49 to 3.53 ns
   * - Worst shift output (``scan_out``, ``irq_n``), flat
     - -0.95 ns
     - +0.29 ns

Flat figures are from ``make flat-timing`` on the sign-off runs of both levels of commit c9172ee; the runs of commit
68135a2 gave 3.19 ns, 0.41 ns and 3.49 to 3.53 ns. Sign-off's own clock check of the partition still finds one clock pin
at 182 ps against 150 ps at the typical corner (a hub register on a level-4 net 545 um wide) and port-register skew
in shift of 1.62 ns against 1.5 ns, because the SCLK and BCLK trees reach their registers 1.3 to 1.6 ns before the CLK
trees do, and in shift all of them run on TCLK. The repair stage of commit 68135a2 buffers that clock pin; the port
skew is still open.
