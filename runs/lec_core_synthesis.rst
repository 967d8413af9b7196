Synthesis of lec_core
=====================

This is the first synthesis of lec_core on the full-size RTL with four lanes (32 channels), at the slow corner
(slow_1p08V_125C) and a delay target of 11.097 ns. It was produced by ``make -f flow/flow.mk flow-synth`` in
``build/lec_core``, and the counts below are from ``reports/synth_stat.txt`` there. Four lanes are kept. Three lanes
are not implemented in the RTL and would cut the chip to 24 channels.

Cells per unit
--------------

Cells are counted as Yosys reports them after mapping, tie cells included. Every flip-flop of the kit has a reset
pin, so each register bit without a reset gets a tie cell of its own (925 in each lane).

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Earlier flow
     - This run
     - Tie cells in this run
   * - Lanes, four
     - 20,000
     - 67,094
     - 38,186
     - 3,700
   * - Channel unit, with the G.711 codec
     - 4,000
     - 6,472
     - 5,091
     - 66
   * - Rest (top, sequencer, registers, TDM, SPI)
     - 7,000
     - 5,984
     - 4,784
     - 1,383
   * - Total
     - 31,000
     - 79,550
     - 48,061
     - 5,149

The standard-cell area fell from 881,726 um2 to 682,783 um2, of which 240,388 um2 are flip-flops. The total is still
55% over the plan, almost all of it in the lanes (9,531 to 9,570 cells each against 5,000). Without the tie cells a
lane has about 8,620.

Cause and fix
-------------

A lane synthesized alone came out at 8,698 to 8,851 cells, against 16,159 in the earlier flow (lanes 1 to 3, tie
cells left out, as they are in every row of this table). The causes were measured on the lane by itself:

.. list-table::
   :header-rows: 1

   * - Lane alone, before placement
     - Cells
     - Worst setup slack, ns
   * - Earlier flow (no Booth, ABC script with sizing), in the core
     - 16,159
     - not measured
   * - Booth multipliers, ABC script with sizing
     - 12,222
     - 2.72
   * - Booth multipliers, ABC's own delay script
     - 8,851
     - 1.98
   * - Booth multipliers, delay mapping without SAT sweeping (chosen)
     - 8,698
     - 1.80

The multipliers are now built by ``synth -booth``. The earlier ABC script (``map -B 0.9`` followed by ``upsize`` and
``dnsize``) added 40% to the lane for slack that placement repair provides more cheaply. ABC's own delay script
ran for over ten minutes on lane 0 in the full core (631 s for the whole synthesis), in its SAT sweeping, so the
flow maps with ``strash; dc2; &dch -f; &nf`` (``flow/common/abc_map.script``). Synthesis now takes 61 s.

Unchecked
---------

The tie cells are kept one per bit. Sharing them would save about 5,000 cells but needs the placement flow to
fan them out again (one shared tie joins pins across the core). The slack figures above are from a lane alone with
ideal wires. The placed timing is in the record of the placement run.
