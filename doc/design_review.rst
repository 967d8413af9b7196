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

Finding from the chip mutants
-----------------------------

Working chip mutant 21 through the sequencer showed a fault of release 1.0 under overload. While a channel's pass
runs, its store is held back by the guard of ``store_allowed``. If an arrival of another initialized channel comes
in the meantime, it overwrites the held store, so the first arrival's bytes are never processed and no overrun is
counted, and that channel's next pass processes its previous frame's bytes again. The interface document allows
only an arrival whose channel is still queued to be dropped. A scratch simulation with all 32 channels enabled lost
one store with CLK at 60 ns and three at 30 ns, and none at 20 ns. It cannot happen at the nominal 90.112 MHz, where
a pass ends well inside a timeslot, and the ``overrun`` run, at 60 ns, checks only that each Rout byte appeared
earlier on Rin, so it does not see it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With CLK at 60 ns and every channel enabled, an arrival that meets another channel's held store overwrites
       it, and an accepted arrival is lost without an overrun.
     - medium (outside the nominal clock)
     - Open in releases 1.0 to 1.2, whose logic it predates. Fixed in release 1.3 by metal alone: the arrival that
       meets a pending store is the overrun, so the held store is kept (section "Release 1.3: the held-store
       overrun" below).
     - releases 1.0 to 1.2: none, listed in the README as open. Release 1.3: the overload phases of the bench's
       ``+test=overrun`` run, which fail on the release 1.2 sources

Finding from the partition mutants
----------------------------------

Working the partition's mutant 94 of release 1.3 (``lec_tdm``, ``slot_start`` inverted for ``load_seen``) through
the TDM send side showed a fault of release 1.0 after an early frame sync. The send side takes a byte from a buffer
only at the start of a timeslot of that buffer's parity. After a frame sync in the last bit of an even timeslot, the
load that follows that timeslot's arrival reaches the even buffer after timeslot 0 has started, stays pending, and
the load for timeslot 2 toggles the same buffer back, so timeslot 2 sees no load. ``lec_tdm`` is the same file in
every release, so every release has the fault. The mutant sends channel 2's bytes there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L2
     - A frame sync in the last bit of timeslot 30, 14 or 0, which the interface allows and which restarts the
       count, makes timeslot 2 of the new frame send 0xFF on Sout and Rout instead of channel 2's bytes (CA and EB
       in the bench's first case). After an odd timeslot nothing is lost beyond timeslots 0 and 1, which the
       interface document lets send 0xFF.
     - low (one sample of channel 2 for each early frame sync)
     - Open in releases 1.0 to 1.3. Fixed in release 1.4 by metal alone: each reference follows its toggle in every
       bit period of a timeslot of its parity and in the first two of every timeslot, so a late load is dropped
       rather than cancel the next one (section "Release 1.4: late send loads after a frame restart" below).
     - releases 1.0 to 1.3: the bench's ``+test=frame_restart`` run in a sign-off configuration of its own (``make
       frame-restart-case``), listed in ``signoff/pending``. Release 1.4: the same run inside the sign-off bench's
       ``+test=send_restart`` run, and ``+test=restart_sweep``, which puts the frame sync in each of the 256 bit
       periods and fails on the release 1.3 RTL at the 32 that the specification gives
   * - L3
     - By the same mechanism, a load that reaches the TDM side after its own timeslot has started, as under a CLK
       far below the nominal one, cancels the next load into the same buffer.
     - low (outside the nominal clock)
     - Open in releases 1.0 to 1.3. Fixed in release 1.4 with L2 for a load seen by the second rising BCLK edge of
       the following timeslot. A later load still cancels the next one, which no enable rule can avoid (N2).
     - releases 1.0 to 1.3: none. Release 1.4: the ``+test=late_load`` run, whose points in the late row fail on
       the release 1.3 RTL (``make reframe-sweeps``)

Release 1.1: transparent bypass
-------------------------------

The bypass of release 1.1 (specification, section "Release 1.1: transparent bypass") was reviewed twice. The plan's
review gave E1 to E4. The change itself, as RTL and documents, was then reviewed from the requirements, the release
1.0 documents and the change alone, by working the cases below through it and by simulation: small directed benches,
a sweep of the BYPASS write across a whole pass, and the 1.1 core in lock step with the 1.0 core over eight seeds of
about 300 frames with random CHAN_CTRL, MU and CTRL writes and random chip, core and TDM resets, at the nominal CLK and
down to 25 MHz to force overruns. Only the bypassed Sout bytes differed, each the Sin byte of the arrival that its
pass served. Those benches compare against the earlier RTL, so they are not kept in the repository. The review found
no fault in the logic. B1 to B8 are its findings on the documents and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan put every new flip-flop on the per-channel control group's gate, which passes edges only on an SPI
       write. With one write of BYPASS and no SPI traffic after it, the per-pass copy is never loaded at the
       channel's ``pass_start``, and Sout stays processed while BYPASS reads back 1.
     - high
     - Only the 32 CHAN_CTRL bits join the control gate. The per-pass copies are taken with the law on the pass's
       own clocks, ``pass_bypass`` behind ``u_seq.u_gate_pass`` and ``bypass_q`` on the channel unit's gate.
     - ``+test=bypass``, its case with BYPASS written once and no SPI traffic after it
   * - E2
     - The signed-off database has every free site filled, and the ECO legalizer locks fillers, so new cells find
       no site. Removing fillers, or moving a resized 1.0 driver, breaks the ``[frozen]`` placement item.
     - high
     - The ECO starts from the routed database before fill, locks every 1.0 cell while new cells are legalized,
       keeps a resized 1.0 cell only where it fits in place, and fills last.
     - ``signoff/lec_core_bypass.toml``, check ``frozen`` with placement kept, and goals ``cells_moved`` and
       ``cells_removed`` at 0
   * - E3
     - The closing rounds run in func only, where the scan hops are off by case analysis, so the new Q-to-SI hops
       never get hold repair. Release 1.0's shift hold slack is +0.059 ns at the fast corner.
     - high
     - One repair round in shift, at every corner, before the functional closing rounds.
     - ``signoff/lec_core_bypass.toml``, check ``slack`` in shift at both corners
   * - E4
     - All new flip-flops on one chain make it about 34 longer than the others, against the rule of one.
     - low
     - The new flip-flops are spread over the six chains, at most one more on a chain than on any other.
     - ``make floorplan-check-bypass`` (chain lengths) and ``make scan-shift-bypass``
   * - B1
     - The outcome of a BYPASS write near the end of timeslot c was tied to the start of the pass, which the
       interface document never placed in time, so a bench could not tell which frame's Sout is raw first.
     - medium
     - The outcomes table gives it in pin terms: before the end of the timeslot acts from frame f+1, after the
       pass has started from frame f+2, free in between, with the 14 and 9 CLK cycles to the start.
     - ``+test=bypass``, its timing case
   * - B2
     - The change came with no model, case or bench run, so a mutant that drops the selection would pass.
     - medium
     - The model gained BYPASS and ``+test=bypass`` plays its generated cases.
     - ``+test=bypass``, mutants of the 1.1 configuration
   * - B3
     - The first pass that takes FREEZE still applies the step of the pass before it, which the new text did not
       say.
     - low
     - The interface document says so, as release 1.0 behaves.
     - ``+test=bypass``, its FREEZE case against the model
   * - B4
     - An arrival during its own channel's initializing pass, possible only when CLK is too slow for the passes to
       keep up, has its bytes dropped, so the next pass with BYPASS set sends the idle code.
     - low
     - Listed in the outcomes table. The pins match release 1.0, so the RTL stays as it is.
     - none; outside the nominal clock
   * - B5
     - After a TDM reset the first frame carries what the passes before the reset left, so "the delay stays one
       frame" does not hold for it.
     - low
     - The sentence now applies to a channel with an arrival in frame f, and names the TDM reset.
     - ``+test=bypass``, its reset case
   * - B6
     - CHAN_CTRL is written whole, so a host that writes 0x0010 to set BYPASS disables the channel and loses its
       coefficients.
     - low
     - The interface document tells the host to write ENABLE, ALAW and NLP_EN as they stand.
     - documentation only
   * - B7
     - The plan repaired the new scan hops' hold at the fast corner only.
     - low
     - The shift round reads the slow, typical and fast corners, as every repair round does, and the document says so.
     - ``signoff/lec_core_bypass.toml``, check ``slack``
   * - B8
     - The specification still listed the 1.0 latched controls, gate counts and chain lengths, and gave chains of 818
       or 817 flip-flops where the database holds 820 or 819.
     - low
     - Corrected in the specification as part of release 1.1's patch.
     - documentation only

Release 1.2: a base for metal-only changes
------------------------------------------

The plan of release 1.2 (specification, section "Release 1.2: a base for metal-only changes") was reviewed before the
change was written, which gave P1 to P4. The change, as its specification section, interface entry, RTL and bench,
was then reviewed from the requirements and the change alone by working cases through it: REVISION reads after each
reset and during a core reset, reads at 0x07 to 0x09 and writes to 0x08, a metal-only use of a spare gate, of a
spare flip-flop and of a diode in each region, scan shift and capture with the spare flip-flops clocked, and idle
power with them as sinks. That review simulated the 1.2 chip bench's ``+test=revision`` run (BENCH PASS) and found
no fault in the logic. R1 to R5 are its findings on the documents and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The decap test placed decap cells in a copy of the filled partition after detailed routing. Metal1 routed
       over filler-only rows then meets the decap cells' Metal1 and fails M1.b, so release 1.2 would ship without
       decap on a test of the wrong order, and fill is a base layer from then on.
     - medium
     - The ECO places decap cells on free sites before its own detailed route, and the final DRC judges them.
     - ``signoff/lec_core_spares.toml``, check ``drc``, with the decap count in the ECO's run record
   * - P2
     - A spare flip-flop with its clock tied low must join a lane-clock leaf in the metal-only release, and the
       fanout limit of 8 binds the clock leaves and reset nets, so the ninth sink fails and cannot be split without
       a new cell.
     - medium
     - Each spare flip-flop joins a leaf of its region's clock and its region's reset net in release 1.2, with full
       leaves split by added buffers, and release 1.2's sign-off judges them as sinks.
     - ``signoff/lec_core_spares.toml``, checks ``electrical`` and ``clocks``; the trial of a metal-only change
   * - P3
     - A spare buffer 230 um from its driver, reached by Metal2, has an antenna ratio of about 255 against the kit's
       200, and a metal-only change cannot add a diode.
     - medium
     - One ``sg13g2_antennanp`` in every group, its pin tied through the group's tie cell.
     - ``make spares-check`` (every group complete); the trial's antenna check
   * - P4
     - Telling release 1.0 from 1.1 by setting BYPASS on an enabled channel passes a frame of Sin unprocessed on a
       full card.
     - low
     - The probe is made on a disabled channel.
     - ``+test=revision``, which writes and reads back BYPASS on disabled channels and checks that their Sout stays
       the idle code
   * - R1
     - A hub spare flip-flop took the reset of the nearest flip-flop on its clock branch, which could be a
       synchronizer stage's raw ``rst_n``, or the core reset for a register fix that must survive it.
     - medium
     - Each clock domain lists the resets that its spares may take (specification, "Spare groups"), which leave
       out synchronizer stages and the SPI unit's transfer reset, and a spare takes the nearest reset pin of those.
       Hub spares on CLK take the chip reset near the registers and the core reset near the sequencer.
     - the ECO's log, which names each spare's clock leaf and reset
   * - R2
     - The interface document gave the wrong cost of making the release probe on an enabled channel.
     - low
     - It now says that the probe as written disables the channel, and what BYPASS alone would do.
     - documentation only
   * - R3
     - The description of a metal change of a REVISION bit left out Via1, the fill and the other files that hold
       the value.
     - low
     - The specification lists them.
     - documentation only
   * - R4
     - The specification did not say how a change wires a spare flip-flop's scan pins.
     - low
     - A change cuts only D and leaves the spare off the chains. Its logic is then not covered by scan capture.
     - documentation only; a weakness of any such change
   * - R5
     - The hub's spare flip-flops on the ungated CLK branch, and any leaf buffers added for them, toggle in idle.
     - low
     - Judged by the idle power check of release 1.2.
     - ``make idle-power-spares``

Release 1.3: the held-store overrun
-----------------------------------

The plan of release 1.3 (specification, section "Release 1.3: the held-store overrun") was reviewed from the
requirements and the plan before the change was written, which gave M1 to M5. The change itself, as its
specification section, interface entries, RTL and model, was then reviewed afresh from the requirements, the
specification and the patch alone, by working cases through it. That review built a bench of its own around the
patched sequencer and channel unit, tagged every arrival's bytes, and followed each one to the pass that read it or to
OVERRUN_COUNT. It found the rule true in every run from the nominal clock down to 65 cycles a timeslot, and the same
bench on the release 1.2 RTL lost 55 arrivals at 100 cycles a timeslot. V1 to V5 are its findings, and V6 was
found while the testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Channel 5's store is held behind its own pass and channel 6, still queued, arrives. Read as loading the store
       registers on any initialized arrival, the fault statement had channel 6's bytes replace the held store.
     - none in the design
     - The store registers load on the queue term, which is false for a queued channel, so that arrival loads
       nothing and is counted once. The specification states the load term and lists the case as unchanged.
     - directed case of the ``+test=overrun`` run: a queued channel arrives during a hold
   * - M2
     - The rule "every arrival is processed with its own bytes or counted" is false on correct RTL for the first
       arrival after an enable, a chip or core reset during a hold, and a disable and re-enable of the held
       channel, so a scoreboard of that rule fails on good RTL.
     - medium
     - The rule covers enabled, initialized channels, and the three exceptions and their outcomes are in the
       specification and the interface document. The scoreboard excludes exactly those cases.
     - directed cases of the ``+test=overrun`` run for each exception, and its overload scoreboard
   * - M3
     - The plan's conflict term included "not issued in this cycle", an issue term decoded from the end of a pass
       and the state port's arbitration. Paths from it through two spare gates and a wire to the load enable of 21
       store bits are new, so the 1.2 slack of the arrival decode does not bound them.
     - medium
     - The conflict term is the store-load term and ``store_pending`` alone, so an arrival in the issuing cycle is
       also an overrun (stated). The spares were chosen from the 1.2 arrival and required times with each pair's
       gate and wire delays added, keeping only pairs that leave positive slack.
     - the slack table of the ECO record and check ``slack`` of ``lec_core-overrun``. The ``+test=overrun`` run
       stops CLK for 0 to 19 cycles inside a hold before an unqueued channel arrives, so that one step of the sweep
       arrives in the issuing cycle, and checks that the outcome turns once from sent to counted;
       ``make overrun-issue-probe`` builds the same run with a probe of the issue cycle and fails unless exactly
       one step landed in it and was counted
   * - M4
     - Base layers were kept only in the partition's frozen check. The chip GDS is reassembled with its fill at each
       build, and the chip's frozen start (release 1.0's database) holds no fill, so a changed Activ or GatPoly fill
       shape in the chip GDS would pass every check.
     - medium
     - ``scripts/base_xor.py`` compares every layer of the 1.3 chip GDS outside Metal1 to Metal5 and their vias
       with release 1.2's, and fails on a copy with one Activ shape moved.
     - ``make base-xor`` and ``make base-xor-probe`` in ``make signoff``
   * - M5
     - The plan put the overload threshold at a CLK period of 60 ns, although a 340-cycle pass outlasts a timeslot
       from 11.49 ns, so its 30 ns run was an overload too.
     - low
     - The specification derives the limit. The bench's 317-cycle passes stop fitting a frame above 12 ns, so a
       run at 12 ns sees no collision and the overload runs are at 13, 30 and 60 ns.
     - the overload phases of the ``+test=overrun`` run at the three periods
   * - V1
     - The bench and the L1 row were those of release 1.2, whose ``overrun`` run checks only that each Rout byte
       appeared earlier on Rin. A sequencer with the conflict term forced to 0 (release 1.2's logic) passed it.
     - medium
     - The overload run tags each arrival's bytes and checks that every enabled, initialized arrival is processed
       with its own bytes or counted, and that OVERRUN_COUNT equals the number dropped. L1 is updated above.
     - the ``+test=overrun`` run, seen to fail on the release 1.2 sources (``make overrun-bench-probe``)
   * - V2
     - The overload limit left out the sequencer's four cycles around each pass. With the queue backed up a pass
       begins every 344 cycles (321 for the bench's 317-cycle passes), so the queue backs up from 11.36 ns rather
       than 11.49 ns, and the margin at the nominal clock is 8 cycles rather than 12.
     - low
     - The specification and the interface document give both figures and the 344-cycle interval.
     - documentation only; the overload phases at 13 ns and above are past both limits
   * - V3
     - The reference model follows the queue but not the sequencer's cycles, so its overrun counts under overload
       differ from the RTL's, although the specification said it implements the document bit for bit.
     - low
     - The specification says that the model is exact at the nominal clock only, and the overload run checks the
       rule with its own scoreboard.
     - the ``+test=overrun`` run
   * - V4
     - The interface table said that an uninitialized channel arriving while bytes are held is queued without an
       overrun, although one that is still queued for its initializing pass is an overrun.
     - low
     - The row now reads "not yet initialized and not queued".
     - documentation only
   * - V5
     - Both documents still said that every arrival of an enabled channel queues a pass, and the word 8c row did not
       name the held store of a channel disabled during its pass.
     - low
     - Both sentences and the row are corrected.
     - documentation only
   * - V6
     - Queued channels were said to be served in arrival order. The sequencer serves the first queued channel after
       the last arrival's slot, which differs once a channel waits more than a frame (overload only), and the model
       serves them first in, first out.
     - low
     - The specification now states the sequencer's order. The overload scoreboard does not check the order.
     - documentation only

Release 1.4: late send loads after a frame restart
--------------------------------------------------

The plan of release 1.4 (specification, section "Release 1.4: late send loads after a frame restart") was reviewed
from the requirements and the plan, with the release 1.3 send side and sequencer RTL, the crossing sections of the
specification and the two 1.3 ECO records, before the change was written. It found the fix sound for on-time loads at
the nominal clocks, across the 31 to 0 boundary, for restarting frame syncs in every bit period, and for the three
resets and scan, and gave N1 to N3. The rows after them were found while the change, its documents and its bench were
written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - CLK restarts so that a load's toggle changes just after the sixth rising edge of its own timeslot s. The
       synchronizer's second stage has it after the seventh edge, so the reference could take it only at the first
       edge of timeslot s+1, which has the other parity, where the planned rule held it. The load for s+2 then
       toggles the buffer back, and s+2 sends 0xFF as in release 1.3.
     - high
     - Each reference also takes its toggle in the first two bit periods of every timeslot. The on-time load of the
       next timeslot of that parity follows an arrival sampled at the falling edge before the first of them, so it
       cannot show before the third.
     - ``+test=late_load``: its points in the last bit periods of timeslot s and the first of s+1 fail on the release
       1.3 RTL and pass on release 1.4
   * - N2
     - CLK is stopped across the arrival of timeslot s and restarts in bit 2 of s+1. The late load for s and the load
       for s+2 then both toggle buffer p inside s+1, and s+2 sends 0xFF on release 1.4 as on 1.3. A toggle cannot
       count two events, so no enable rule gives the planned outcome for such a load.
     - medium
     - The table splits the late-load row at the second rising edge of the following timeslot and states the later
       case as unchanged. The specification derives both CLK-side times (3,173.83 and 7,568.36 ns).
     - ``+test=late_load``: its points from the last bit period of timeslot s into s+1 expect the unchanged outcome
       on both releases
   * - N3
     - The plan let CI sit near 30 minutes. The requirements aim at 20, CI took about 50 on release 1.3, and release
       1.4 adds a fifth bench and two sweeps.
     - medium
     - ``make test`` runs release 1.4's lock, design, bench, mutants and coverage with a fixed subset of the sweeps.
       The earlier releases' benches, mutants and proofs and the full sweeps run in ``make signoff``, each on its
       own release.
     - CI's own timing on the landing, and the clean-checkout ``make signoff``
   * - P1
     - After a restarting frame sync, timeslot 0 of the new frame carries the rest of the byte that the sync cut
       short, followed by ones, because the send shift registers go on shifting when no load is due. The documents
       said that timeslots 0 and 1 send 0xFF. Both releases behave so.
     - low
     - The interface document gives timeslot 0's outcome for each bit period of the frame.
     - ``+test=restart_sweep`` reports what timeslot 0 sent at each point (it passed with the rest of the cut byte
       at 207 of the 224 mid-timeslot points on release 1.4) but does not check it, nor timeslot 1
   * - P2
     - The late-load row that release 1.4 leaves unchanged cannot be reached by one CLK stop across the arrival of
       timeslot s, because such a stop also spans the arrival of s-1 and loses both arrivals. A stop long enough can
       also lose a load rather than make it late, since a later arrival replaces a read that has not issued.
     - low
     - The specification states both. The bench lets CLK run three cycles after the arrival of s-1 and then stops it
       across the arrival of s, which meets the pending store of s-1 and is counted as an overrun.
     - ``+test=late_load``, whose row-3 points check OVERRUN_COUNT and the next frame's bytes
   * - P3
     - In releases 1.0 to 1.3 a core reset from bit 1 of timeslot 31 on, after an odd number of loads of even
       timeslots since the last reset (which a frame restart can leave), changes the even toggle after timeslot 0
       has started, and the change cancels the first load after the reset, that of timeslot 2.
     - low
     - Found by working the case through the RTL and by a scratch simulation of ``lec_tdm`` alone. Release 1.4 drops
       the late change, so timeslot 2 keeps its byte. The interface document states the case for releases 1.0 to
       1.3.
     - none in the project's benches
   * - P4
     - The send side counts a toggle's changes modulo 2. A late load still pending at the start of timeslot c+4,
       with the load for c+4 changing the toggle only in the last two bit periods before that start, sends c+4's
       bytes, and the load for c+4 is then late in turn.
     - low
     - The specification states the rule, and the outcomes table assumes that the next load is on time.
     - none
   * - P5
     - The first mapping of the ECO admitted a spare pin whose only access point had another net's Metal2 wire on the
       neighbouring track, and the route with every other net held left a short there after 64 iterations. A later
       choice rerouted a tie net whose other pins the held wires crowded.
     - medium (layout only)
     - A pin that the change wires needs an access point with its own and both neighbouring Metal2 tracks clear,
       the other pins of the tie nets that a spare leaves need one that a via can land on, and the last complete
       spare group of a region is not used.
     - the ECO record's table of routes, and the release's route with 0 violations and 0 other nets rerouted

The change itself, as its RTL, model and document patch, was then reviewed afresh from the requirements, the
specification and the patch alone. That review rebuilt the send side of the patched ``lec_tdm`` with a modelled CLK
side, ran both releases side by side, and found the rule sound for on-time loads at the nominal clocks, across the 31
to 0 boundary, for restarting frame syncs in all 256 bit periods (matching the interface document's table), for held
and repeated frame syncs, at both late-load limits, for core resets in each bit of timeslot 31 (P3) and for scan. It
recomputed every derived figure and found them right. R1 to R7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CLK stays slow, so that loads land 6.5 to 8.5 bit periods after their arrival (at a CLK period of about 200
       to 260 ns, the loads of 15 CLK edges or more, such as a store and a read). Release 1.3 then sends a
       timeslot's bytes when its load and the previous load of its parity are both late, because each late change
       is taken at the next start of its parity, when the buffer already holds that timeslot's bytes. Release 1.4
       drops every late load and sends 0xFF in its timeslot. The documents treated the slow-CLK case as fixed.
     - medium
     - A toggle per buffer cannot keep both behaviours, and release 1.4 keeps the rule that a late load is never
       sent in another timeslot's place. Such a CLK is far past the overload limit, where arrivals overrun anyway,
       and the load after an overrun is a read alone, which stays on time up to about 288 ns (an idle code up to
       about 529 ns). The specification and the interface document state each release's outcome under a slow CLK.
     - none in the project's benches; the review's own simulation at CLK periods of 250 to 680 ns
   * - R2
     - No run covered the dropping of a late load, and the restart rows that release 1.4 changes were reasoning
       only. ``+test=frame_restart`` accepts any byte in timeslots 0 and 1.
     - medium
     - The review saw the patch without its bench. The bench's ``+test=late_load`` and ``+test=restart_sweep`` runs
       cover both, and the interface document states what timeslot 0 sends (P1).
     - ``+test=late_load``, ``+test=restart_sweep``, and ``make reframe-sweeps`` on the release 1.3 RTL
   * - R3
     - The patch edits ``rtl/`` in place, and the ECO script, sign-off configuration and spare mapping are not in it.
     - none in the design
     - The patch is ``eco/reframe.patch``, which make applies to a copy of release 1.3's sources. The script, the
       sign-off configurations and the mapping are in ``eco/`` and ``signoff/`` and in the ECO record.
     - the clean-checkout ``make signoff``
   * - R4
     - The documents put the late-load limit at the start of the load's timeslot. A load landing 4,071 ns after its
       arrival, before timeslot c+2 starts at 4,150 ns, is still late, since the limit is the seventh rising edge of
       timeslot c+1 (3,173.83 ns).
     - low
     - Both documents define a late load by the seventh rising edge of the timeslot before its own.
     - documentation; ``+test=late_load`` measures the limit at 978.1 ns before the timeslot starts
   * - R5
     - A stop of more than about 6,750 ns before a load also makes the load of the next timeslot late, and with a
       steady CLK period above 473.02 ns the next load is never on time, so the late-load table's last row could
       not apply as written.
     - low
     - Both documents state the case of the next timeslot and no longer give the steady period for that row.
     - documentation
   * - R6
     - "Every other rising edge" read as alternate edges, and the interface row for a load seen in the first two bit
       periods of a timeslot did not except that timeslot's own send decision.
     - low
     - The documents name the edges.
     - documentation
   * - R7
     - The new comment in ``lec_tdm`` ran to six lines above the wrong statement.
     - low
     - It is two short comments above the statements they describe.
     - none

Kupa-LEC-64: a 64 ms derivative
-------------------------------

The plan of Kupa-LEC-64 was reviewed from the requirements and the plan's section on the derivative, with the earlier
sections that it builds on, before the derivative's specification was written. Its figures were recomputed from the
kit's SRAM views (macro size, read time, area, die, pass, bond wires and idle ratio) and held within the plan's
rounding. D1 to D3 are its findings. It also noted, as a risk and not a fault, that the hub column holds about
277,000 um2 beside ``u_state`` against about 354,000 um2 that the hub logic and the lanes' share need, so the hub
logic also takes the two 40 um gaps and the lanes' overflow the column's ends.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.4's overload runs start at a 13 ns CLK, just past the period at which its 317-cycle passes stop
       fitting a timeslot. At 13 ns a 189-cycle pass takes 2.46 us of the 3.906 us timeslot, so the queue never
       backs up, no store is held and OVERRUN_COUNT stays 0. The scoreboard then passes with nothing tested, and a
       mutant that drops the overrun term survives.
     - medium
     - The specification derives the overload periods from the derivative's pass (20.67 ns for the pass alone,
       20.24 ns with the sequencer's four cycles), so the runs are at 22, 30 and 60 ns. Each overload run and
       held-store case fails when it saw no held store and no overrun.
     - ``+test=overrun`` of the derivative's testbench, whose phases fail with no overrun and no held store (111
       overruns at 22 ns, 14 held stores in the run). The same run with ``+overload_ns=13`` ends in BENCH FAIL with
       "no overrun and no held store" (``runs/lec_core64_first_pass.rst``). The derivative's mutants, 93.3% caught.
   * - D2
     - The plan kept the derivative in a target of its own, outside ``make signoff``, and gave CI only its bench and
       mutants. A landing that leaves a 1024x64 macro's VDDARRAY! pin unconnected, or lets ``u_state``'s halo
       overlap a lane channel, then passes CI, and ``make signoff`` passes at every level it builds while
       ``kupa_lec64`` has never signed off.
     - medium
     - ``make signoff`` builds and signs off both parts in one run of one commit. CI runs the derivative's lock,
       design, bench and mutants, its flow through global placement, ``--early`` on both its levels and the
       floorplan and scan check, near 20 minutes with fixed subsets.
     - CI runs ``make test`` on both parts side by side, ``make floorplan-check lec64-check`` and
       ``make early early-64``. Its floorplan step failed once on the first build (a macro 0.16 um past the core
       and 512 unconstrained SRAM endpoints), before the fix. ``scripts/signoff_all.sh`` builds the derivative
       beside Kupa-LEC's chain. Open: that ``make signoff`` has not run whole from a clean checkout, and CI took
       over 20 minutes (README).
   * - D3
     - The plan took the early idle figure at first placement, with a 13% trigger. Placement has ideal clocks, and in
       idle nearly all the power is the ungated hub's clock, so the tree adds more to idle than to full load. A
       placement figure of 12.9%, with the tree adding 40% to the idle power and 15% to the rest, ends at 15.3%
       after routing with no review triggered.
     - low
     - The early figure is taken after clock-tree synthesis on the first placed database, with the 13% trigger
       kept.
     - ``make idle-power-cts-64`` on the first pass's clock-tree database: 12.2% (2.420 of 19.840 mW, an estimate on
       placement parasitics), under the trigger, so the hub's gating was not reviewed; the column plan's database
       had given 13.7%. ``make idle-power-64`` on the signed-off netlist: 12.6% (2.557 of 20.256 mW).

The specification, with the Kupa-LEC-64 sections of the interface document and the pad ring document, was then
reviewed afresh against the requirements, the plan and release 1.4's specification, by recomputing every derived
figure from the tail length, the 1024x64 macro's LEF and slow Liberty views, the pass schedule and the model. The
figures hold: the macro's 784.48 x 336.46 um and 7.16 to 7.58 ns read, 2.45 mm2 of macros and halos and a side of
about 2,030 um, the 140-cycle lane phase and the 189-cycle pass (bound 210, limit 212, 6,784 cycles a frame),
REG_D = 256 with Dt below 2^32, the overload limits of 20.67, 20.24, 18.43 and 18.08 ns and the 11.5 frames in which
the 22 ns phase falls a frame behind, the window cases' 22.3 and 5.3 dB (8.2 and 20.3 dB with the last reflection
moved to 513 and 511 samples), the convergence figures at both tail lengths, and the corner wires of 3.19 mm at
44.6 degrees and 2.38 mm at 41.8 degrees. The idle ratio comes to 12.4% when every gated part of release 1.4's 2.32 of
29.92 mW scales with the lane cycles, inside the estimate. Plain wording errors were corrected in the specification
itself (the sign bit of the lane accumulator, the gain at which REG_D's -45 dBFS holds, and the pass interval of the
held-store cases). K1 to K5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The documents say that the filter covers echo delays of 0 to 511 samples and that the part of a path beyond
       511 samples (63.9 ms) is not cancelled, without saying where a delay is counted. The model counts it from the
       Rin sample of the same arrival. Rout carries that sample one frame later, so a path measured from the Rout
       pin, as a line card or a G.168 test set sees it, lands one tap further. With its last reflection 511 samples
       after Rout, ``window_end`` needs tap 512, and the model gives 8.2 dB over the last 256 passes instead of
       22.3 dB. Seen from the pins the window is 0 to 510 samples (63.75 ms), and Kupa-LEC's 0 to 1,022.
     - medium
     - Both documents state that a delay counts from the Rin sample that the pass filters, and give the window at
       the Rout and Sin pins as 0 to 510 samples.
     - open: documentation. A window case whose path is built from the Rout side would show the edge.
   * - K2
     - The bound of 10 log10(E / E_beyond) on the echo return loss enhancement, and the statement that the part of a
       path beyond the window is not cancelled, hold only while the far-end samples are uncorrelated across the
       distance from the last tap to the reflection. With a tone in place of the noise, ``window_beyond``'s path
       converges in the model to 34.3 dB at 300 Hz and 41.3 dB at 1 kHz, against the stated maximum of 6.3 dB,
       because the taps inside the window also model the periodic reflection beyond it.
     - low
     - Both documents give the bound for a far-end signal such as the cases' noise, and note that a narrowband or
       periodic far-end signal can be cancelled beyond the window.
     - open: documentation. ``window_beyond`` keeps its noise.
   * - K3
     - The plan places the spare groups (release 1.2's kit, every logic cell within 250 um of a complete group), the
       REVISION tie cells and the decap in the flow rather than by ECO, and the specification states none of it.
       Read through release 1.4's specification, which it otherwise follows, the kit comes from release 1.1's cell
       counts, the groups go in by ECO on regions named hub, hub_south, V, U and L that this floorplan does not have,
       and the cells added are counted against a frozen database. The flow and the spare check therefore rest on
       settings that no document gives (a 250 um reach, a 200 um cover radius, four lane regions and the hub), and
       so do the lane clock regions of the tree.
     - medium
     - A section of the specification gives the spare groups at placement (kit, the regions of this floorplan, grid
       and count, the 250 um rule), the REVISION ties for 0x0100, the decap before detailed routing and the clock
       regions.
     - The specification's section "Floorplan" now states the kit, the farthest-cell placement with its 190 um cover
       radius, the lane and hub clock and reset rules, and the decap. ``make spares-check-64`` and
       ``make spares-check-64-probe`` judge the 250 um rule on the final database.
   * - K4
     - The specification moves release 1.4's held-store cases to about 78 ns, where 193 cycles last as long as 321
       did at 47 ns. At 78 ns a read over SPI at the nominal 20 MHz SCLK returns 0, since the interface document
       needs CLK at 20 MHz or faster, and those cases read OVERRUN_COUNT throughout. The derivative's testbench
       instead lengthens the chain of back-to-back passes to slots 2 to 24, holds channel 24's store and brings
       channel 25 (partner 9 in slot bit 4) into the hold near 48 ns. The two readings give different channels,
       periods and SCLK.
     - low
     - The specification gives the chain, the channels of each case and the period that the testbench uses, or the
       slower SCLK that a run at 78 ns needs.
     - the hold cases of ``+test=overrun`` in the derivative's testbench. The specification's section "Overload
       limit" now gives the testbench's chain and periods.
   * - K5
     - Each held-store case is to fail when it saw no held store and no overrun. The cases of a disable, a core
       reset, a chip reset and a first arrival after an enable during a hold must count nothing, so at the ports a
       hold that happened and a chain that kept up look alike. Read literally, the rule fails these cases on good
       RTL. Read as the expected outcome, it passes them with nothing tested.
     - low
     - The specification says how such a case shows its hold, for example by a counted case of the same chain at a
       CLK period within a stated number of cycles, as the testbench does with 40 cycles.
     - ``+test=overrun`` in the derivative's testbench, whose no-count hold cases fail unless a counted point of the
       same chain lies within 40 cycles. The specification's section "Overload limit" now states the rule.

A chip reset released during an SPI transaction
-----------------------------------------------

Working a chip reset that ends while ``spi_cs_n`` is low through the SPI slave showed a fault of releases 1.0 to 1.4
and of Kupa-LEC-64's first pass. The SCLK side's reset ended when ``rst_n`` rose, so the SCLK side counted the rest
of the transaction from zero and could store a write to any register. The requirements ask that no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_n`` rises after the second rising SCLK edge of a read of CHAN_STATUS[9] whose ``spi_cs_n`` fell during
       the reset. The rest is taken as a write of 0x001F to CHAN_CTRL[7], and timeslot 7 sends 0xD5 in place of
       0xFF. Other release points write CTRL, IRQ_EN, MU or the counters, and a release near an SCLK edge can leave
       the bit counter metastable.
     - high
     - A select flag, cleared by ``rst_n`` and set at the falling edge of ``spi_cs_n``, holds the SCLK side's reset
       until the first falling edge after the chip reset (specification, section "Release 1.5: a chip reset released
       during an SPI transaction"). Release 1.5 by metal alone, and Kupa-LEC-64's RTL.
     - ``+test=select_reset`` in both testbenches: 88 release points of a read and a write in flight, of which 13
       fail on the RTL without the flag
