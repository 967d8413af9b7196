Kupa-LEC integration
====================

Kupa-LEC is a 3,267 um square die (10,673,289 um2) in IHP SG13G2, made for a 56-lead QFN. The die holds the core
partition ``lec_core``, 2,426.76 um square with its lower left corner at (420, 420), inside a ring of 56 pads with a
70 um bond pad on the outer edge of each pad and the kit's seal ring around them. These notes give you what you need
to build the board and the package around it.

Every measured figure in these notes comes from the release run of commit 9b4f522, called the release run below. It
was one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` on a clean checkout with an empty build folder. It
built both levels to GDS and ran ``signoff run signoff/lec_core.toml`` and ``signoff run signoff/kupa_lec.toml`` with
``--record`` (the partition sign-off and the chip sign-off below). Then it ran the project's own checks on their
results (``make flat-timing ir-em utilization scan-shift four-state idle-power``), and last both sign-offs again with
``--release``. Its summary gives the verdicts below. The last row is the flat timing script of commit 4392c97, run
afterwards on the same sign-off results.

.. list-table:: Verdicts of the release run and of the fixed flat timing script
   :header-rows: 1

   * - Step
     - Verdict
   * - Partition sign-off
     - ``SIGNOFF PASS lec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record``
   * - Chip sign-off
     - ``SIGNOFF PASS kupa_lec: 29 passed; not applicable: lock, frozen, rebuilt, faults, record``
   * - Flat timing
     - ``flat_timing: FAIL shift/slow did not finish (see build/checks/flat_timing/shift_slow.log)``
   * - IR drop and current density
     - ``ir_em: PASS``
   * - Utilization
     - ``utilization: PASS``
   * - Scan shift
     - ``scan_shift: PASS``
   * - Four-state simulation
     - ``four_state: PASS``
   * - Idle power
     - ``idle_power: PASS``
   * - Partition sign-off, release bars
     - ``SIGNOFF PASS lec_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults``
   * - Chip sign-off, release bars
     - ``SIGNOFF PASS kupa_lec: 30 passed; not applicable: lock, frozen, rebuilt, faults``
   * - Flat timing, script of commit 4392c97 on the release run's results
     - PASS in four of four runs, every row of the summary within its limit

Both levels are signed off by ``signoff`` in the release run, at the record and the release bars. Every own check of
the run passed except flat timing, whose ``sta`` session for shift mode at the slow corner crashed while the script
traced the chain ends. The defect was in the script and is fixed in commit 4392c97. A clean-checkout ``make signoff``
of commit 4392c97 then gave the same results, with every step passing, flat timing included (section "Flat timing in
one run"). The flat figures of shift mode at the slow corner below come
from the fixed script. The other flat figures are the same in the release run and in the fixed script's runs.

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff/lec_core`` and ``build/handoff/kupa_lec``, with
``build/handoff/manifest.csv``. Each manifest row gives the file, its level, view, corner and mode, its source, size
and SHA-256, the commit that built it and the verdict of that level's last sign-off. The script stops when a view is
missing or empty, when a file that the last sign-off read has changed since, when a netlist was not written with its
database or a Liberty view is older than it, and when the chip's GDS does not read in KLayout as one top cell
``kupa_lec`` holding the partition, 56 pads, 56 bond pads and the seal ring. That the partition's LEF pins match its
GDS pins is shown by the chip's LVS at sign-off, which takes the partition's ports from its GDS.

On the release run's build folder ``make handoff`` wrote the 25 views below. Every manifest row names commit 9b4f522
and the verdict PASS. That verdict is the level's sign-off alone and does not cover the project's own checks.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - How it is made
   * - Partition layout
     - ``lec_core.gds``
     - 73.3 MB
     - the routed, repaired and filled database, streamed by KLayout with the kit's cell and SRAM layouts
   * - Partition abstract
     - ``lec_core.lef``
     - 17.6 kB
     - ``write_abstract_lef`` on the final database, its blockages clipped to the outline, with each pin's gate and
       diffusion area from the cells on its net (``flow/common/lef_antenna.py``)
   * - Partition timing
     - ``lec_core_slow.lib``, ``lec_core_typ.lib``, ``lec_core_fast.lib``, and one per corner and mode
       (``lec_core_slow_func.lib``, ``lec_core_slow_shift.lib`` and so on)
     - 34.3 kB each, 19.2 kB per mode
     - ``write_timing_model`` at each corner in a session of its own, once with the ``func`` and once with the
       ``shift`` constraints. The shift view's arcs, all on ``tclk``, are then added to the functional view, whose
       own arcs stay as written.
   * - Partition netlist
     - ``lec_core.v``, ``lec_core_pg.v``
     - 14.1 MB, 18.4 MB
     - ``write_verilog`` of the final database, without and with supply pins
   * - Partition parasitics
     - ``lec_core_slow.spef``, ``lec_core_typ.spef``, ``lec_core_fast.spef``
     - 60.1 MB each
     - the partition sign-off's extraction at each corner
   * - Partition constraints
     - ``lec_core_func.sdc``, ``lec_core_shift.sdc``
     - 4.9 kB, 2.7 kB
     - the partition's port budgets, derived in the specification
   * - Chip layout
     - ``kupa_lec.gds``
     - 172.8 MB
     - the chip's routed database with the pad, bond pad and partition layouts, the kit's seal ring and fill
   * - Chip netlist
     - ``kupa_lec.v``
     - 6.6 kB
     - ``write_verilog`` of the chip's database, with the pads and the partition, without corner, bond pad and
       filler cells
   * - Chip parasitics
     - ``kupa_lec_slow.spef``, ``kupa_lec_typ.spef``, ``kupa_lec_fast.spef``
     - 21.2 kB each
     - the chip sign-off's extraction of the top-level routes at each corner
   * - Chip constraints
     - ``kupa_lec_func.sdc``, ``kupa_lec_shift.sdc``
     - 4.5 kB, 2.7 kB
     - the board windows at the package pins

The corners are slow (1.08 V core, 3.0 V I/O, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V,
-40 C). Nothing instantiates the chip, so it has no abstract or Liberty view. The partition's SDC files read a script
of the sign-off installation (``/opt/signoff/sdc.tcl``) that refers each port delay to the mean clock arrival at the
partition's registers, so a tool without that file stops there.

Pins and bond order
-------------------

.. image:: ../runs/lec_core_floorplan.png
   :alt: Floorplan of lec_core with its SRAM macros, standard-cell channels and pin groups

The picture shows ``lec_core`` from the final DEF of the release run of commit 4392c97 (section "Flat timing in one
run"), drawn by ``make floorplan-image``. You can see each SRAM with its instance name, size, orientation and signal
pin edge, the standard-cell area of the hub and channels U, L and V in green, and each group of partition pins with
its layer and its ports in order along the edge. The specification gives the lane in each channel (section
"Floorplan"), and the signal pads on each side of the die connect to the pin group on the same side.

Pins are numbered counterclockwise seen from the top, from the north end of the west side, and pin n is bonded to
lead n. Each bond pad is 70 um square, centred 105 um in from the die edge. The pad centres along each side are in
the pad ring document, section "Pad list", and the bond diagram with its wire length and angle limits in section
"Bonding". Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The order below is that of the chip
layout in the release run.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Side
     - Signal
     - Direction
     - Pad cell
     - Timed on
   * - 6
     - west
     - ``tdm_sin``
     - in
     - IOPadIn
     - BCLK
   * - 7
     - west
     - ``tdm_rin``
     - in
     - IOPadIn
     - BCLK
   * - 8
     - west
     - ``tdm_fsync``
     - in
     - IOPadIn
     - BCLK
   * - 9
     - west
     - ``clk``
     - in
     - IOPadIn
     - clock
   * - 10
     - west
     - ``tdm_bclk``
     - in
     - IOPadIn
     - clock
   * - 11
     - west
     - ``tdm_rout``
     - out
     - IOPadOut16mA
     - BCLK
   * - 12
     - west
     - ``tdm_sout``
     - out
     - IOPadOut16mA
     - BCLK
   * - 15
     - south
     - ``tclk``
     - in
     - IOPadIn
     - clock
   * - 16
     - south
     - ``test_mode``
     - in
     - IOPadIn
     - static
   * - 17
     - south
     - ``scan_en``
     - in
     - IOPadIn
     - static
   * - 18 to 22
     - south
     - ``scan_in[5]`` to ``scan_in[1]``
     - in
     - IOPadIn
     - TCLK
   * - 31, 32, 33
     - east
     - ``scan_out[3]``, ``scan_out[4]``, ``scan_out[5]``
     - out
     - IOPadOut16mA
     - TCLK
   * - 37
     - east
     - ``scan_in[0]``
     - in
     - IOPadIn
     - TCLK
   * - 38, 39, 40
     - east
     - ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]``
     - out
     - IOPadOut16mA
     - TCLK
   * - 49
     - north
     - ``irq_n``
     - out
     - IOPadOut16mA
     - asynchronous level
   * - 50
     - north
     - ``rst_n``
     - in
     - IOPadIn
     - asynchronous
   * - 51
     - north
     - ``spi_miso``
     - out
     - IOPadOut16mA
     - SCLK
   * - 52
     - north
     - ``spi_mosi``
     - in
     - IOPadIn
     - SCLK
   * - 53
     - north
     - ``spi_cs_n``
     - in
     - IOPadIn
     - SCLK
   * - 54
     - north
     - ``spi_sclk``
     - in
     - IOPadIn
     - clock

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Pad cell
     - Pins
   * - VDD, core 1.2 V
     - IOPadVdd
     - 1, 3, 5 (west), 25, 27 (south), 29, 42 (east), 44, 46, 55 (north)
   * - VSS, core ground
     - IOPadVss
     - 2, 4 (west), 26, 28 (south), 30, 35, 41 (east), 43, 45, 56 (north)
   * - IOVDD, I/O 3.3 V
     - IOPadIOVdd
     - 14, 23, 36, 47
   * - IOVSS, I/O ground
     - IOPadIOVss
     - 13, 24, 34, 48

Supplies
--------

The I/O supplies run in the pads' own rails, which join by abutment through pads, fillers and corners, so one IOVDD
and one IOVSS pad on each side feed one ring. The core supply takes this path from the pads to the cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shape
   * - Pad strap
     - TopMetal1 or TopMetal2
     - 30 um from each VDD and VSS pad to its own ring segment, joined by TopVia2 arrays
   * - Core ring
     - TopMetal2 on the north and south sides, TopMetal1 on the east and west sides
     - 20 um per net, 5 um between the nets, 10 um from the partition
   * - Chip straps
     - TopMetal2, horizontal
     - 10 um wide, VDD and VSS alternating every 30 um from ring to ring across the partition
   * - Partition pins
     - TopMetal1, vertical
     - 4 um straps, VDD and VSS alternating every 25 um (147 VDD and 144 VSS pin shapes in the release run's
       partition sign-off), met by the chip straps through TopVia2
   * - Inside the partition
     - Metal5 and Metal1
     - Metal5 straps over the upright SRAMs, via stacks from TopMetal1 to the turned SRAMs' Metal4 pins, Metal1
       rails under the cells

The SRAMs' VDDARRAY! joins VDD. No signal runs over the partition, and the signals between pads and partition use
Metal2 to Metal5. The static drop is shared as 2% of 1.2 V inside the partition and 1% from the pads to its pins
(section "Power" below gives the figures).

Clocks
------

The four clocks are asynchronous to each other. Setup uncertainty is 3% of the period and hold uncertainty 50 ps.
Insertion inside the partition is measured from the partition's pin, and at the chip from the package pin. Flat
timing gives the late, derated arrival of the rising edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Mode
     - Insertion budget
     - Measured, slow corner
     - Run
   * - ``clk``
     - 9
     - 90.112 MHz (11.097 ns)
     - func
     - 3.5 ns from the package pin, skew 0.6 ns
     - 3.28 ns, skew 0.28 ns over every register and SRAM clock pin (fast corner 1.47 ns, 0.25 ns)
     - release run, flat timing
   * - ``tdm_bclk``
     - 10
     - 2.048 MHz (488.281 ns)
     - func
     - 3.0 ns to the port registers
     - 0.88 ns mean and 1.05 ns latest over the 71 BCLK sinks, port registers within 0.07 ns of the mean
     - release run, partition sign-off
   * - ``spi_sclk``
     - 54
     - up to 20 MHz (50 ns)
     - func
     - 3.0 ns to the port registers
     - 1.04 ns mean and 1.13 ns latest over the 74 SCLK sinks, port registers within 0.09 ns of the mean
     - release run, partition sign-off
   * - ``tclk``
     - 15
     - 20 MHz (50 ns)
     - shift
     - 4.0 ns at the last flip-flop of each chain
     - 3.735 to 3.779 ns from the package pin (fast corner 1.63 to 1.66 ns)
     - release run's results, flat timing by the script of commit 4392c97

Each functional clock passes a clock mux in the partition that selects ``tclk`` when ``test_mode`` is high. Hold
``tclk`` low in operation. CLK is nominally 44 times BCLK, but no logic relies on that ratio.

Interface budgets
-----------------

Each budget splits the 12 ns board window at the pin into the clock's input pad and wire, the clock insertion, the
partition's time from its register clock to its pin, and the wire and output pad into 10 pF. The specification
derives the budgets (section "Board timing and budgets"). In the tables, the budget rows are the slow-corner
estimates with the 5% derate. The chip sign-off rows time the partition through its Liberty view, which gives
insertion and the partition's time as one arc. Flat timing links both levels' netlists and parasitics through the
pad cells and reports slack against the output limits below. Each of those limits asks for valid data exactly 12 ns
after the launching edge, so the flat timing rows give 12 ns less the slack. Both drive every input through a
``sg13g2_buf_4`` model of the board driver, which adds 0.19 to 0.30 ns ahead of each pad, and that delay is counted
in the clock column. All measured rows are from the release run. The flat timing rows of shift mode at the slow
corner come from the script of commit 4392c97, run on the release run's results.

.. list-table:: Outputs, ns from the launching edge at the pin, slow corner
   :header-rows: 1

   * - Interface
     - Figure
     - Clock pad and wire
     - Insertion and partition
     - Wire and output pad
     - Valid at the pin
   * - TDM, ``tdm_sout`` and ``tdm_rout`` from BCLK rising
     - budget
     - 0.32
     - 3.15 + 3.91
     - 4.62
     - 12.00
   * -
     - chip sign-off
     - 0.52
     - 1.48
     - 4.53
     - 6.53
   * -
     - flat timing
     -
     -
     -
     - 6.55 (fast corner 2.76)
   * - SPI, ``spi_miso`` from SCLK falling
     - budget
     - 0.32
     - 3.15 + 3.91
     - 4.62
     - 12.00
   * -
     - chip sign-off
     - 1.22
     - 2.81
     - 4.51
     - 8.55
   * -
     - flat timing
     -
     -
     -
     - 8.58 (fast corner 3.56)
   * - Scan, ``scan_out`` from TCLK rising, worst chain
     - budget
     - 0.32
     - 4.20 + 2.86
     - 4.62
     - 12.00
   * -
     - chip sign-off
     - 0.57
     - 4.61
     - 4.53
     - 9.70
   * -
     - flat timing
     -
     -
     -
     - 8.87 to 9.73 (fast corner 3.82 to 4.10)
   * - Shift, ``irq_n``, ``tdm_sout``, ``tdm_rout`` from TCLK rising, ``spi_miso`` from TCLK falling
     - chip sign-off, ``spi_miso``
     - 1.22
     - 5.13
     - 4.51
     - 10.87
   * -
     - flat timing
     -
     -
     -
     - 9.05 to 10.91 (fast corner 3.85 to 4.55)

The output limits at the pins are 217.493 ns to BCLK falling (TDM), 11.5 ns to SCLK rising (SPI) and 36.5 ns to the
next TCLK edge (scan and the functional pins in shift). Every output meets them at the slow and the fast corner in
flat timing. The tightest is ``spi_miso`` in shift, with 1.09 ns of slack at the slow corner (script of commit
4392c97 on the release run's results). The wire and output pad take 4.51 to 4.53 ns, within their derated estimate
of 4.62 ns.

.. list-table:: Inputs, worst of the slow and fast corners
   :header-rows: 1

   * - Interface
     - Ports
     - Board max, min
     - Partition max, min
     - Flat setup slack
     - Flat hold slack
   * - TDM, from BCLK rising, captured on BCLK falling
     - ``tdm_fsync``, ``tdm_rin``, ``tdm_sin``
     - 12, 2 ns
     - 9.18, -1.18 ns
     - 217.23 ns (slow)
     - 244.81 ns (slow)
   * - SPI, from SCLK falling, captured on SCLK rising
     - ``spi_cs_n``, ``spi_mosi``
     - 12, 2 ns
     - 9.18, -1.18 ns
     - 3.18 ns (slow)
     - 2.83 ns (fast)
   * - Scan, from TCLK rising, captured on the same edge
     - ``scan_in[5:0]``
     - 12, 2 ns
     - 8.23, -2.23 ns
     - 12.28 ns (fast)
     - 3.05 ns (fast)
   * - Shift, functional inputs on TCLK
     - ``tdm_fsync``, ``tdm_rin``, ``tdm_sin``, ``spi_mosi``
     - 12, 2 ns
     - 8.23, -2.23 ns
     - 12.45 ns (fast)
     - 3.22 ns (fast)

The worst slack of the scan and shift rows falls at the fast corner. At the slow corner the script of commit 4392c97,
run on the release run's results, gives every scan and shift input at least 13.32 ns of setup slack and 5.04 ns of
hold slack. ``spi_cs_n`` is masked by ``test_mode``, so it is not timed in shift.

In the chip sign-off, input pads take 0.11 to 0.25 ns on a rising edge, close to their 0.20 ns estimate, but 0.72 to
0.96 ns on a falling edge (slow corner, with the derate). The TDM inputs lose nothing by it, because their data and
their capturing BCLK edge both fall. The SPI inputs carry it in their 3.18 ns of setup slack. The top-level wire from
an input pad to the partition pin takes 0.001 to 0.030 ns against its 0.10 ns estimate.

Three ports are bounded by a maximum delay of 11 ns instead of a window: ``rst_n`` into the partition (flat slack
7.20 ns), ``irq_n`` from its register (4.75 ns in functional mode), and ``scan_out`` in functional mode (5.01 ns).
These figures are at the slow corner.

Reset
-----

``rst_n`` is the chip reset, active low and asynchronous, with a minimum length of 2 us. It is released through
reset synchronizers in the CLK and BCLK domains, and the SPI domain is also held in reset while ``spi_cs_n`` is
high. While ``rst_n`` is low, ``tdm_sout``, ``tdm_rout`` and ``irq_n`` are high and ``spi_miso`` is low. In the
release run, the four-state simulation (``make four-state``, on the chip's netlist with the partition's final
netlist) held ``rst_n`` low for 2 us. It found ``spi_miso`` known 0.1 ns and the other control outputs 20.2 ns after
reset began, and all of them known through 6 us after its release. The interface document gives the effect of each
reset and what an access during one returns.

Test
----

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Operation
     - Scan shift
   * - ``test_mode``
     - low
     - high
   * - ``scan_en``
     - low
     - high
   * - ``tclk``
     - low
     - 20 MHz at most (50 ns)
   * - ``scan_in[5:0]``
     - low
     - data, valid 12 ns after TCLK rising and held 2 ns
   * - ``rst_n``
     - chip reset
     - high
   * - ``scan_out[5:0]``
     - not read
     - strobed before the next TCLK rising edge

``func`` and ``shift`` are the only timed modes. A capture cycle with ``scan_en`` low and ``test_mode`` high runs on
TCLK but has no constraints of its own. In test mode ``rst_n`` is the only reset source, because ``spi_cs_n`` and
the reset bits of the control register are masked. ``spi_miso`` launches on the falling TCLK edge in shift, so
strobe it within a period of that edge.

.. list-table:: Scan chains in the release run
   :header-rows: 1

   * - Chain
     - Input pin
     - Output pin
     - Flip-flops
     - Lockup latches
     - TCLK cycles, input to output
   * - 0
     - 37
     - 38
     - 820 (16 on the falling edge first)
     - 1
     - 819
   * - 1
     - 22
     - 39
     - 819
     - 0
     - 819
   * - 2
     - 21
     - 40
     - 819
     - 0
     - 819
   * - 3
     - 20
     - 31
     - 819
     - 0
     - 819
   * - 4
     - 19
     - 32
     - 819
     - 0
     - 819
   * - 5
     - 18
     - 33
     - 819 (46 on the falling edge first)
     - 1
     - 818

The chains hold all 4,915 flip-flops of the partition. At 20 MHz a load of the longest chain takes 41 us. The scan
shift simulation of the release run's final netlist (``make scan-shift``) shifted a pattern through every chain with
no mismatch and gave the cycle counts above. It loaded the four registers that drive reset logic with 1 while
shifting.

The nine SRAMs are not on the chains. Their A_MEN is held low in test mode, so shifting never reads or writes them,
and the scan shift simulation checked all nine A_MEN pins low in every shift cycle. Their BIST pins (A_BIST_EN,
A_BIST_CLK and the BIST address, data, mask and enables) are tied low inside the wrappers and reach no pin, so no
memory test runs from the package.

Power
-----

All figures in this section are estimates at the typical corner. The SRAMs' share rests on the kit's typical
Liberty view of the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Partition at full load, all 32 channels
     - 32.92 mW, of which SRAMs 10.69 mW and clock tree 11.02 mW
     - release run, partition sign-off, power over the whole ``+test=workload`` run (899 us)
   * - Chip at full load
     - 33.02 mW, of which pads 0.10 mW
     - release run, chip sign-off, same workload
   * - Standard cells at full load, SRAMs apart
     - 29.52 mW, SRAMs 18.24 mW
     - release run, ``make idle-power``, 500 us of the workload run (171.8 to 671.8 us)
   * - Standard cells at idle, every channel disabled and frames running
     - 2.23 mW, 7.6% of full load against 15%
     - release run, ``make idle-power``, 500 us of the ``+test=idle`` run (11.7 to 511.7 us)
   * - Static drop inside the partition
     - VDD 0.026% (0.31 mV), VSS 0.040% (0.48 mV) against 2%
     - release run, partition sign-off and ``make ir-em``
   * - Static drop from the pads to the partition's pins
     - VDD 0.086% (1.03 mV), VSS 0.084% (1.01 mV) against 1%, with the partition drawing its 32.92 mW
     - release run, chip sign-off and ``make ir-em``
   * - Current density, worst segment against the LEF's DC limit
     - partition 7.8% (VDD) and 16.3% (VSS) on Metal1 rails, chip 9.5% (VDD) and 8.6% (VSS) on TopVia2 arrays
     - release run, ``make ir-em``

The activity comes from a gate-level run without cell delays, so glitch power is left out, and the 11,437 pins to
which the timer gives no activity (internal nodes and loads of SRAM outputs) count as idle. The sign-off figure
averages the whole workload run, its start included, while the idle-power check takes a 500 us window of full
traffic, so the two full-load figures differ. The larger of them, 47.76 mW with the SRAMs, draws about 40 mA from
VDD, or about 4.0 mA on each of the ten VDD pads. The drops were analysed at the sign-off figure of 32.92 mW.
Scaled linearly to 47.76 mW they would reach about 0.06% in the partition and 0.13% from the pads, still far inside
their shares.

Not run or estimated
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What was done instead
   * - Inside the SRAMs
     - The kit's macros are black boxes in the partition's DRC and LVS. Their Liberty views are used as the kit
       gives them.
   * - Fast-corner SRAM timing
     - The kit's fast SRAM view is characterized at 1.32 V and -55 C, against the -40 C of the fast corner, and the
       fast-corner hold figures through the SRAMs rest on it.
   * - Inside the pads
     - Pads, bond pads, corners and fillers are the kit's black boxes in the chip's DRC and LVS. In the release run
       the 828 markers where a bond pad meets its I/O cell (Pad.fR rules on Metal2 to TopMetal2) lie inside them
       and are not counted.
   * - Chip antenna check
     - The partition's abstract carries gate area on its 18 input pins, so the chip judges the nets from the input
       pads into the partition, with no violation in the release run. The kit's LEF gives no antenna gate area for
       the output pad's inputs or the bond pad, so the nets from the partition's outputs to the output pads and the
       pad pins are not judged.
   * - Density
     - The partition's DRC does not check density. Density is checked on the chip's filled GDS, clean in the
       release run.
   * - Corners of the power figures
     - Power, idle power, IR drop and current density are typical-corner estimates only, and the drop is static.
       IOVDD, IOVSS and the pads' own current are not analysed.
   * - Chip timing through the partition
     - The chip sign-off reads the partition's Liberty views. Only the project's flat timing script links both
       netlists and parasitics.
   * - Equivalence
     - Equivalence is proved with ``scan_en`` and ``test_mode`` low, and ``scan_out`` is not compared. The scan path
       is covered by the scan shift simulation. Against the RTL, 433 of the partition's 17,350 compare points rest
       on 64 random runs of 20,000 cycles instead of a proof.
   * - Checks with nothing to judge
     - The sign-off command found no locked copy of the limits, frozen design, rebuilt view or listed fault at
       either level, and no hardened block or bounded goal in the partition, so those rows were not applicable.

Flat timing in one run
----------------------

In the release run the ``sta`` session for shift mode at the slow corner ended with a general protection fault while
the script traced the chain ends, and it wrote no result. The script read a path's startpoint clock after an arrival
query on the launching flip-flop, and that query can update the search and free the path. Commit 4392c97 reads the
clock before the arrival query. On the release run's results the fixed script passed in four of four runs, each with
the same summary as the one passing run of the old script.

The clean-checkout ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1`` of commit 4392c97 rebuilt both levels
with results identical to the release run's (the same recorded figures, layout and flat-timing summary). Both levels
gave SIGNOFF PASS, both passed the release bars again, and every own check passed in that run, flat timing
included. No sign-off item is open.

Release 1.1
-----------

Release 1.1 adds CHAN_CTRL bit 4, BYPASS, and changes nothing that you integrate: the pins, their order, the
outline, the supplies, the die, the pad ring and the bond order are those of release 1.0, and the chip's top-level
netlist, placement and routes are release 1.0's, as its ``[frozen]`` check shows. Take the partition's GDS, abstract,
Liberty views, netlists and SPEF from ``build/handoff/1.1``. The host programs BYPASS as the interface document of
release 1.1 describes (section "Transparent bypass"), and must write ENABLE, ALAW and NLP_EN as they stand in the same
write.

The 34 new flip-flops lengthen the scan chains. The release 1.1 database holds 4,949 flip-flops, and the scan shift
simulation of its final netlist (``make scan-shift-bypass``) shifted a pattern through every chain with no mismatch.

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - TCLK cycles, input to output
   * - 0
     - 825 (16 on the falling edge first)
     - 1
     - 824
   * - 1 to 4
     - 825 each
     - 0
     - 825
   * - 5
     - 824 (46 on the falling edge first)
     - 1
     - 823

At 20 MHz a load of the longest chain takes 41 us, as before.

Release 1.2
-----------

Release 1.2 adds 79 groups of spare cells on a grid over the hub, the rows under ``u_state`` and channels U, L and V,
which are every standard-cell region of the partition, and fills short gaps in the rows with decap cells. The pins,
their order and the outline are those of release 1.1, and the timing views keep their form, so you integrate the
partition as before.

.. image:: ../runs/spares/lec_core_floorplan_spares.png
   :alt: Floorplan of release 1.2's lec_core with the centre of each spare group and the regions of the spare grid

The picture is drawn from the final DEF of release 1.2 by ``make floorplan-image-spares``. Each red square is the centre
of one group's cells, and the thin red boxes are the regions over which the grid of ``eco/spares_settings.tcl`` spreads
the groups.

Release 1.3
-----------

Release 1.3 changes the partition in Metal1 to Metal5 and their vias alone. Its base layers, pins, pin order,
outline and abstract are those of release 1.2, and the chip's database is release 1.2's, so you integrate it as
before. REVISION reads 0x0103.

At the nominal clock nothing changes. Below about 88 MHz the passes fall behind the frame, and an arrival that meets
another channel's held bytes is now counted in OVERRUN_COUNT and dropped, where releases 1.0 to 1.2 lost the held
bytes without a count. The interface document's section "Overruns" gives the rule and its exceptions.

.. image:: ../runs/overrun/lec_core_eco_closeup.png
   :alt: Close-up of the two spare groups that release 1.3 uses, with the new wires by layer

The close-up is drawn by ``scripts/eco_picture.py`` from the final DEF and GDS of release 1.3. The two groups'
cells are red, and the new nets are drawn by layer (Metal1 blue, Metal2 green, Metal3 orange, Metal4 purple, Metal5
teal).
