Runs
====

One row per run that reached a stage. Figures are from the run named in the first column; slacks are at the slow
corner (setup) and at the worst of slow and fast (hold), in ns, with ideal clocks until the tree is built. The setup
WNS of every clock is given first, and the clk domain's in parentheses, because the bclk outputs miss by their
uncertainty alone. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - build/flow_scratch/real
     - 70879de
     - global route
     - -12.42 (clk -1.782)
     - -70.73
     - -0.63
     - 12
     - n/a
     - 993,159
   * - build/lec_core
     - b27e5e3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 682,783
   * - build/lec_core
     - b27e5e3
     - detailed placement
     - -11.48 (clk +0.268)
     - -22.80
     - -0.66
     - n/a
     - n/a
     - 791,216
   * - build/lec_core
     - b27e5e3
     - global route
     - -11.51 (clk -2.140)
     - -50.64
     - -0.61
     - 0
     - n/a
     - 791,216
   * - build/lec_core
     - b3bf279
     - detailed route, signed off
     - -13.41 (clk -0.183)
     - n/a
     - -0.219
     - 7, cleared by the detailed router
     - 0
     - 867,460
   * - build/lec_core
     - 0d512bb
     - repair on the routes, signed off
     - -12.61 (clk -0.594)
     - n/a
     - -0.007
     - 7, cleared by the detailed router
     - 0
     - 876,798
   * - build/kupa_lec
     - 0d512bb
     - chip GDS, sign-off ended during DRC
     - -10.26 (TDM outputs only)
     - -20.47
     - met
     - n/a
     - Metal2 density 29.82%
     - pads only
   * - build/lec_core
     - c9172ee
     - global route, region clock trees
     - -13.55 (clk -0.227)
     - -27.49
     - 0.05
     - 0
     - n/a
     - n/a
   * - build/lec_core
     - c9172ee
     - two repair rounds on the routes, signed off
     - -13.51 (TDM outputs; clk met)
     - n/a
     - -0.053 (shift, fast)
     - 0
     - 0
     - 860,606
   * - build/lec_core
     - 68135a2
     - three repair rounds on the routes, the second in shift, signed off
     - -13.51 (TDM outputs; clk +0.093)
     - n/a
     - met
     - 0
     - 0
     - 860,866
   * - build/dev_flow
     - 2bb602b with the new scripts
     - detailed route, port buffers, shift balance, input diodes
     - -0.22 (clk)
     - -0.41
     - 0.05
     - 0
     - 0
     - n/a
   * - build/dev_flow
     - 2bb602b with the new scripts
     - one closing round on the routes
     - -0.33 (clk)
     - n/a
     - 0.04
     - 0
     - n/a
     - n/a
   * - build/dev_rtl
     - 3473cdb
     - clock tree with the gated hub branches
     - +0.16 (clk)
     - 0.00
     - 0.05
     - n/a
     - n/a
     - n/a
   * - release (clean checkout)
     - 3473cdb
     - partition GDS; stopped at the abstract (assign in the netlist) and at --record with --release
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - release (clean checkout)
     - 02c164a
     - both levels signed off in full, every own check
     - +0.023 (clk)
     - 0.00
     - 0.052
     - 0
     - 0
     - 865,850
   * - build/lec_core (closing trial, copy of the release build)
     - e2482e5
     - routed, closing rounds to 9_6 (1 fanout miss), final
     - +0.03 (flow's extraction)
     - n/a
     - 0.05
     - 0
     - n/a
     - n/a
   * - clean checkout, stopped in its first closing round
     - e2482e5
     - routed (9_2)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - build/fo_test (two rounds on the trial's 9_6)
     - 9b4f522
     - routed, 0 misses on the flow's extraction
     - +0.02 (flow's extraction)
     - n/a
     - 0.05
     - 0
     - n/a
     - n/a
   * - release (clean checkout)
     - 9b4f522
     - both levels SIGNOFF PASS; flat timing crashed in sta, passing with the script of 4392c97 on the same results
     - +0.012 (clk)
     - 0.00
     - 0.051
     - 0
     - 0
     - 865,808
   * - release (clean checkout)
     - 4392c97
     - both levels SIGNOFF PASS, every own check passed in the run
     - +0.012 (clk)
     - 0.00
     - 0.051
     - 0
     - 0
     - 865,808
   * - build/lec_core_bypass, build/kupa_lec_bypass (release 1.1 ECO on the 4392c97 release run's 1.0 databases)
     - af537f7
     - both levels SIGNOFF PASS with their frozen tables and goals, every own check passed
     - +0.009 (clk)
     - 0.00
     - 0.051
     - 0
     - 0
     - 869,912
   * - release (clean checkout), release 1.0
     - a20ebfa
     - all four configurations SIGNOFF PASS in one make signoff, every own check passed; databases equal 4392c97's; 1.1's chip at the release bars killed for memory, passing when run again alone
     - +0.012 (clk)
     - 0.00
     - 0.051
     - 0
     - 0
     - 865,808
   * - release (clean checkout), release 1.1
     - a20ebfa
     - the same run; databases equal those of the af537f7 trials
     - +0.009 (clk)
     - 0.00
     - 0.051
     - 0
     - 0
     - 869,912
   * - build/lec_core_spares, first builds (release 1.2 ECO on the a20ebfa run's 1.1 databases)
     - 1833aff
     - partition signed off but crossings, goals and record; the chip's frozen check refused its unchanged database;
       flat CLK insertion 3.723 ns and skew 0.716 ns over their limits
     - +0.016 (clk)
     - 0.00
     - 0.011
     - 0
     - 0
     - 888,260
   * - release (clean checkout), release 1.2
     - b1e5b0c to 1a4c45d
     - lec_core-spares SIGNOFF PASS, at the release bars too; kupa_lec-spares OPEN (frozen, tool); every own check
       passed; 1.0 and 1.1 databases equal to their checksums
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core_overrun, first build (release 1.3 ECO on the b1e5b0c run's 1.2 databases)
     - 6af8abf, before the fourth gated net
     - routed, 22 nets changed and 15 neighbours rerouted; equiv and rtl failed on store_channel[4]
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core_overrun (release 1.3 ECO)
     - 6af8abf
     - routed, 25 nets changed and 15 neighbours rerouted; lec_core-overrun and kupa_lec-overrun signed off
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - release (clean checkout), releases 1.0 to 1.3
     - 12a79a3
     - lec_core-overrun and kupa_lec-overrun SIGNOFF PASS, at the release bars too; every own check passed; 1.0 to
       1.2 databases equal to their checksums, 1.3's equal to the build at 6af8abf
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core_overrun_held, first build (trial of release 1.3's change with every other net held)
     - 12a79a3 plus the trial's scripts, two neighbours released, 4 threads
     - routed, 25 nets changed and 2 released neighbours rerouted, no clock net; frozen, goals, routing, DRC,
       antenna and slack passed
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core_overrun_held (trial, strict hold, not a release)
     - 12a79a3 plus the committed trial scripts, 8 threads
     - routed, 25 nets changed and no other net rerouted, no clock net; frozen, goals (25), DRC, antenna and slack
       passed
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core_reframe, first three builds (release 1.4 ECO on the 12a79a3 run's 1.3 databases)
     - 063f888 before its pin-access and coverage rules
     - held route of the 13 changed nets: 1 short (0.35 um access rule), clean but the last ``hub_south`` group
       spent, 1 spacing violation (coverage rule); ``runs/lec_core_reframe_eco.rst``
     - n/a
     - n/a
     - n/a
     - 0
     - 1, 0, 1
     - 886,278
   * - build/lec_core_reframe (release 1.4 ECO)
     - 063f888
     - routed, 13 nets changed and no other net rerouted, no clock net; lec_core-reframe SIGNOFF PASS with
       ``--record`` (30 checks), release-bar run failed only on the missing record row
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - release (clean checkout), releases 1.0 to 1.4
     - 04065ee
     - lec_core-reframe and kupa_lec-reframe SIGNOFF PASS at the release bars (30, 31); every own check passed; 1.0
       to 1.3 databases equal to their checksums, 1.4's equal to the build at 063f888; 3 h 22 min
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core64, column plan (runs 1 and 2 of ``runs/lec_core64_floorplan.rst``)
     - b9cc033
     - global route, stopped unconverged
     - +0.69 (clk), after the tree
     - 0.00
     - 0.05
     - 12,233 after 3 iterations
     - n/a
     - n/a
   * - build/lec_core64, pinwheel, first full pass
     - 80e2b87, one closing round
     - GDS; signoff run on lec_core64 and kupa_lec64
     - -1.767 (clk)
     - -10.24
     - -0.015
     - 0
     - 10 (partition)
     - 889,426
   * - build/lec_core_select (release 1.5 ECO)
     - 88457e2 (layout), 51effdf (benches)
     - routed by metal alone on release 1.4; lec_core-select and kupa_lec-select SIGNOFF PASS with ``--record``
       and at the release bars (31, 32)
     - +0.001 (clk)
     - 0.00
     - 0.030
     - 0
     - 0
     - 886,278
   * - build/lec_core64, pinwheel at the frozen outline, second repair run
     - bd93f93, one closing round and a targeted round
     - GDS; lec_core64 and kupa_lec64 SIGNOFF PASS with ``--record`` (28, 30) and at the release bars (29, 31)
     - +0.328 (clk)
     - 0.00
     - 0.029
     - 0
     - 0
     - 881,700
