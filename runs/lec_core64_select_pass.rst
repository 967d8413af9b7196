Kupa-LEC-64: build with the SPI select flag at the frozen outline
================================================================

This pass built lec_core64 from the RTL with the SPI select flag (the change of Kupa-LEC release 1.5) at the frozen
2,007.18 um side, with the flow of commits 58e8c98 to ba2cc26 at 7 threads and one closing round, then the chip
kupa_lec64 around its abstract. It is the first build of the frozen outline past placement. ``signoff run`` with
``--record`` ran on both levels, and the project's own checks on the build.

Flow changes
------------

Each failure below stopped a stage of this pass. Its fix went into the next run from the stage that changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the tool said
     - Cause and fix
   * - constraints, before placement
     - ``There is 1 register/latch pin with multiple clocks: u_spi/selected_reg/CLK``
     - With ``spi_cs`` created on the port, SCLK reached the flag's multiplexer through its test input, and case
       analysis on ``test_mode`` did not keep it out of the clock network. The clock is created on the
       multiplexer's output instead, with 0.5 ns more late latency for the inverter and multiplexer ahead of it.
   * - shift hold repair
     - ``flow: ERROR u_spi/selected_reg/CLK hangs on no clock mux``
     - The stage walks up a port register's clock pin through A and CLK pins to its clock multiplexer. The
       derived stage follows the flag's multiplexer up its A1 input, the shift clock from SCLK's multiplexer.
   * - global route
     - setup -12.05 ns at ``g_lane[0].u_lane/coef_wdata[26]_reg/SCD`` from ``scan_lockup_1_0`` (clocked by
       ``spi_cs``), then ``DPL-0036`` on ``g_lane[2].u_lane/wire16250``
     - The stitcher put a lockup latch after the flag, which the flag's clock opens in this mode, so the scan path
       into the clk tree was timed against ``spi_cs``. It is bounded like the other crossings (set_max_delay 11 ns
       and no hold check), since it carries data only while shifting. The design repair's buffer on
       ``u_coef[2]``'s DOUT[61] lay in the blocked south-east notch, over 300 um from a free row, and the hold
       repair legalizes with the default displacement, so the design repair's buffers are legalized first at the
       clock tree's displacement.
   * - global route
     - ``DPL-0036`` on ``ANTENNA_1``
     - The antenna repair put a diode at ``u_coef[2]``'s BIST pin in the same notch. The notch is 57 um (15 rows)
       between the halos at this side and now holds cells, and only the 20 um east gap stays blocked.

Stages
------

.. list-table:: Stages of lec_core64, slow corner
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - scan replacement
     -
     -
     - 4,940 scan flip-flops, the flag among them; six chains, one passing from the flag's multiplexer to the clk
       tree through a lockup latch
   * - clock tree
     - +0.10 ns
     - +0.05 ns
     - branch mean latencies 2.75 to 2.84 ns
   * - shift hold repair
     - +0.70 ns
     - +0.01 ns
     -
   * - global route, before and after repair
     - -1.14 / -0.17 ns
     - -0.15 / +0.03 ns
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations, 30 nets over the antenna rule left to the repair rounds; 13,718 decap cells
   * - repair rounds 1 (func) and 2 (shift)
     - -2.63 / -1.17 ns before each
     - -0.17 / +0.01 ns
     - 284 and 114 items before them
   * - closing rounds 3 and 4
     -
     -
     - 108 and 126 items before them, so the flow keeps round 2's database

Sign-off
--------

``signoff run signoff/lec_core64.toml --record``: SIGNOFF FAIL, 23 checks passed, DRC, LVS, equivalence, gate-level
simulation, crossings and IR among them. Open: slack and electrical. Failed: sdc, because the run read the
configuration before commit ba2cc26 gave the select clock its limits, and three pending rows that no longer fail
(clocks, DRC and record). A run of sdc, constrained and exceptions on the same final database with the new
configuration passes.

::

  fail setup/func/slow_1p08V_125C: -1.1747 ns (at least 0), u_chan/_8412_/Q to u_chan/d_carry_q_reg/D; 7 of 10833 endpoints miss, by 2.24 ns in all
  fail slew/func/slow_1p08V_125C: 86 pins over; worst u_chan/eco_2_split_2116233/A 3.602 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_state.u_sram.u_macro/A_DOUT[49] 128.5 fF (at most 64)
  SIGNOFF FAIL lec_core64 (not signed off): 23 passed; failed: drc, clocks, sdc, record; open: slack, electrical

.. list-table:: Against the first pass
   :header-rows: 1

   * - Figure
     - First pass
     - This build
   * - setup WNS, endpoints, TNS
     - -1.767 ns, 14, -10.24 ns
     - -1.175 ns, 7, -2.24 ns
   * - hold WNS
     - -0.015 ns
     - +0.011 ns
   * - slew, capacitance, clock slew misses
     - 89, 32, 15
     - 86, 13, 0
   * - utilization of the free core
     - 56.2%
     - 52.2%
   * - DRC markers
     - 10
     - 0
   * - spare reach: cells beyond 250 um, farthest
     - 899, 472.5 um
     - 4,837, 531.3 um
   * - flat CLK insertion, skew
     - 4.757, 1.268 ns
     - 3.803, 0.518 ns

``signoff run signoff/kupa_lec64.toml --record`` passed 20 checks (slack, electrical, clocks, sdc, constrained,
exceptions, crossings, equivalence and RTL among them) and was stopped in DRC's extra rules after 50 minutes: a run of
both chips side by side had just run out of memory and lost release 1.5's chip run, which was started again alone.
DRC, LVS, IR, bench, gate-level simulation, mutants and the record of the chip were not judged.

Own checks on this build: scan shift, four-state, utilization (52.2%), the floorplan check and the bond check (56
wires, 2.397 mm and 42.0 degrees at most on the 7 x 7 mm frame) pass; the spare check fails (48 of 55 groups
complete, 4,837 cells beyond 250 um) and its probe fails as it must; flat timing fails on setup and CLK insertion
(3.803 ns against 3.5) with skew and TCLK met. Idle power and IR/EM were not run on this build.

Repair on the routes, second run
--------------------------------

Most of the slew misses and the setup miss of this build sat on nets that the repair rounds had split. A gate
already at its largest size gets a buffer on its net, and that buffer went to the centre of the loads, so the gate
still drove the long wire. On this die the channel unit's gates reach the lanes over up to 1 mm of wire:

::

  u_chan/_8313_/Y (sg13g2_o21ai_1)   205.1 fF   slew 3.03 ns   2.48 ns to u_chan/eco_2_split_1816230/A
  slack (VIOLATED)  -1.1747   u_chan/_8412_ to u_chan/d_carry_q_reg

The repair now puts that buffer beside the driver, and beside a macro's output pin when the pin is over its
capacitance limit (the SRAMs' ``A_DOUT``, 64 fF), which the old round skipped. A closing round with the resizer's own
repair still ended with more misses than it began with (8 to 12), since the resizer judges the nets it changes by
placement estimates. The closing rounds are therefore followed by a targeted round (``flow/lec_core64/fix.tcl``) that
splits and upsizes on the extracted values alone and gives each hold miss a delay cell at its pin. All rounds ran
again from the same routed database at 7 threads.

.. list-table:: Repair rounds, misses counted at the start of each round
   :header-rows: 1

   * - Round
     - This build's first run
     - Second run
   * - 1 (func)
     - 284, setup -2.63 ns
     - 284, then 85 nets split at their drivers (37 of them SRAM outputs) and 28 drivers upsized
   * - 2 (shift)
     - 114, setup -1.17 ns in func
     - 16, setup +0.87 ns in shift
   * - closing 3 and 4 (func)
     - 108 and 126, round 2 kept
     - 8 and 12, round 2 kept, setup +0.32 ns and hold -0.05 ns
   * - targeted
     -
     - 8, then 2 nets split at their drivers and 4 delay cells on SRAM data inputs

A sign-off run of the closing rounds' database alone gave setup met, hold -0.048 ns at three SRAM inputs
(``u_state.u_sram.u_macro/A_DIN[2]`` from ``u_chan/port_addr_q[2]_reg``, whose path had lost a slow split buffer)
and four pins over the slew limit (2.589 ns against 2.507). The targeted round mends both:

::

  flow: u_state.u_sram.u_macro/A_DIN[2], hold -0.048 ns and setup 6.005 ns, gets sg13g2_dlygate4sd1_1
  flow: 4 delay cells for hold
  SIGNOFF PASS lec_core64: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: lec_core64 sign-off, slow corner unless named
   :header-rows: 1

   * - Figure
     - First run of this build
     - Second run
   * - verdict
     - FAIL, 23 passed
     - SIGNOFF PASS, 28 checks
   * - setup WNS
     - -1.175 ns, 7 endpoints
     - +0.328 ns
   * - hold WNS
     - +0.011 ns
     - +0.029 ns
   * - slew, capacitance misses
     - 86, 13
     - 0, 0
   * - wire length, power
     - 3.110 m, 16.36 mW
     - 3.103 m, 16.32 mW

The partition mutants' survivors are the same six (12, 24, 92, 94, 96 and 104).

The chip was built again around the new abstract (bond check: 56 wires, 2.397 mm and 42.0 degrees at most). Its
``--record`` run passed 26 checks, among them slack, electrical, clocks, crossings, IR, bench, gate-level simulation
(24 of 24 runs) and mutants (survivors 15, 33 and 97, as in the function run). It was stopped after 2 hours in DRC,
beside other runs, when four of the six extra-rule decks had ended with no error and two had not ended. A second
``--record`` run of the same databases, alone on the machine at 8 jobs, gave SIGNOFF PASS in 40 minutes:

::

  PASS  lvs          24 of 24 items passed, 1618 s
  PASS  mutants      2 of 2 items passed, 2132 s
  PASS  drc          3 of 3 items passed, 2394 s
  SIGNOFF PASS kupa_lec64: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: kupa_lec64 sign-off (second ``--record`` run)
   :header-rows: 1

   * - Figure
     - Result
   * - setup, worst mode and corner
     - +1.194 ns (shift, slow, ``spi_miso``)
   * - hold, worst mode and corner
     - +2.913 ns (func, fast, ``spi_cs_n``)
   * - slew, capacitance, fanout
     - 0 pins over
   * - DRC, LVS, antenna
     - 863 rules and density clean, 291 instances and 60 nets equal, 0 nets
   * - IR drop, VDD and VSS
     - 0.047%, 0.045%
   * - power on the workload run, typical corner
     - 16.45 mW
   * - gate-level simulation, mutants
     - 24 of 24 runs; 28 of 30 and 19 of 20 caught, survivors 15, 33 and 97

The chip's DRC counts the partition as a black box, judged by the partition's own run, and leaves out the 828
markers where a bond pad meets its I/O cell. Own checks on this build: utilization 52.2%, the floorplan check, scan shift
and four-state pass; idle power is 13.3% of full load against 15%; IR/EM passes (drop 0.026% in the partition and
0.047% in the chip from the pads at full load); flat timing meets setup (+0.328 ns), hold (+0.029 ns), skew
(0.503 ns) and TCLK, and fails CLK insertion (3.780 ns against 3.5); the spare check fails as before (48 of 55 groups
complete, 4,824 cells beyond 250 um) and its probe fails as it must.

Both levels were then run at the release bars, the partition first and the chip after it, each alone on the machine
with 8 jobs, on the same databases:

::

  SIGNOFF PASS lec_core64: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS kupa_lec64: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares 19 and 20 figures with the rows of the ``--record`` runs and passes. At the release bars
the partition's DRC leaves out the kit's extra rules for a design of over 10,000 cells, which its ``--record`` run
had passed, and neither partition run checks density. The survivors are those of the ``--record`` runs.

Where CLK insertion goes
------------------------

The flat timing of both levels was run once more on the same sign-off netlists and parasitics with a path report to
the latest CLK sink added (a probe, not committed). The capture side of that report gives the clock path at the slow
corner with the early derate (0.95), 3.367 ns from the package pin; the late derate (1.05) makes it the 3.780 ns of
the check.

.. list-table:: CLK path to ``g_lane[3].u_lane/acc_y[34]_reg``, slow corner, early derate
   :header-rows: 1

   * - Stage
     - Cells
     - Delay
   * - package pin and pad cell
     - ``sg13g2_IOPadIn``
     - 0.493 ns
   * - chip wire and the partition's input buffer
     - ``wire15038`` (``sg13g2_buf_16``)
     - 0.353 ns
   * - clock mux, driving 124 fF to a split buffer far from it
     - ``u_clkmux_clk`` (``sg13g2_mux2_2``)
     - 0.443 ns
   * - split buffer and lane clock gate
     - ``split_0_115041``, ``u_gate_lane``
     - 0.527 ns
   * - lane trunk to lane 3
     - root, repeater, balance buffer (``sg13g2_buf_4``), lane 3 trunk
     - 0.789 ns
   * - tree of lane 3, four levels
     - ``clkbuf_0`` to ``clkbuf_leaf_81``
     - 0.762 ns

Two stages stand out. The mux, at (946, 1081) um, drives a 124 fF wire with a 0.405 ns slew to its split buffer at
(741, 1164) um, which stands among the loads and drives back to the lane clock gate beside the mux. This is the fault
that the repair on the routes mends for data nets by placing the buffer beside its driver.
The lane trunk carries a balance buffer on the latest lane, so the lanes' trunks are not balanced at their shortest.
Both are set before the tree is built and need a new clock tree and placement, which the spare reach needs as well,
so no ECO was made on this build.
