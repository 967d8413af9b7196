Release 1.5: the SPI select flag on one spare group, every other net held
========================================================================

Release 1.5 ends the SCLK side's reset of ``lec_spi`` at the first falling edge of ``spi_cs_n`` after a chip reset
(specification, section "Release 1.5: a chip reset released during an SPI transaction"). In releases 1.0 to 1.4 that
reset is ``rst_n & (test_mode | ~spi_cs_n)``, so a chip reset released while ``spi_cs_n`` is low let the SCLK side
count the rest of the transaction from zero. The bench's new ``+test=select_reset`` run shows it on release 1.4's
``lec_spi``: 13 of its 88 release points fail, among them a read of CHAN_STATUS[9] released after its second rising
edge, which wrote 0x001F to CHAN_CTRL[7] (``register 0x27 read 001f, expected 0000``) and sent 0xD5 in timeslot 7
(``MISMATCH frame 15 slot 7 Sout got d5 expected ff``). With the flag, all 88 points pass.

The change is made on release 1.4's final database by ``eco/lec_core_select.tcl``, routed by ``eco/held_route.tcl``
with every other net held and spliced by ``eco/held_splice.tcl``. The figures come from ``make select-lec_core
select-chip`` at 8 threads on this machine's rebuild of releases 1.0 to 1.4, which ``make release-checksums`` found
equal to the recorded databases.

Mapping
-------

The SCLK side's 46 registers hang on ``u_spi/transfer_rst_n``, an ``sg13g2_and2_1`` (``u_spi/_321_``) that drives
two buffers and one hold delay cell. Of the two free spare groups on SCLK the script takes the nearer:

::

  flow: SCLK side's reset u_spi/transfer_rst_n from sg13g2_and2_1 u_spi/_321_, 3 loads
  flow: candidate groups on SCLK: spare_hub_16 348.4 um, spare_hub_12 516.7 um
  flow: group spare_hub_16, spi_cs_n from spi_cs_n_buffered, test_mode from test_mode_buffered

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Pins after the change
     - Stands for
   * - ``spare_hub_16_inv_0``
     - ``spi_cs_n_buffered`` to ``u_spi/select_edge``
     - the inverter ahead of ``u_select_mux``
   * - ``spare_hub_16_mux_0``
     - A0 ``select_edge``, A1 ``clknet_4_7__leaf_sclk_root``, S ``test_mode_buffered``, X ``u_spi/select_clk``
     - ``u_select_mux``
   * - ``spare_hub_16_flop_0``
     - CLK ``select_clk``, D tie-high, RESET_B ``rst_n`` as before, Q ``u_spi/selected``
     - ``selected``
   * - ``spare_hub_16_nor2_0``
     - ``test_mode_buffered``, ``selected`` to ``u_spi/select_hold_n``
     - NOT(``test_mode`` OR ``selected``)
   * - ``spare_hub_16_inv_1``, ``spare_hub_16_nor2_1``
     - ``transfer_rst_n`` inverted, NOR with ``select_hold_n`` to ``u_spi/select_rst_n``
     - the old reset AND (``test_mode`` OR ``selected``), which drives the old reset's three loads
   * - ``spare_V_2_diode_0``
     - ``test_mode_buffered``
     - antenna protection of ``_1334_/A``
   * - ``u_regs/u_revision.u_bit0_*``
     - bit 0 from its tie-low to its tie-high
     - REVISION 0x0105

Route
-----

Seven trials of the held route went before the one that landed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change that followed
   * - signal nets on Metal2 to Metal5, every other net held
     - one Metal2 spacing fault between ``spare_hub_16_high_net`` and ``g_lane[3].u_lane/_04199_`` at
       (188.85, 1412.0) in each of 64 iterations
     - ``g_lane[3].u_lane/_04199_`` released to the router
   * - the same, one net released
     - routed; ``spi_cs_n_buffered`` and ``test_mode_buffered`` over the antenna rule at
       ``u_spi/hold15163/A`` (Metal2, ratio 1,428 against 200) and ``_1334_/A`` (Metal4, 228); the second pass
       stopped on DRT-0155, since their guides used Metal4
     - spare diodes on both nets
   * - spare diodes on both nets
     - a short of ``spare_V_2_low_1_net``, the rerouted tie net of one diode, with held ``net14119``; the diode of
       ``spi_cs_n`` 105 um away did not protect the Metal2 run at ``hold15163``
     - signal wires of the change below Metal4, and ``net14119`` released
   * - signal wires below Metal4, no diodes
     - ``test_mode_buffered``, routed on the clock layers, still over the rule at ``_1334_/A``
     - the diode on ``test_mode`` alone
   * - signal wires below Metal4, a diode on ``test_mode``, two nets released
     - 17 nets rerouted, 0 violations, 0 antenna violations; signed off, and later found to keep three SRAM address
       nets of release 1.4 over the antenna rule in the GDS
     - spare diodes on the three address nets (``runs/antenna_strict.rst``)
   * - spare diodes on the address nets
     - 23 nets rerouted, clean; ``u_state``'s ``A_ADDR[7]`` slew 0.688 ns against 0.595 at sign-off
     - that pin behind the spare buffer of ``spare_hub_12``
   * - the buffer's input net without a diode
     - pass 2 stopped on DRT-0155, since the net's guides used Metal4
     - ``spare_hub_16``'s diode on the buffer's input
   * - landed: as above
     - 24 nets rerouted, 0 violations, 0 antenna violations
     -

::

  flow: pass 2 has no net to route
  flow: 2 other nets rerouted: {g_lane\[3\].u_lane/_04199_} net14119
  flow: nets_rerouted 24
  flow: 0 antenna violations after the route

The first build's database also kept the ECO session's signal layer limit (Metal3), which the floorplan check
refused, so the script sets Metal5 again before it saves. ``make select-wires`` finds 24 nets rerouted, among them
one clock net, the SCLK leaf that the flip-flop leaves for the multiplexer (``COMPARE_CLOCKS=1``), and
``make select-wires-probe`` fails on one more net as it must. ``make select-check`` finds 26 spare cells in use and
382 logic cells beyond 250 um of a complete group, up to 301.9 um, since three more groups gave up their diode or
buffer.

The estimated recovery slack of the SCLK side's reset at placement parasitics is +6.93 ns in the ECO session, on
release 1.0's constraints, which do not define the flag's clock. The sign-off figures are in the README and
``runs/signoff.csv``.

Gate-level simulation from a random start
-----------------------------------------

The first ``--record`` runs, on commit 88457e2's scripts, gave SIGNOFF PASS for the partition and failed the chip's
``gatesim`` in 20 of 24 runs, all from Verilator's random start of seed 3: the first transactions after the first
chip reset were misread.

::

  ERROR at 4113.2 ns: REVISION in the first read after the chip reset: register 0x08 read 0000, expected 0105

Silicon clears a register while its asynchronous reset is low, but a simulator acts on the reset's edge only. A reset
that a register bit gates can start low from a random start and never fall, and the registers behind it then keep
their random values through the first chip reset. The select flag gates the SCLK side's reset, and CTRL's TDM reset
bit gates the BCLK side's. The benches held ``spi_cs_n`` low from time zero, which served release 1.4's ``lec_spi``
only. Both benches (release 1.5's and Kupa-LEC-64's) now start with two ``rst_n`` pulses, so that the second is an
edge on CLK's reset synchronizer and clears CTRL, then drop ``spi_cs_n`` to set the flag, and wait three BCLK periods
before the first chip reset. The design is unchanged. Runs on the chip's gate-level binary:

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds of ``+test=revision``
     - Failing seeds and what they show
   * - ``spi_cs_n`` low from time zero
     - 1 to 9
     - 3 (REVISION read 0000) and 6 (MISO high in the chip reset)
   * - ``spi_cs_n`` falling at 20 ns, no pulse
     - 1 to 14
     - 6, 8, 9 and 11 (TDM outputs low 20 ns after ``rst_n`` fell, the BCLK side never reset)
   * - two pulses, then ``spi_cs_n`` falling
     - 1 to 28
     - none, and all twelve sign-off runs pass at seeds 3 and 6 and from all ones

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Chip
   * - ``--record``, bench before the fix
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 30 passed, gatesim 4 of 24 runs
   * - ``--record``, bench with the power-up pulses
     - SIGNOFF PASS, 30 checks
     - 30 passed, gatesim 24 of 24 runs, and the pending row of the failure failed as stale
   * - ``--release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks

The record figures changed only in the bench's idle window, which starts 1.465 us later, and in power, 0.2% lower.

Not done
--------

The flag is a spare flip-flop and stays off the scan chains, so scan capture does not cover it. No clean-checkout
``make signoff`` has built release 1.5.
