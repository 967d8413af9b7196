Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and
mode changes, and the budgets. A second reading of the plan added cases S1 to S5. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Tests are runs of the testbench
(``+test=NAME``) or the reference model's own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new channel has all coefficients zero, so a floor of rho times the largest coefficient is zero, every gain
       is zero and the channel never adapts.
     - high
     - Gain floor rho x max(DELTA, wmax) with DELTA = 0.01, in model and RTL.
     - ``+test=converge`` (bit-exact, the estimate moves off zero), ``model/check_convergence.py``
   * - R2
     - With one channel enabled, its pending bytes sit behind the gated ``u_state`` clock and arrive late.
     - high
     - Pending bytes read one timeslot ahead into the TDM holding register, opening the gate for that read.
     - ``+test=single``
   * - R3
     - The head moves one sample per pass, so a coefficient word needs two history words in three passes of four,
       which breaks the 11-cycle write-back.
     - high
     - History stream two read periods ahead, two-word window.
     - ``+test=workload`` and ``+test=chain`` (1,100 frames, every head alignment), bit-exact
   * - R4
     - Tap 1023 needs x(n-1024), which the last lane overwrites in the same pass.
     - medium
     - Each lane keeps its oldest sample in a register for its last tap.
     - ``+test=chain``, bit-exact with a reflection at tap 1023
   * - R5
     - With three lanes a shared address skips a word of the rotating 344/340/340 split.
     - medium
     - Per-lane base address and word count. Four lanes are used, so the case does not arise in this design.
     - first synthesis record in ``runs/``: LANES = 4 chosen; LANES = 3 is not implemented
   * - R6
     - A reset synchronizer in the SCLK domain releases only at the second SCLK edge, so the first access after reset
       loses two bits.
     - high
     - No synchronizer in the SCLK domain; reset ends at ``spi_cs_n`` falling, timed as recovery.
     - ``+test=spi`` and ``+test=resets``: a write and a read in the first transaction after each reset
   * - R7
     - A core reset clears one side of the SPI toggle, so the write that set the core reset is seen again. A TDM reset
       lets the CLK side take a cleared byte.
     - high
     - SPI crossing outside the core reset; receiving sides load their reference from the synchronized toggle while
       either side is in reset.
     - ``+test=resets``: each reset in mid-traffic, swept over the cycles of a transfer
   * - R8
     - The enable pass leaves the state words random.
     - medium
     - The initializing pass writes all eight state words.
     - ``+test=laws`` and ``+test=single`` after enabling; sign-off ``gatesim`` of the routed netlist from a random
       start (20 of 20 items pass, first full pass in ``runs/lec_core_first_pass.rst``); ``make four-state`` (pass)
   * - R9
     - In shift mode ``spi_cs_n`` and the reset bits still reach reset pins, and shifting reads and writes the SRAMs.
     - medium
     - ``rst_n`` is the only reset source in test mode; A_MEN held low.
     - ``make scan-shift`` on the routed netlist: every chain shifts with ``spi_cs_n`` high and the reset registers
       loaded with 1, and A_MEN stays low (pass, first full pass)
   * - R10
     - A 3 x 3 macro grid cannot reach 53% utilization in a square.
     - high
     - West column with lane 3's macros and ``u_state`` turned R90.
     - CI floorplan check (core side 2,426.76 um) and ``make utilization``: 51.5% of the free core area on the
       final database (second full pass, commit 68135a2)
   * - R11
     - ``u_state`` blocks vertical traffic through the hub.
     - medium
     - ``u_state`` turned along the hub's west edge; vertical traffic in channel V.
     - first global route: overflow 12 at the west pins, then 0 once they moved beside ``u_state`` (placement
       record in ``runs/``); the routed core has no detailed-route violation (first full pass)
   * - R12
     - A scan input captured on its launching edge misses hold by 0.9 to 1.9 ns against the TCLK insertion.
     - medium
     - Hold repair at both corners inserts delay cells.
     - ``make flat-timing``, shift mode at slow and fast: every ``scan_in`` meets hold, 3.06 ns or more (second
       full pass, commit 68135a2)
   * - R13
     - The scan-output budget left out the derate and the uncertainty.
     - low
     - Budget rewritten; TCLK insertion at the chain ends budgeted at 4.0 ns.
     - ``make flat-timing``: TCLK insertion at the chain ends is 3.49 to 3.53 ns, and ``scan_out[0]`` to
       ``scan_out[5]`` meet setup with 1.20 ns or more at the slow corner (second full pass, commit 68135a2)
   * - S1
     - ``spi_cs_n`` rising 2 ns after the last falling edge of a write clears the request before the CLK side takes
       it, so the write is lost.
     - high
     - Request toggle, address and data held in registers that only ``rst_n`` clears; ``spi_cs_n`` clears only the
       bit counter and shift register.
     - ``+test=spi`` (``spi_cs_n`` raised 2 ns after the last falling edge)
   * - S2
     - Normalizing the step by far-end power times mean gain gives an effective step of about 11 at speech onset on
       a sparse converged filter, so good coefficients are destroyed.
     - high
     - The lanes accumulate the proportionate NLMS normalizer sum g(w) x^2 in every pass, and the step divides by it.
     - ``model/check_convergence.py`` onset case
   * - S3
     - A core reset during an initializing pass leaves the channel enabled but running on random memory.
     - high
     - Initialized flag per channel, cleared by chip reset, core reset and disable; an uninitialized channel runs the
       initializing pass first.
     - ``+test=resets`` (core reset case)
   * - S4
     - The TDM output delay of 232.14 ns to BCLK falling, with the 14.65 ns setup uncertainty of BCLK, asks for the
       data 2.65 ns before its launching edge, so no design can meet it. The same omission made the ``spi_miso`` and
       ``scan_out`` delays (13 and 38 ns) 1.5 ns stricter than the 12 ns window.
     - medium
     - The limit was corrected to 217.493 ns, the window at the pin with the uncertainty applied (capture offset less
       12 ns less the setup uncertainty), and ``spi_miso`` and ``scan_out`` to 11.5 and 36.5 ns. The partition's TDM
       output budget was derived again, to 225.58 ns.
     - sign-off setup of ``tdm_sout`` and ``tdm_rout`` at both levels and ``make flat-timing``, judged in the next
       full run
   * - S5
     - A newly enabled channel sends the stale or random pending bytes of its ``u_state`` words before its first pass.
     - high
     - Pending bytes are read only for initialized channels; otherwise the idle code is loaded.
     - ``+test=laws`` (enable mid-frame), ``+test=single``

Register clock gates
--------------------

The clock gates of section "Register clock gates" of the specification came after RTL freeze, for idle power. They
were reviewed from the requirements, the specification and the change alone, by working the cases below through the
change and by simulation: the gated core ran in lock step with the core before the change, with the pins, every
gated group and the queue and state registers compared on each CLK edge, over 2.35 million cycles of random traffic,
overruns and resets, and ``lec_regs`` alone against its earlier version under dense random events. Gating faults
planted on purpose (the control enable a cycle late, the overrun term left out of the status enable, the busy term
left out of the access enable) each failed that comparison. The lock-step benches compare against the earlier RTL,
so they are not kept in the repository. No fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - No.
     - Case
     - Outcome
     - Covered by
   * - G1
     - Every load of every register in a gated group, including clears by a register write and loads in consecutive
       cycles, has its enable flip-flop set in the cycle before; every gate's enable comes straight from a flip-flop.
     - correct
     - lock-step simulation; bench runs on RTL; sign-off clock-gating setup and hold on the layout
   * - G2
     - ``scan_en`` opens every gate in shift; in capture each gate follows its enable flip-flop, which is an ordinary
       scan flip-flop.
     - correct
     - ``make scan-shift`` on the routed netlist
   * - G3
     - Chip reset, core reset and TDM reset reach every gated register asynchronously with its gate closed; no group
       relies on a synchronous clear.
     - correct
     - ``+test=resets``, ``+test=chip_reset``, ``+test=tdm_reset``; lock-step simulation with random resets
   * - G4
     - An SPI read of a gated register returns its held value; no register clears on a read.
     - correct
     - ``+test=spi``, lock-step simulation
   * - G5
     - A write in the first cycle after the release of each reset lands.
     - correct
     - lock-step simulation swept across each release
   * - G6
     - ``arrival_valid`` in the pass enable is redundant, since an arrival always sets the pending read that holds off
       the pass; the report gate stays open about 170 cycles after each pass.
     - no fault, some power under load
     - none needed
