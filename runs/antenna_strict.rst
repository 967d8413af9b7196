Antennas at the SRAM pins
=========================

Cause
-----

The flow's ``check_antennas`` and sign-off's antenna check read the SRAMs' LEF, which gives the gate area behind
each input and the pin's own metal, but not the metal inside the macro, and they count any diffusion on the net as
protection, even a driver that only a higher metal joins to the gate. The kit's ``antenna.drc`` does the same. Nets
into the SRAMs of release 1.5's ``lec_core`` and of ``lec_core64`` could therefore break the rule in the GDS while
every check passed.

``scripts/antenna_strict.py`` runs the kit's antenna deck edited at run time so that a diode or driver clears a
layer only where that layer or a lower one joins it to the gate, with no whole-net diode flag. Each marked gate is
listed once with its worst cumulative ratio, the vias below the layer included, and a ratio up to 220 stands against
the limit of 200. ``make antenna-probe`` runs it on a written two-gate GDS, where the gate that only Metal3 joins to
its driver must fail (ratio 769.9) and the one joined by Metal2 must pass. It runs in CI.

Fix
---

``lec_core64`` places one ``sg13g2_antennanp`` just outside the halo in line with each SRAM input, and one beside each
gate that an SRAM output drives, before global routing (``flow/lec_core64/macro_diodes.tcl``): 2,570 and 607 diodes.

Release 1.5 is a metal-only change, so its partition cannot take new cells. The three address inputs over the rule
in release 1.4's GDS take spare diodes, and are routed again below Metal4 with the ECO's changed nets, so that their
drivers join them by Metal3. ``A_ADDR[7]`` of ``u_state`` also moves behind the spare buffer of ``spare_hub_12``,
because with the diode's branch alone its edge at the pin took 0.688 ns against the SRAM's 0.595 ns (sign-off run of
the first try, electrical check, slow corner).

Results
-------

``make antenna-select antenna-64`` and the same script on release 1.4's GDS, at 4 threads, about 20 minutes each:

.. list-table::
   :header-rows: 1

   * - GDS
     - Gates over 220
     - Gates 200 to 220 (stand)
   * - release 1.4 ``lec_core`` (base of release 1.5, unchanged since release 1.0)
     - 6 gates on 3 pins: ``u_state`` ``A_ADDR[7]`` 241.7 and ``A_ADDR[5]`` 228.0 (Metal4 and up), ``u_hist[3]``
       ``A_ADDR[6]`` 220.2 (Metal3 and up)
     - 6, from 200.8 to 204.1
   * - release 1.5 ``lec_core``, diodes alone (first try)
     - 0
     - 6, the same gates as in release 1.4
   * - release 1.5 ``lec_core``, as released
     - 0
     - 8: the 6 of release 1.4 and ``u_state``'s ``A_ADDR[5]`` at 206.0
   * - ``lec_core64``, diodes, before the targeted sign-off fixes
     - 0
     - 0
   * - ``lec_core64``, final
     - 0
     - 0

::

  antenna_strict: over Ant.b_Metal5 ratio 241.7 in lec_core at polygon: (73.07,1194.585;73.07,1194.715;73.63,1194.715;73.63,1194.585)
  antenna_strict: over Ant.b_Metal5 ratio 228.0 in lec_core at polygon: (73.07,1217.535;73.07,1217.665;73.63,1217.665;73.63,1217.535)
  antenna_strict: over Ant.b_Metal4 ratio 220.2 in lec_core at polygon: (585.225,374.325;585.225,374.455;586.21,374.455;586.21,374.325)
  antenna_strict: 12 gates marked, 6 over 220 or by another rule (limit 200)

The marked gates lie inside the macros beside the pins named (``u_state`` at x 0 to 118.78 um, its ``A_ADDR[7]`` and
``A_ADDR[5]`` at y 1,197.5 and 1,217.9 um, ``u_hist[3]``'s ``A_ADDR[6]`` at 376.2 um). Each gate's ratio is
reported at the highest layer that reaches it, one via higher than the layer that took it over.

lec_core64 sign-off
-------------------

The first ``signoff run signoff/lec_core64.toml --record`` on the build with diodes failed two items that the flow's
own parasitics had put inside its margins. The targeted round (``flow/lec_core64/fix.tcl``) now splits that SRAM
output at its pin and gives the scan input's flip-flop a delay cell, and the second run passes:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hist[0].u_sram.u_macro/A_DOUT[5] 64.55 fF (at most 64)
  fail hold/shift/fast_1p32V_m40C: -0.03098 ns (at least 0), scan_in[2] to u_spi/req_wdata[15]_reg/SCD
  SIGNOFF PASS lec_core64: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build before the diodes (commit bd93f93's flow)
     - Build with the diodes
   * - setup, hold
     - +0.328 ns, +0.029 ns
     - +0.397 ns, +0.019 ns
   * - cell area
     - 881,700 um2
     - 901,891 um2
   * - utilization, final (``make utilization-64``)
     - 52.2%
     - 53.4%

Not run
-------

- The chip GDS of either part, whose nets from the partition's outputs to the pads carry no SRAM.
- Releases 1.0 to 1.4, which keep the three address nets over the rule (release 1.4's figures above), since they are
  frozen.
