Kupa-LEC integration
====================

Kupa-LEC is a 3,267 um square die (10,673,289 um2) in IHP SG13G2, made for a 56-lead QFN. The die holds the core
partition ``lec_core``, 2,426.76 um square with its lower left corner at (420, 420), inside a ring of 56 pads with a
70 um bond pad on the outer edge of each pad and the kit's seal ring around them. These notes give you what you need
to build the board and the package around it: the views, the pins and bond order, the supplies, the clocks, the
budget of each interface, reset and test use, and the power figures.

The release run of commit 02c164a (README, section "Targets and results") gives the current figures, and where this document and the README differ the README holds. Every figure here names its run. Unless a row says otherwise, figures come from commit 68135a2: the sign-off runs of both
levels (``signoff run signoff/lec_core.toml`` and ``signoff run signoff/kupa_lec.toml``) and the project's own checks
on them (``make flat-timing ir-em scan-shift idle-power``). Those runs came before the output windows were corrected
(specification, section "Board timing and budgets"), so their output checks were judged against the first issue's
delays of 232.14, 13 and 38 ns. The release run replaces every figure in this document. The design is not signed off
at that commit, and what stays open is listed at the end.

Views
-----

``make handoff`` builds both levels where needed and copies their views into ``build/handoff/lec_core`` and
``build/handoff/kupa_lec``, with ``build/handoff/manifest.csv``. Each manifest row gives the file, its level, view,
corner and mode, its source, size and SHA-256, the commit that built it and the verdict of that level's last sign-off.
The script stops when a view is missing or empty, when a layout, database, Liberty view or abstract differs from
the one that the last sign-off read, and when the chip's GDS does not read in KLayout as one top cell ``kupa_lec``
holding the partition, 56 pads, 56 bond pads and the seal ring. That the partition's LEF pins match its GDS pins is
shown by the chip's LVS at sign-off, which takes the partition's ports from its GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Partition layout
     - ``lec_core.gds``
     - the routed, repaired and filled database, streamed by KLayout with the kit's cell and SRAM layouts
   * - Partition abstract
     - ``lec_core.lef``
     - ``write_abstract_lef`` on the final database, its blockages clipped to the outline, with each pin's gate and
       diffusion area from the cells on its net (``flow/common/lef_antenna.py``)
   * - Partition timing
     - ``lec_core_slow.lib``, ``lec_core_typ.lib``, ``lec_core_fast.lib``, and one per corner and mode
     - ``write_timing_model`` at each corner in a session of its own, once with the ``func`` and once with the
       ``shift`` constraints; the shift view's arcs, all on ``tclk``, are then added to the functional view, whose
       own arcs stay as written
   * - Partition netlist
     - ``lec_core.v``, ``lec_core_pg.v``
     - ``write_verilog`` of the final database, without and with supply pins
   * - Partition parasitics
     - ``lec_core_slow.spef``, ``lec_core_typ.spef``, ``lec_core_fast.spef``
     - the sign-off run's extraction at each corner
   * - Partition constraints
     - ``lec_core_func.sdc``, ``lec_core_shift.sdc``
     - the partition's port budgets, derived in the specification
   * - Chip layout
     - ``kupa_lec.gds``
     - the chip's routed database with the pad, bond pad and partition layouts, the kit's seal ring and fill
   * - Chip netlist
     - ``kupa_lec.v``
     - ``write_verilog`` of the chip's database, with the pads and the partition, without corner, bond pad and
       filler cells
   * - Chip parasitics
     - ``kupa_lec_slow.spef``, ``kupa_lec_typ.spef``, ``kupa_lec_fast.spef``
     - the chip sign-off run's extraction of the top-level routes at each corner
   * - Chip constraints
     - ``kupa_lec_func.sdc``, ``kupa_lec_shift.sdc``
     - the board windows at the package pins

The corners are slow (1.08 V core, 3.0 V I/O, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V,
-40 C). Nothing instantiates the chip, so it has no abstract or Liberty view. The partition's SDC files read a helper
of the sign-off installation (``/opt/signoff/sdc.tcl``) that refers each port delay to the mean clock arrival at the
partition's registers, so a tool without that file stops there.

Pins and bond order
-------------------

Pins are numbered counterclockwise seen from the top, from the north end of the west side, and pin n is bonded to
lead n. Each bond pad is 70 um square, centred 105 um in from the die edge. The pad centres along each side are in
the pad ring document, section "Pad list", and the bond diagram with its wire length and angle limits in section
"Bonding". Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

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
     - 4 um straps, VDD and VSS alternating every 25 um (147 VDD and 144 VSS pin shapes), met by the chip straps
       through TopVia2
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
Insertion inside the partition is measured from the partition's pin, and at the chip from the package pin.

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
     - 3.19 ns, skew 0.41 ns (fast corner 1.43 ns, 0.26 ns)
     - flat timing
   * - ``tdm_bclk``
     - 10
     - 2.048 MHz (488.281 ns)
     - func
     - 3.0 ns to the port registers
     - 0.74 ns mean, 0.79 ns latest
     - partition sign-off
   * - ``spi_sclk``
     - 54
     - up to 20 MHz (50 ns)
     - func
     - 3.0 ns to the port registers
     - 1.05 ns mean, 1.11 ns latest
     - partition sign-off
   * - ``tclk``
     - 15
     - 20 MHz (50 ns)
     - shift
     - 4.0 ns at the last flip-flop of each chain
     - 3.49 to 3.53 ns from the package pin (fast corner 1.53 to 1.54 ns)
     - flat timing

Each functional clock passes a clock mux in the partition that selects ``tclk`` when ``test_mode`` is high. Hold
``tclk`` low in operation. CLK is nominally 44 times BCLK, but no logic relies on that ratio.

Interface budgets
-----------------

Each budget splits the 12 ns board window at the pin into the clock's input pad and wire, the clock insertion, the
partition's time from its register clock to its pin, and the wire and output pad into 10 pF. The specification
derives the budgets (section "Board timing and budgets"). In the tables, the budget rows are the slow-corner
estimates with the 5% derate, and the measured rows come from the chip sign-off, which times the partition through
its Liberty view and so gives insertion and the partition's time as one arc. Flat timing links both levels' netlists
and parasitics through the pad cells. Both drive every input through a ``sg13g2_buf_4`` model of the board driver,
which adds 0.19 to 0.30 ns ahead of each pad, and that delay is counted in the clock column.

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
     - 0.47
     - 3.75
     - 4.75
     - 8.97
   * -
     - flat timing
     -
     -
     -
     - 8.74 (fast corner 3.67)
   * - SPI, ``spi_miso`` from SCLK falling
     - budget
     - 0.32
     - 3.15 + 3.91
     - 4.62
     - 12.00
   * -
     - chip sign-off
     - 1.23
     - 3.17
     - 4.70
     - 9.10
   * -
     - flat timing
     -
     -
     -
     - 9.24 (fast corner 3.93)
   * - Scan, ``scan_out`` from TCLK rising, worst chain
     - budget
     - 0.32
     - 4.20 + 2.86
     - 4.62
     - 12.00
   * -
     - chip sign-off
     - 0.51
     - 4.27
     - 4.51
     - 9.29
   * -
     - flat timing
     -
     -
     -
     - 8.66 to 9.30
   * - Shift, ``irq_n``, ``tdm_sout``, ``tdm_rout`` from TCLK rising, ``spi_miso`` from TCLK falling
     - flat timing
     -
     -
     -
     - 9.35 to 9.55

The output limits at the pins are 217.493 ns to BCLK falling (TDM), 11.5 ns to SCLK rising (SPI) and 36.5 ns to the
next TCLK edge (scan and the functional pins in shift), each of which asks for valid data 12 ns after the launching
edge. The 68135a2 runs judged the same outputs against the first issue's 232.14, 13 and 38 ns, and their TDM outputs
failed by 11.38 ns in flat timing. The checks against the corrected limits are made in the next full run. The output
pads take up to 0.13 ns more than their derated estimate where the partition's driver gives a slow edge (TDM and
``spi_miso``).

.. list-table:: Inputs, slow corner for setup and fast corner for hold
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
     - 217.18 ns
     - 245.53 ns
   * - SPI, from SCLK falling, captured on SCLK rising
     - ``spi_cs_n``, ``spi_mosi``
     - 12, 2 ns
     - 9.18, -1.18 ns
     - 5.56 ns
     - 2.79 ns
   * - Scan, from TCLK rising, captured on the same edge
     - ``scan_in[5:0]``
     - 12, 2 ns
     - 8.23, -2.23 ns
     - 11.71 ns
     - 3.06 ns
   * - Shift, functional inputs on TCLK
     - ``tdm_fsync``, ``tdm_rin``, ``tdm_sin``, ``spi_mosi``
     - 12, 2 ns
     - 8.23, -2.23 ns
     - 11.76 ns
     - 3.17 ns

The input limits did not change, so these figures were judged against the limits in force. Measured input pads take
0.17 to 0.23 ns on a rising edge, close to their 0.20 ns estimate, but 0.76 to 0.97 ns on a falling edge. The TDM
inputs lose nothing by it, because their data and their capturing BCLK edge both fall. The SPI inputs carry it in
their 5.56 ns of setup slack. The top-level wire from an input pad to the partition pin takes 0.004 to 0.022 ns
against its 0.10 ns estimate.

Three ports are bounded by a maximum delay of 11 ns instead of a window: ``rst_n`` into the partition (flat slack
6.78 ns), ``irq_n`` from its register (5.02 ns in functional mode), and ``scan_out`` in functional mode (5.19 ns).

Reset
-----

``rst_n`` is the chip reset, active low and asynchronous, with a minimum length of 2 us. It is released through
reset synchronizers in the CLK and BCLK domains, and the SPI domain is also held in reset while ``spi_cs_n`` is
high. While ``rst_n`` is low, ``tdm_sout``, ``tdm_rout`` and ``irq_n`` are high and ``spi_miso`` is low. The
four-state simulation of the 68135a2 netlists (``make four-state``) found every control output known 20 ns after
reset began and through 6 us after its release. The interface document gives the effect of
each reset and what an access during one returns.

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

.. list-table:: Scan chains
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
     - 818 (16 on the falling edge first)
     - 1
     - 817
   * - 1
     - 22
     - 39
     - 818
     - 0
     - 818
   * - 2
     - 21
     - 40
     - 818
     - 0
     - 818
   * - 3
     - 20
     - 31
     - 818
     - 0
     - 818
   * - 4
     - 19
     - 32
     - 818
     - 0
     - 818
   * - 5
     - 18
     - 33
     - 817 (46 on the falling edge first)
     - 1
     - 816

The chains hold all 4,907 flip-flops of the partition. The scan shift simulation of the 68135a2 netlist
(``make scan-shift``) shifted a pattern through every chain with no mismatch and gave the cycle counts above.

The nine SRAMs are not on the chains. Their A_MEN is held low in test mode, so shifting never reads or writes them.
Their BIST pins (A_BIST_EN, A_BIST_CLK and the BIST address, data, mask and enables) are tied low inside the wrappers
and reach no pin, so no memory test runs from the package.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Partition at full load, all 32 channels
     - 35.49 mW, of which SRAMs 10.69 mW and clock tree 12.19 mW
     - partition sign-off, power over the whole ``+test=workload`` run
   * - Chip at full load
     - 35.59 mW, of which pads 0.10 mW
     - chip sign-off, same run
   * - Standard cells at full load, SRAMs apart
     - 32.05 mW, SRAMs 18.24 mW
     - ``make idle-power``, 500 us of the workload run
   * - Standard cells at idle, every channel disabled and frames running
     - 5.15 mW, 16.1% of full load against 15% (open)
     - ``make idle-power``, 500 us of the ``+test=idle`` run
   * - Static drop inside the partition
     - VDD 0.021% (0.26 mV), VSS 0.033% (0.40 mV) against 2%
     - partition sign-off, ``make ir-em``
   * - Static drop from the pads to the partition's pins
     - VDD 0.097% (1.17 mV), VSS 0.094% (1.13 mV) against 1%, at the partition's 35.49 mW
     - chip sign-off, ``make ir-em``
   * - Current density, worst segment against the LEF's DC limit
     - partition 8.3% (VDD), 11.3% (VSS), both on Metal1 rails; chip 5.8% (VDD), 10.3% (VSS)
     - ``make ir-em``

All power figures are at the typical corner, with activity from a gate-level run without cell delays, so glitch power
is left out. The sign-off figure averages the whole workload run, its start included, while the idle-power check
takes a 500 us window of full traffic, so the two full-load figures differ. The larger of them, 50.3 mW, draws
about 42 mA from VDD, or about 4.2 mA on each of the ten VDD pads.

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
     - Pads, bond pads, corners and fillers are the kit's black boxes in the chip's DRC and LVS. The 828 markers
       where a bond pad meets its I/O cell (Pad.fR rules on Metal2 to TopMetal2) lie inside them and are not counted.
   * - Chip antenna check
     - The pads' LEF and the partition's abstract carry no antenna gate area, so the check has nothing to judge, and
       no diode stands beside the partition's inputs at the chip level. The partition's own nets pass its antenna
       check.
   * - Corners of the power figures
     - Power, idle power, IR drop and current density are typical-corner estimates only, and the drop is static.
       IOVDD, IOVSS and the pads' own current are not analysed.
   * - Chip timing through the partition
     - The chip sign-off reads the partition's Liberty views. Only the project's flat timing script links both
       netlists and parasitics.
   * - Scan in equivalence
     - Equivalence is proved with ``scan_en`` and ``test_mode`` low. The scan path is covered by the scan shift
       simulation.
   * - Corrected output windows
     - Not yet run. Every output figure above was judged against the first issue's delays.
   * - ``make signoff`` as one command
     - Not run for commit 68135a2; its steps were run one at a time on the same results.

Open at commit 68135a2
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - TDM outputs against the first issue's 232.14 ns
     - -11.38 ns in flat timing, -11.62 ns at the chip, -13.51 ns in the partition's budget, all at the slow corner
   * - ``irq_n`` in shift against the partition's budget of the first issue (47.14 ns)
     - -0.175 ns at the slow corner
   * - Slew and capacitance in the partition
     - 7 pins over the slew limit and 34 over the capacitance limit at the slow corner
   * - Port-register skew in shift
     - 1.61 ns against 1.5 ns at the slow corner
   * - Idle standard-cell power
     - 16.1% of full load against 15%
   * - Mutants at the chip level
     - 83% (25 of 30) against 85%
