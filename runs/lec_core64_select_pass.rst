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
