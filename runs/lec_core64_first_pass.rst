Kupa-LEC-64: first full pass
============================

The first full pass built lec_core64 from the frozen RTL at a frozen 1,976.94 um side (the side that the scan
netlist's cells solve to at 53% with the 10% allowance), then the chip kupa_lec64 around its abstract, and ran
``signoff run`` on both levels and the project's own checks on that build. The flow ran with 8 threads, one closing
round and the measure after it. The floorplan is the pinwheel of ``runs/lec_core64_floorplan.rst``.

.. list-table:: Stages of lec_core64, slow corner
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - synthesis
     -
     -
     - 48,320 cells, 686,101 um2 (plan 48,000)
   * - detailed placement, scan stitched
     - +0.76 ns
     -
     - 51 spare groups within 187 um of every logic cell; six chains of 823 flops
   * - clock tree
     - +0.49 ns
     - +0.05 ns
     - branch mean latencies 2.88 to 3.03 ns; 598 tree buffers moved from the die's edge into the middle
   * - global route, after repair
     - -0.02 ns
     - +0.02 ns
     - 0 overflow after 22 extra iterations, 0 antenna violations
   * - detailed route
     -
     -
     - 0 violations after four optimization passes; 10,496 decap cells before it
   * - repair round 1 (func), before / after setup repair
     - -2.58 / -0.87 ns
     - -0.14 ns
     - 332 items before: slew 182, capacitance 73, fanout 3, setup 49, hold 25
   * - repair round 2 (shift)
     -
     -
     - 149 items before
   * - closing round 3 (func), before
     - -1.77 ns
     - -0.02 ns
     - 137 items: slew 89, capacitance 32, setup 14, hold 2; round 4 measured 148, so 9_2 is kept

Setup is met at global route and missed by about 1.8 ns once the routes are extracted, mostly in the channel unit's
normalizer and divider (``u_chan/d_carry_q_reg``) and in long nets across the middle, with slew and capacitance
misses on the same nets. The closing round repaired setup on round 2's database to -1.11 ns but left more misses in
all, so the flow kept round 2's. More closing rounds and the causes of the post-route loss are the next work; see
the sign-off figures below.

Overload probe. The bench's overload phase was run once with its first period set back to release 1.4's 13 ns
(``+test=overrun +clk_ns=60 +overload_ns=13`` on the signoff-built binary of the derivative's bench). It ends in
``BENCH FAIL: 0 mismatches, 1 errors`` with "overload 13 ns: no overrun and no held store, so the passes kept up
(they stop fitting from 20.24 ns)", as design review case D1 asks.

Idle power at the tree (design review D3). ``make idle-power-cts-64`` on the clock-tree database that was routed, with
placement parasitics, gave 2.420 mW idle against 19.840 mW at full load, 12.2%, under the 13% trigger; an estimate.
The column plan's clock-tree database had given 13.7%. On the signed-off netlist and its typical SPEF,
``make idle-power-64`` gives 12.6% (2.557 of 20.256 mW) against the 15% limit.

The chip. ``make chip64 chip64-bond`` on the partition's final views: a 2,817 um square die with the partition at
(420, 420), 28 signal nets routed with 0 violations and 0 antenna violations, seal ring and fill. The bond check on
the 7 x 7 mm QFN passes all 56 wires, the longest 2,417 um and the steepest 42.0 degrees (pin 12), and fails as it
must with the 8 x 8 mm frame (eight corner wires of 3,223 um at 44.6 degrees).

Own checks on the first pass: scan shift through the six chains PASS, four-state PASS, utilization FAIL (56.2%
final against 53% +- 3), floorplan and scan check FAIL (the same utilization, and ``u_coef[2]`` 0.16 um past the
core's site grid), spare check FAIL (54 complete groups, but 899 logic cells beyond 250 um, the farthest 472.5 um,
mostly port buffers, ties and lane flops in the notches) and its probe PASS (the check fails with group 0 removed).
Across both levels: flat timing FAIL (setup -1.767 ns, hold -0.015 ns, CLK insertion 4.757 ns against 3.5, skew
1.268 ns against 0.6, TCLK insertion 4.04 to 4.35 ns against 4.0, port budgets met) and IR/EM PASS (drop 0.036% and
0.042% of the partition's 2%, 0.056% and 0.047% of the chip's 1%, EM at most 12.4% of the limit).
