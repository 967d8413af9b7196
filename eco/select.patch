diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-27 13:17:54.106384207 +0000
+++ b/doc/interface.rst	2026-12-27 13:17:54.132566870 +0000
@@ -86,7 +86,8 @@
 
 When ``tdm_fsync`` is sampled high in bit period j, bit period j+1 carries bit 7 of timeslot 0. Drive it high for one
 bit period, during the last bit of the previous frame. The chip counts 256 bit periods from each sampled frame sync,
-and a frame sync that arrives elsewhere restarts the count.
+and a frame sync that arrives elsewhere restarts the count. Without a frame sync the chip goes on counting frames of
+256 bit periods.
 
 The bytes of channel c received in frame f produce the bytes sent in timeslot c of frame f+1. Rout carries the
 received Rin byte unchanged. Sout carries the echo-cancelled sample, or comfort noise when the nonlinear processor is
@@ -141,8 +142,12 @@
 A write takes effect once its 24th bit is sampled, even if ``spi_cs_n`` rises right after it. A transaction that ends
 before its last bit has no effect. Bits after the 24th (write) or the 32nd (read) are ignored, and MISO is low outside
 the data bits. A read returns the register's value at some point between the 8th and the 16th rising edge of SCLK.
-Keep ``spi_cs_n`` high for at least 50 ns between transactions. A read needs ``clk`` running at 20 MHz or faster,
-because the request crosses to the CLK domain and back within the turnaround byte; otherwise the read returns 0.
+Keep ``spi_cs_n`` high for at least 50 ns between transactions.
+
+Every request crosses to the CLK domain, and a read's answer comes back within the turnaround byte. A read needs
+``clk`` running at 20 MHz or faster. With a slower or stopped ``clk`` it returns 0 or the data of an earlier read.
+Writes need ``clk`` running at 20 MHz or faster too. A single write made while ``clk`` is stopped takes effect when
+``clk`` runs again, and another transaction before then can cancel it.
 
 Registers
 ---------
@@ -202,7 +207,7 @@
    * - 0x08
      - REVISION
      - RO
-     - 0x0104
+     - 0x0105
      - bits 15 to 8 the major release, bits 7 to 0 the minor (from release 1.2, see "Revision")
    * - 0x20 + c
      - CHAN_CTRL[c]
@@ -214,7 +219,7 @@
      - CHAN_STATUS[c]
      - RO
      - 0x0000
-     - bit 0 INITIALIZED, bit 1 DOUBLE_TALK, bit 2 NLP_ACTIVE, both from the channel's last pass
+     - bit 0 INITIALIZED, bit 1 DOUBLE_TALK, bit 2 NLP_ACTIVE, both from the channel's last normal pass
 
 Only the chip reset returns the registers to their reset values. A core reset clears every INITIALIZED bit and, when
 it ends, CTRL.CORE_RST.
@@ -251,13 +256,13 @@
 --------
 
 From release 1.2, REVISION at 0x08 holds the major release number in bits 15 to 8 and the minor in bits 7 to 0, so
-release 1.2 reads 0x0102, release 1.3 reads 0x0103 and release 1.4 reads 0x0104. The value is set in metal. It never
-changes while the chip runs and no reset acts on it. A read of REVISION is served like a read of any other register
-(see "SPI").
+release 1.2 reads 0x0102, release 1.3 reads 0x0103, release 1.4 reads 0x0104 and release 1.5 reads 0x0105. The
+value is set in metal. It never changes while the chip runs and no reset acts on it. A read of REVISION is served
+like a read of any other register (see "SPI").
 
-Releases 1.0 and 1.1 have no REVISION register and read 0 at 0x08, as at any unlisted address. A read also returns 0
-when ``clk`` runs too slowly (see "SPI"), so read ID first and check that it returns 0x4C45 before you take 0 at 0x08
-as release 1.0 or 1.1.
+Releases 1.0 and 1.1 have no REVISION register and read 0 at 0x08, as at any unlisted address. Take 0 at 0x08 as
+release 1.0 or 1.1 only while ``clk`` runs fast enough for reads, because a slower or stopped ``clk`` can also give 0
+(see "SPI").
 
 To tell release 1.0 from 1.1, use a disabled channel c. Write CHAN_CTRL[c] with BYPASS set, ENABLE clear and ALAW
 as it stands, read it back, and then write back its old value. Release 1.1 returns BYPASS as written, and release 1.0
@@ -284,13 +289,14 @@
   be written, up to and including the CLK cycle in which they are issued
 
 In both cases the new bytes are dropped, the arrival queues no pass, OVERRUN_COUNT increments and STATUS.OVERRUN is
-set. The waiting bytes and the running pass are not affected. In releases 1.0 to 1.2 the second kind of arrival
-replaced the held bytes instead, so the earlier arrival was lost with no overrun counted, and its channel's next
-pass processed the previous frame's bytes again.
+set. The waiting bytes and the running pass are not affected. Under a steady overload the drops can fall on the same
+channels at every arrival, so such a channel gets no pass for as long as the overload lasts. In releases 1.0 to 1.2
+the second kind of arrival replaced the held bytes instead, so the earlier arrival was lost with no overrun counted,
+and its channel's next pass processed the previous frame's bytes again.
 
 From release 1.3, every arrival of an enabled, initialized channel is either processed by a pass with its own bytes
 or counted in OVERRUN_COUNT, and OVERRUN_COUNT counts exactly the arrivals whose bytes were dropped, up to 0xFFFF.
-Three cases fall outside this rule, and none of them is counted:
+Four cases fall outside this rule, and none of them is counted:
 
 .. list-table::
    :header-rows: 1
@@ -305,6 +311,8 @@
        its next arrival
    * - channel disabled while its bytes are held
      - its bytes are dropped, as for any disabled channel
+   * - ``clk`` stopped across more than one arrival, or too slow to take each arrival before the next
+     - the chip takes at most one of them, and the others are lost with no count
 
 Late loads and frame restarts
 -----------------------------
@@ -347,11 +355,13 @@
 timeslot c+1 after CLK resumes, that arrival replaces the read. Timeslot c+2 then sends 0xFF, and no other timeslot
 is affected, in every release. A stop of more than about 6,750 ns before the load for c+2 also makes the load for
 c+3 late, and timeslot c+3 sends 0xFF too. The table assumes that the load for c+4 is on time, which a CLK that
-stays slow does not give. When every load is late by less than 8.5 bit periods (4,150.39 ns), as with a CLK period
-held between 198.36 and about 260 ns, releases 1.0 to 1.3 send every timeslot's bytes and release 1.4 sends 0xFF in
-every timeslot. The TDM side sees each load as a
-change of a toggle per buffer, so when both loads come late, the outcome follows the rule in the specification
-(section "Send rule" of "Release 1.4: late send loads after a frame restart").
+stays slow need not give. When every load is late by less than 8.5 bit periods (4,150.39 ns), releases 1.0 to 1.3
+send every timeslot's bytes. A CLK period held between 198.36 and about 260 ns makes late only the longer loads,
+because a load of an idle code (6 CLK edges) stays on time up to about 529 ns and a read alone (11 edges) up to
+about 288 ns. At such a period release 1.4 sends 0xFF in the timeslots whose load is late (15 CLK edges or more,
+such as a store and a read), and the others carry their bytes. The TDM side sees each load as a change of a toggle
+per buffer, so when both loads come late, the outcome follows the rule in the specification (section "Send rule" of
+"Release 1.4: late send loads after a frame restart").
 
 A frame sync that restarts the count is sampled in some bit period of the old count. The table gives the outcome
 for each bit period, with bit 7 the first of a timeslot and bit 0 the last. When no load is due at the start of the
@@ -433,12 +443,13 @@
      - 4 BCLK periods
      - TDM outputs high; arrivals stop; channels keep their coefficients
 
-The TDM outputs go high within a few nanoseconds of ``rst_n`` falling. After ``rst_n`` rises, or TDM_RST is
-cleared, the TDM side leaves reset at the second BCLK rising edge, and a frame sync sampled before that is ignored.
-Send the first SPI transaction as soon as you like after ``rst_n`` rises. The chip resumes TDM framing at the first
-frame sync after a chip or TDM reset, and its core clock domain takes arrivals again from the first timeslot 0 that
-follows. A channel then misses the samples of the frames in which it had no arrival, and its filter continues from
-where it stopped.
+The TDM outputs go high within a few nanoseconds of ``rst_n`` falling. After ``rst_n`` rises, or TDM_RST is cleared,
+the TDM side leaves reset at the second BCLK rising edge, and a frame sync sampled before that is ignored. From
+release 1.5 the SPI slave leaves the chip reset at the first falling edge of ``spi_cs_n`` after ``rst_n`` rises, so
+a transaction that is in flight when ``rst_n`` rises has no effect. Start the first transaction by lowering
+``spi_cs_n`` 12 ns or more after ``rst_n`` rises. The chip resumes TDM framing at the first frame sync after a chip
+or TDM reset, and its core clock domain takes arrivals again from the first timeslot 0 that follows. A channel then
+misses the samples of the frames in which it had no arrival, and its filter continues from where it stopped.
 
 Outcomes of requests that meet
 ------------------------------
@@ -450,22 +461,25 @@
      - Outcome
    * - SPI write to CHAN_CTRL[c] or MU while channel c's pass runs
      - the pass keeps the values latched at its start; the next pass uses the new ones
-   * - write of CHAN_CTRL[c].BYPASS (release 1.1) near the end of timeslot c in frame f
-     - a write that completes before the end of timeslot c acts on the pass that serves that arrival, so Sout is
-       the received byte from frame f+1; a write that completes after that pass has started acts from the next
-       pass, so from frame f+2, whatever part of the pass it meets; the pass starts 14 CLK cycles after the arrival
-       is taken (9 for an initializing pass), or once a pass still running has ended, and a write that completes
-       in between may act either way (free); the Sout byte of a pass is wholly processed or wholly the received
-       byte, never a mix
+   * - write of CHAN_CTRL[c].BYPASS (release 1.1) near the arrival of timeslot c in frame f, the write counted from
+       its 24th rising SCLK edge and the arrival from the falling BCLK edge that samples bit 0 of timeslot c
+     - a write up to 6 CLK cycles after that edge acts on the pass that serves the arrival, so Sout is the received
+       byte from frame f+1. A write 14 cycles or more after it acts from the next pass, so from frame f+2, whatever
+       part of the pass it meets. More than 6 and less than 14 cycles after it, either can occur (free). A pass
+       that is still running holds the pass for the arrival back, and a write before the running pass ends can
+       then also act on the pass for the arrival (free). The Sout byte of a pass is wholly processed or wholly the
+       received byte, never a mix.
    * - arrival for channel c during its own initializing pass, with BYPASS set (release 1.1; only when CLK runs too
        slowly for the passes to keep up)
      - as in release 1.0 the arrival's bytes are dropped and the next pass serves the idle bytes that the
        initialization wrote, so Sout carries the idle code for that frame
    * - BYPASS written once, with no SPI traffic after it (release 1.1)
      - every later pass of the channel takes it, as long as it stays set
-   * - channel enabled in the middle of a frame
-     - it initializes at its next arrival; whether that is in this frame depends on whether the write completes
-       before the end of its timeslot (the order of the two is free when they fall within a few CLK cycles)
+   * - channel c enabled in the middle of a frame, the write counted from its 24th rising SCLK edge and the
+       arrival from the falling BCLK edge that samples bit 0 of timeslot c
+     - it initializes at its next arrival. A write 2 CLK cycles or more before that edge catches the arrival in
+       this frame, and a write 1 cycle or more after it misses it, so the channel initializes a frame later. In
+       between either can occur (free).
    * - channel disabled while queued or during its pass
      - a queued pass is dropped; a running pass completes, but its result is not sent; the idle code follows from the
        next pending read
@@ -502,9 +516,14 @@
    * - SPI access during a core reset
      - completes normally; core status reads as after the reset
    * - write to CTRL.CORE_RST during a core reset
-     - the reset runs its 16 cycles from the latest write
+     - a write of 1 restarts the 16 cycles, and a write of 0 neither ends nor extends the reset
    * - ``spi_cs_n`` raised 2 ns after the last SCLK falling edge of a write
      - the write takes effect
+   * - ``rst_n`` rising during a transaction
+     - release 1.5: the transaction has no effect. MISO stays low for the rest of it, and no register changes. The
+       next transaction, after ``spi_cs_n`` has risen and fallen again, is served. A transaction whose ``spi_cs_n``
+       falls less than 12 ns after ``rst_n`` rises is either served or ignored whole (free). In releases 1.0 to 1.4
+       the rest of the transaction was counted as if it had just begun, so it could write any register.
    * - core reset in timeslot p
      - Sout and Rout in timeslots p, p+1 and p+2 carry either the byte prepared before the reset or 0xFF (free);
        later timeslots carry 0xFF until the first arrival of timeslot 0, and the idle code until each channel's first
@@ -528,7 +547,8 @@
        the start of timeslot 1, and timeslot 2 carries its bytes. In releases 1.0 to 1.3 an even one could cancel
        timeslot 2 (see "Late loads and frame restarts").
    * - first access after each reset
-     - SPI: the first transaction after ``rst_n`` rises or ``spi_cs_n`` falls is served. TDM: the first frame after
+     - SPI: the first transaction whose ``spi_cs_n`` falls 12 ns or more after ``rst_n`` rises is served, and so is
+       the first transaction after an SPI reset. TDM: the first frame after
        the first frame sync is received and sent. Core: an arrival in the first cycle after the core reset ends is
        ignored until the next timeslot 0
 
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-27 13:17:54.106232841 +0000
+++ b/doc/specification.rst	2026-12-27 13:17:54.132962740 +0000
@@ -53,15 +53,22 @@
      - 50 ns (20 MHz)
      - SPI shift register
      - func
+   * - ``spi_cs``
+     - ``spi_cs_n``
+     - 50 ns, falling 2 to 12 ns after SCLK falling at the pins
+     - SPI select flag (from release 1.5)
+     - func
    * - ``tclk``
      - ``tclk``
      - 50 ns (20 MHz)
      - every flip-flop, through the clock muxes
      - shift
 
-The four clocks are asynchronous to each other. The modes are ``func`` (``test_mode`` and ``scan_en`` low) and
-``shift`` (both high). CLK is nominally 44 times BCLK, so a 125 us frame is 11,264 CLK cycles and a timeslot is 352,
-but no logic relies on that ratio.
+The clocks ``clk``, ``bclk``, ``sclk`` and ``tclk`` are asynchronous to each other. ``spi_cs`` is the select pin
+taken as a clock, so that the release of the SCLK side's reset at its falling edge is timed against SCLK (section
+"Release 1.5: a chip reset released during an SPI transaction"). The modes are ``func`` (``test_mode`` and
+``scan_en`` low) and ``shift`` (both high). CLK is nominally 44 times BCLK, so a 125 us frame is 11,264 CLK cycles
+and a timeslot is 352, but no logic relies on that ratio.
 
 Units
 -----
@@ -88,7 +95,7 @@
      - clk
      - expand and compress, A-law and mu-law
    * - ``lec_spi``
-     - sclk, clk
+     - sclk, clk, and ``spi_cs_n`` for the select flag from release 1.5
      - SPI slave and its request hand-over
    * - ``lec_regs``
      - clk
@@ -128,8 +135,10 @@
 
 Pass
    Queued channels are served one at a time, starting from the first queued channel after the last arrival's slot,
-   which is arrival order while no channel waits longer than a frame. A normal pass reads the channel's state, runs the four
-   lanes over the 1024 taps, forms the error, and stores the new state with the pending output bytes.
+   which is arrival order while no channel waits longer than a frame. Under a steady overload the overruns can fall
+   on the same channels at every arrival, so such a channel gets no pass for as long as the overload lasts. A normal
+   pass reads the channel's state, runs the four lanes over the 1024 taps, forms the error, and stores the new state
+   with the pending output bytes.
 
 An initializing pass zeroes the channel's 1024 coefficients and 1024 history samples and writes all eight state
 words with their initial values (section "Channel state"). The pending bytes become the idle code. A channel is
@@ -779,7 +788,7 @@
      - 16 CLK cycles, timed by the chip
      - sequencer, lanes, channel unit, CLK side of the TDM crossing, initialized flags and queue
    * - SPI
-     - ``spi_cs_n`` high
+     - ``spi_cs_n`` high, and from release 1.5 the chip reset until the next falling ``spi_cs_n``
      - 50 ns
      - SPI bit counter and shift register
    * - TDM
@@ -799,9 +808,13 @@
 
 The SCLK domain has no reset synchronizer, because SCLK runs only inside a transaction. Its bit counter and shift
 register are cleared while ``rst_n`` is low or ``spi_cs_n`` is high, and the reset ends at the falling edge of
-``spi_cs_n``, which is timed as a recovery check against the first SCLK rising edge. A completed write request, its
-address, data and crossing toggle are held in registers that only the chip reset clears. The CLK side therefore
-completes a write even when ``spi_cs_n`` rises 2 ns after the last SCLK falling edge.
+``spi_cs_n``, which is timed as a recovery check against the first SCLK rising edge. From release 1.5 a select flag
+also holds the reset from the chip reset until the first falling edge of ``spi_cs_n`` after ``rst_n`` rises, so a
+transaction that is in flight when ``rst_n`` rises has no effect (section "Release 1.5: a chip reset released
+during an SPI transaction"). A completed write request, its address, data and crossing toggle are held in registers
+that only the chip reset clears, until the next transaction stores its own request. The CLK side therefore completes
+a write even when ``spi_cs_n`` rises 2 ns after the last SCLK falling edge, as long as it takes the request before
+the next transaction (section "SPI crossing").
 
 Every crossing uses a toggle whose receiving side has a two-stage ``lec_sync``. While either side is in reset the
 receiving side loads its reference flip-flop from the synchronized toggle, so a reset on one side never creates a
@@ -809,8 +822,8 @@
 when the reset ends.
 
 In test mode ``rst_n`` is the only source of every asynchronous reset. The reset synchronizers are bypassed, and
-``spi_cs_n``, CORE_RST and TDM_RST are masked by ``test_mode``. ``rst_n`` is held high in shift mode. The SRAMs'
-A_MEN is held low in test mode, so shifting never reads or writes them.
+``spi_cs_n``, the SPI select flag, CORE_RST and TDM_RST are masked by ``test_mode``. ``rst_n`` is held high in shift
+mode. The SRAMs' A_MEN is held low in test mode, so shifting never reads or writes them.
 
 There are six scan chains of about equal length, stitched by placement. A chain that moves from one clock tree to
 another gets a lockup latch, and no chain ends on the first stage of a synchronizer. ``scan_in[0]`` and all six
@@ -955,9 +968,11 @@
 -------------------------
 
 The TDM and SPI ports run on their own clocks, and every word that they exchange with the CLK domain crosses as a
-toggle through a ``lec_sync``, with its data held in registers that do not change while the toggle crosses. The
-receiving side keeps a reference flip-flop beside each synchronizer and sees a transfer when the synchronized toggle
-differs from it. This section describes the three crossings, how each reset is built, and the pad ring.
+toggle through a ``lec_sync``, with its data held in registers that do not change while the toggle crosses, as long
+as the SPI host leaves the CLK domain time to take each request before the next transaction (section "SPI
+crossing"). The receiving side keeps a reference flip-flop beside each synchronizer and sees a transfer when the
+synchronized toggle differs from it. This section describes the three crossings, how each reset is built, and the
+pad ring.
 
 TDM receive crossing
 ~~~~~~~~~~~~~~~~~~~~
@@ -1016,9 +1031,16 @@
 
 At the 16th rising edge of a read, the SCLK side marks the data ready if the response toggle has caught up with the
 request toggle. The data is loaded into the MISO shift register on the 16th falling edge and shifted out on the next
-16 falling edges, bit 15 first. The response needs about 6 CLK cycles and 2 SCLK cycles, against the 8 SCLK
-cycles that the turnaround byte gives. If the CLK domain has not answered by then (for example with ``clk``
-stopped), the read returns 0. MISO is low outside the 16 data bits.
+16 falling edges, bit 15 first. The response needs about 6 CLK cycles and 2 SCLK cycles, against the 8 SCLK cycles
+that the turnaround byte gives. If the CLK domain has not answered by then, the read returns 0. A second request
+made while the first is still unanswered brings the two toggles level again, so that read shifts out the data stored
+for the last request that the CLK side answered. MISO is low outside the 16 data bits.
+
+A request that the CLK side has not taken by the next transaction is overwritten, and the CLK side sees no change of
+a toggle that has changed twice since it last looked. With ``clk`` stopped, two writes therefore cancel and both are
+lost, three leave only the last, and a read followed by a write loses the write. A single write made while ``clk``
+is stopped is taken when ``clk`` runs again. The interface document gives the ``clk`` rate that reads and writes
+need (section "SPI").
 
 .. list-table:: Request timing at 20 MHz SCLK and 90.112 MHz CLK
    :header-rows: 1
@@ -1064,20 +1086,24 @@
      - Flip-flops it clears
    * - Chip
      - ``rst_n`` asynchronous; released through ``u_rst_clk`` on CLK and ``u_rst_bclk`` on BCLK
-     - all, including the SPI request registers (by ``rst_n`` directly)
+     - all, including the SPI request registers and, from release 1.5, the SPI select flag ``selected`` (by
+       ``rst_n`` directly)
    * - Core
      - CTRL.CORE_RST held for 16 cycles by a counter in ``lec_regs``; ``core_rst_n`` is a flip-flop in ``lec_core``
      - sequencer, lanes, channel unit, the CLK side of ``lec_tdm`` except its arrival synchronizer and reference
    * - SPI
-     - ``rst_n`` and (``spi_cs_n`` high and ``test_mode`` low), applied asynchronously, released at ``spi_cs_n``
-       falling
+     - ``transfer_rst_n`` in ``lec_spi``, applied asynchronously: ``rst_n`` and (``spi_cs_n`` high and ``test_mode``
+       low), released at ``spi_cs_n`` falling. From release 1.5 it is
+       ``rst_n & (test_mode | (~spi_cs_n & selected))``, so after a chip reset it is released only at the falling
+       ``spi_cs_n`` that sets ``selected``
      - SPI bit counter, shift register, read-ready flag and MISO shift register
    * - TDM
      - CTRL.TDM_RST and ``rst_n`` into ``u_rst_bclk``, masked by ``test_mode``
      - the BCLK side of ``lec_tdm`` except its send synchronizers, their references and the holding data
 
 In test mode ``rst_n`` is the only reset source. The reset synchronizers pass ``rst_n`` straight through, and
-``spi_cs_n``, CTRL.CORE_RST and CTRL.TDM_RST are masked, so a scan pattern that sets them clears nothing.
+``spi_cs_n``, ``selected``, CTRL.CORE_RST and CTRL.TDM_RST are masked, so no scan pattern resets anything through
+them.
 
 Pad ring
 ~~~~~~~~
@@ -1936,7 +1962,7 @@
 
 From release 1.3 every arrival of an enabled, initialized channel is either processed by a pass with its own bytes
 or counted in OVERRUN_COUNT. OVERRUN_COUNT counts exactly the arrivals whose bytes were dropped, and saturates at
-0xFFFF. Three cases fall outside the rule, and none of them is counted:
+0xFFFF. Four cases fall outside the rule, and none of them is counted:
 
 .. list-table:: Exceptions to the overrun rule
    :header-rows: 1
@@ -1954,6 +1980,10 @@
      - its bytes are dropped, as for any disabled channel. The store stays pending until the running pass ends and is
        then written, so another arrival meets it as above, and the initializing pass after the next enable
        overwrites it.
+   * - ``clk`` stopped across more than one arrival, or too slow to take each arrival before the next
+     - the chip takes at most one of them, and the others are lost with no count. One arrival toggle serves every
+       timeslot, so the CLK side sees at most one change when it resumes, and the holding registers keep only the
+       last arrival's bytes.
 
 The reference model follows the sequencer's queue but not its cycles, so under overload its overrun counts differ
 from the RTL's. The testbench checks the rule there with a scoreboard of its own (section "Verification").
@@ -2256,12 +2286,17 @@
 to 1.3 keep every late load pending, so there the next load of its parity is lost from the late time on. A stop of
 more than about 6,750 ns before the load of c+2 also makes the load of c+3 late, so timeslot c+3 sends 0xFF as well.
 
-A CLK that stays slow makes every load late by about the same amount, so the next load of a parity is never on time
-and the outcomes table's rows for a single late load do not apply. While every load stays below 8.5 bit periods
-(4,150.39 ns), releases 1.0 to 1.3 send every timeslot's bytes, because each pending change is taken at the next
-start of its parity, when the buffer already holds that timeslot's bytes. Release 1.4 drops each late load, so every
-timeslot sends 0xFF. A toggle per buffer cannot keep both behaviours. Either way such a CLK is far below the
-overload limit, so arrivals overrun and the passes no longer keep up.
+A CLK that stays slow makes late every load whose CLK edges outlast the late time, so the next load of a parity
+need not be on time and the outcomes table's rows for a single late load do not apply. By the edge counts above, a
+load of an idle code (6 edges) stays on time up to a period of 3,173.83 / 6 = 528.97 ns and a read alone (11 edges)
+up to 3,173.83 / 11 = 288.53 ns, so a period held between 198.36 and about 260 ns makes late only the loads of 15
+edges or more (a store and a read, or a load held behind a pass's finish). Such a CLK is far below the overload
+limit, so arrivals overrun and the passes no longer keep up, and an overrun arrival has no store, so its load for
+c+2 is a read alone. While every late load stays below 8.5 bit periods (4,150.39 ns), releases 1.0 to 1.3 take each
+pending change at the next start of its parity, when the buffer already holds that timeslot's bytes. A timeslot then
+carries its bytes when its load and the previous load of its parity are both on time or both late, so a run of late
+loads sends every timeslot's bytes. Release 1.4 drops each late load, so it sends 0xFF in the timeslots whose load
+is late, and the others carry their bytes. A toggle per buffer cannot keep both behaviours.
 
 .. list-table:: CLK-side limits of a load with 16 CLK edges
    :header-rows: 1
@@ -2354,11 +2389,12 @@
      - that timeslot and the next timeslot of its parity send 0xFF
      - unchanged, because the late load and the next load of its parity change the toggle twice before the next send
        decision
-   * - every load late by the same amount, between 3,173.83 and 4,150.39 ns (8.5 bit periods), as with a CLK
-       period held between 198.36 and about 260 ns
-     - every timeslot carries its bytes: each late change is taken at the next start of its parity, when the buffer
-       already holds that timeslot's bytes
-     - every timeslot sends 0xFF, because each late load is dropped
+   * - CLK period held between 198.36 and about 260 ns, which makes late only the loads of 15 CLK edges or more
+       (a store and a read, or a load held behind a pass's finish)
+     - while every late load stays below 8.5 bit periods (4,150.39 ns), a timeslot carries its bytes when its load
+       and the previous load of its parity are both on time or both late, and sends 0xFF otherwise
+     - the timeslots whose load is late send 0xFF, because each late load is dropped, and the others carry their
+       bytes
    * - frame sync that restarts the count, in any bit period of the frame
      - timeslots 0 and 1 of the new frame can send 0xFF. After a restart in the last bit period of an even timeslot
        or the first bit period of an odd one, timeslot 2 sends 0xFF too.
@@ -2391,3 +2427,104 @@
 compares every other net's wires with release 1.3's and stops if any changed. REVISION moves from 0x0103 to 0x0104,
 so bits 0 and 1 move to ``u_bit0_low`` and ``u_bit1_low``, and bit 2 moves to ``u_bit2_high``, whose output was
 open. The frozen check counts these three swaps as cells added and removed.
+
+Release 1.5: a chip reset released during an SPI transaction
+------------------------------------------------------------
+
+Release 1.5 ends the SCLK side's reset at the first falling edge of ``spi_cs_n`` after a chip reset, so a
+transaction that is in flight when ``rst_n`` rises has no effect. In releases 1.0 to 1.4 that reset ends when
+``rst_n`` rises, and the rest of such a transaction is counted from zero and can write any register. The change is
+made in the metal layers alone. REVISION reads 0x0105.
+
+Select flag
+~~~~~~~~~~~
+
+``lec_spi`` gains one flip-flop, ``selected``. ``rst_n`` clears it asynchronously, and the falling edge of
+``spi_cs_n`` sets it through an inverter and the clock multiplexer ``u_select_mux``. In test mode the multiplexer
+gives it SCLK instead, so that it is clocked like the rest of the unit. The SCLK side's reset becomes
+``transfer_rst_n = rst_n & (test_mode | (~spi_cs_n & selected))``. After a chip reset the SCLK side therefore stays
+in reset until the first falling edge of ``spi_cs_n`` after ``rst_n`` rises, and from then on it follows
+``spi_cs_n`` as before. A transaction that is in flight when ``rst_n`` rises keeps the bit counter, the shift
+register, the read-ready flag and the MISO shift register cleared to its end, so MISO stays low and no request is
+stored. The next transaction, which starts when ``spi_cs_n`` has risen and fallen again, is served. The request
+registers, the response synchronizer and the CLK side are unchanged.
+
+In the functional constraints the select pin is a clock as well as an input (``spi_cs``, section "Levels and
+clocks"). It has SCLK's period, and its falling edge comes 2 to 12 ns after SCLK falling at the pins, the window in
+which the host launches ``spi_cs_n``. The partition defines it at the output of the flag's clock multiplexer, with
+the inverter and the multiplexer in its latency, because the port also reaches the release term as data. The flag's
+output reaches the asynchronous resets of the SCLK flip-flops through the new gates, so its release is timed as a
+recovery check against the first SCLK rising edge, which comes 25 - 12 = 13 ns after the latest falling edge of
+``spi_cs_n``, less the setup uncertainty. The partition's constraints move the window by the pad and wire delays, as
+for the other SPI inputs.
+
+``rst_n`` keeps its maximum delay of 11 ns and is not timed against ``spi_cs``. A falling edge of ``spi_cs_n`` 12 ns
+or more after ``rst_n`` rises at its pin therefore finds the flag out of reset and sets it. An earlier one may or
+may not set it. The flag settles long before the first rising SCLK edge, and until then it can only clear
+flip-flops that are already clear, so that transaction is either served or ignored whole.
+
+Outcomes
+~~~~~~~~
+
+.. list-table:: SPI transactions around a chip reset
+   :header-rows: 1
+
+   * - Case
+     - Releases 1.0 to 1.4
+     - Release 1.5
+   * - ``rst_n`` rising during a transaction, after some of its rising SCLK edges
+     - the SCLK side counts the rest of the transaction from zero, which can store a write to any register with no
+       error. Near an SCLK edge the bit counter can go metastable.
+     - the transaction has no effect. MISO stays low to its end, and no register changes.
+   * - ``spi_cs_n`` falling during the chip reset, every rising SCLK edge after ``rst_n`` rises
+     - served whole
+     - no effect, as for any transaction in flight when ``rst_n`` rises
+   * - ``spi_cs_n`` falling less than 12 ns after ``rst_n`` rises
+     - served
+     - served or ignored whole (free)
+   * - ``spi_cs_n`` falling 12 ns or more after ``rst_n`` rises, and every transaction after ``spi_cs_n`` has risen
+       and fallen again
+     - served
+     - unchanged
+   * - ``spi_cs_n`` rising in a transaction
+     - SPI reset, a completed write takes effect
+     - unchanged
+   * - test mode
+     - ``rst_n`` is the only reset, ``spi_cs_n`` is masked
+     - unchanged, and ``selected`` is masked too and clocked by SCLK
+   * - REVISION
+     - 0x0104
+     - 0x0105
+
+The testbench's ``+test=select_reset`` run releases ``rst_n`` after each of the first rising SCLK edges of a read
+and of a write in flight, with ``spi_cs_n`` falling before the reset and inside it, and MOSI all ones and all zeros
+after the command. It checks that MISO stays low to the end of the transaction, that every address keeps its reset
+value, that the TDM outputs are those after a reset, and that the next transaction is served.
+
+Layout change
+~~~~~~~~~~~~~
+
+The change is made on release 1.4's final ``lec_core`` database with spare cells wired in Metal1 to Metal5 and their
+vias. No cell is added, moved, resized or removed. The flag is the spare flip-flop of ``spare_hub_16``, the nearer of
+the two free groups on SCLK, about 350 um from the SPI unit's reset gate, and its reset is already ``rst_n``. Its D
+moves from its tie-low to the group's tie-high, and its clock pin from its SCLK leaf to the group's multiplexer,
+which stands in for ``u_select_mux``. The multiplexer takes ``spi_cs_n`` through one of the group's inverters and, in
+test mode, that SCLK leaf. The group's other inverter and its two NOR gates form the new release term from the old
+one, ``test_mode`` and the flag, and the three buffers that the old term drove move to it. The nets of the release
+term, ``spi_cs_n`` and ``test_mode`` are found by query in the release 1.4 netlist.
+
+The changed nets are routed with every other net held and spliced in, as for release 1.4, with their signal wires
+below Metal4 so that no long run reaches a gate ahead of its driver. ``test_mode`` keeps the clock layers, and its
+new wire takes an existing gate over the antenna rule, so the spare diode of ``spare_V_2`` protects it. Two
+neighbours are released to the router: a lane net whose Metal2 wire passes a track from the flag's D pin, and one
+over the diode's tie-low pin. The flag stays off the scan chains, as every spare flip-flop does, so scan capture does
+not cover it. REVISION moves from 0x0104 to 0x0105, so bit 0 moves from ``u_bit0_low`` to ``u_bit0_high``.
+
+Three SRAM address nets of release 1.4 break the antenna rule in the GDS, where the metal inside the macro counts and
+the driver joins the gate only through a higher metal: ``A_ADDR[7]`` and ``A_ADDR[5]`` of ``u_state`` and
+``A_ADDR[6]`` of ``u_hist[3]``. Each takes the spare diode nearest its pin whose pin is still tied, and is routed
+again below Metal4 with the changed nets, so that its driver joins it by Metal3. ``A_ADDR[7]``'s net is about 330 um
+long from a ``sg13g2_buf_1``, and with the diode's branch its edge at the pin exceeds the SRAM's slew limit, so the
+pin moves to a net of its own driven by the spare buffer of ``spare_hub_12``, whose diode it also takes. The
+buffer's input, at the end of the long wire, takes the diode of ``spare_hub_16``. The frozen check counts the tie
+swap as one cell added and one removed, and 24 nets rerouted.
diff -ruN a/model/lec_model.py b/model/lec_model.py
--- a/model/lec_model.py	2026-12-27 13:17:54.103059724 +0000
+++ b/model/lec_model.py	2026-12-27 13:17:54.133408806 +0000
@@ -34,7 +34,7 @@
 ADDR_CHAN_STATUS = 0x40
 ADDR_CHIP_RESET = 0x80
 ID_VALUE = 0x4C45
-REVISION_VALUE = 0x0104
+REVISION_VALUE = 0x0105
 MU_RESET = 0x4000
 CORE_RESET_CYCLES = 16
 
diff -ruN a/rtl/lec_regs.sv b/rtl/lec_regs.sv
--- a/rtl/lec_regs.sv	2026-12-27 13:17:54.097164165 +0000
+++ b/rtl/lec_regs.sv	2026-12-27 13:17:54.133524377 +0000
@@ -47,7 +47,7 @@
   localparam logic [1:0] BANK_CHAN_CTRL     = 2'b01;
   localparam logic [1:0] BANK_CHAN_STATUS   = 2'b10;
   localparam logic [15:0] CHIP_ID           = 16'h4C45;
-  localparam logic [15:0] REVISION          = 16'h0104;
+  localparam logic [15:0] REVISION          = 16'h0105;
   localparam logic [14:0] MU_RESET          = 15'h4000;
 
   logic        write_strobe;
diff -ruN a/rtl/lec_spi.sv b/rtl/lec_spi.sv
--- a/rtl/lec_spi.sv	2026-12-27 13:17:54.096619573 +0000
+++ b/rtl/lec_spi.sv	2026-12-27 13:17:54.133625754 +0000
@@ -25,6 +25,8 @@
   localparam logic [5:0] BIT_DATA       = 6'd24;
   localparam logic [5:0] BIT_LAST    = 6'd32;
 
+  logic        select_clk;
+  logic        selected;
   logic        transfer_rst_n;
   logic [5:0]  bit_count;
   logic [22:0] shift_in;
@@ -53,8 +55,26 @@
 
   // SCLK side
 
-  // Reset the bit counter and shift register while deselected; test mode leaves rst_n alone
-  assign transfer_rst_n = rst_n & (test_mode | ~cs_n);
+  // Set the select flag at the first spi_cs_n falling edge after the chip reset, so that a transaction already in
+  // flight when rst_n rises is ignored whole; in test mode sclk clocks it like the rest of the unit
+  lec_clock_mux u_select_mux (
+    .clk_func  (~cs_n),
+    .clk_test  (sclk),
+    .test_mode (test_mode),
+    .clk_out   (select_clk)
+  );
+
+  always_ff @(posedge select_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      selected <= 1'b0;
+    end else begin
+      selected <= 1'b1;
+    end
+  end
+
+  // Reset the bit counter and shift register while deselected and until that first falling edge; test mode leaves
+  // rst_n alone
+  assign transfer_rst_n = rst_n & (test_mode | (~cs_n & selected));
 
   // Count and shift on SCLK rising
   assign bit_count_next = bit_count + 6'd1;
diff -ruN a/tb/kupa_lec_tb.sv b/tb/kupa_lec_tb.sv
--- a/tb/kupa_lec_tb.sv	2026-12-27 13:17:54.099581894 +0000
+++ b/tb/kupa_lec_tb.sv	2026-12-27 13:33:53.161010711 +0000
@@ -28,7 +28,7 @@
   localparam int REG_CHAN_CTRL = 'h20;
   localparam int REG_CHAN_STATUS = 'h40;
   localparam int CHIP_RESET_EVENT = 'h80;
-  localparam logic [15:0] REVISION_VALUE = 16'h0104;
+  localparam logic [15:0] REVISION_VALUE = 16'h0105;
 
   // Schedule entry kinds
   localparam int ENTRY_WRITE = 0;
@@ -42,9 +42,14 @@
   logic tdm_rin = 1'b1;
   logic tdm_sin = 1'b1;
   logic spi_sclk = 1'b0;
-  // Hold spi_cs_n low from power-up into the first chip reset. Its rise is then an edge on the SCLK domain's
-  // reset, which a random start state otherwise never sees while spi_cs_n stays high from time zero.
-  logic spi_cs_n = 1'b0;
+  // Power-up, ahead of the first chip reset: two pulses of rst_n, then spi_cs_n falling and low into the first
+  // chip reset, which comes three BCLK periods or more later. Silicon clears a register while its reset is low,
+  // but a simulator acts on an asynchronous reset at its edge only, and a reset that starts low from a random
+  // start state and never falls clears nothing. CLK's reset synchronizer may start low, so only the second pulse
+  // is sure to be an edge on its output; that clears CTRL's TDM and core reset bits, which gate the BCLK and core
+  // resets. The spi_cs_n fall then sets the select flag, which gates the SCLK side's reset. With the BCLK
+  // synchronizer released as well, every reset is high before the first chip reset, whose fall is an edge on each.
+  logic spi_cs_n = 1'b1;
   logic spi_mosi = 1'b0;
   logic rst_n = 1'b1;
   logic tclk = 1'b0;
@@ -2830,6 +2835,137 @@
     outputs_high_watch = 1'b0;
   endtask
 
+  // Release the chip reset inside a read or a write, which must then have no effect
+  // The SCLK side leaves reset only at a falling edge of spi_cs_n, so a transaction whose spi_cs_n fell before or
+  // inside the chip reset is ignored whole, whichever SCLK edge rst_n rises after. Every channel is disabled with
+  // frames running, so both TDM outputs send 0xFF in every timeslot throughout.
+  localparam real SELECT_WATCHDOG_US = 30000.0;
+  localparam int SELECT_CHANNEL = 18;
+  bit select_miso_watch = 1'b0;
+  int select_points = 0;
+
+  always @(posedge spi_miso) begin
+    if (select_miso_watch) begin
+      report_error("spi_miso rose in a transaction that the chip reset cut");
+    end
+  end
+
+  // Release the reset at one point of a transaction, then check the next transaction and every address
+  task automatic select_point(input bit is_read, input int address, input bit ones, input bit early,
+                              input int rising_edge, input real offset, output bit passed);
+    logic [39:0] bits;
+    logic [15:0] unused;
+    string kind_text;
+    string fill_text;
+    string label;
+    int errors_before;
+    int mismatches_before;
+    real reset_start;
+    real release_time;
+    real first_edge;
+
+    // Fill every bit after the command with ones or zeros
+    if (is_read) begin
+      bits = {8'h00, 1'b1, 7'(address), ones ? 24'hFF_FFFF : 24'h00_0000};
+    end else begin
+      bits = write_bits(address, ones ? 16'hFFFF : 16'h0000);
+    end
+    kind_text = is_read ? "read" : "write";
+    fill_text = ones ? "ones" : "zeros";
+    label = $sformatf("%s 0x%02x, MOSI %s, spi_cs_n fell %s the reset, rst_n rose ", kind_text, {is_read, 7'(address)},
+                      fill_text, early ? "before" : "inside");
+    if (rising_edge == 0) begin
+      label = {label, "8 ns before the first SCLK rising edge"};
+    end else begin
+      label = {label, $sformatf("%0.0f ns after SCLK rising edge %0d", offset, rising_edge)};
+    end
+    errors_before = error_count;
+    mismatches_before = mismatch_count;
+
+    // Drop spi_cs_n ahead of the reset, or leave it to the transaction inside the reset
+    wait_until(spi_ready_time);
+    if (early) begin
+      spi_cs_n = 1'b0;
+      wait_until($realtime + random_real(20.0, 200.0));
+    end
+    reset_start = $realtime;
+    rst_n = 1'b0;
+    select_miso_watch = 1'b1;
+
+    // Place the SCLK edges around the release and complete the transaction
+    release_time = reset_start + CHIP_RESET_NS + random_real(0.0, 100.0);
+    if (rising_edge == 0) begin
+      first_edge = release_time + 8.0;
+    end else begin
+      first_edge = release_time - offset - sclk_period * real'(rising_edge - 1);
+    end
+    fork
+      spi_transfer(bits, is_read ? 32 : 24, is_read ? 32 : 24, SCLK_HALF + 12.0, first_edge - sclk_period / 2.0,
+                   unused);
+      release_chip_reset(release_time);
+    join
+    select_miso_watch = 1'b0;
+
+    // Serve the next transaction, a read of ID or a write read back
+    // The write sets FREEZE alone on a disabled channel, which keeps sending its idle code.
+    if (select_points % 2 == 0) begin
+      check_register(REG_ID, shadow[REG_ID], {"first read after a ", label});
+    end else begin
+      register_write(REG_CHAN_CTRL + SELECT_CHANNEL, 16'h0004);
+      check_register(REG_CHAN_CTRL + SELECT_CHANNEL, 16'h0004, {"first write after a ", label});
+    end
+    check_all_registers({"every address after a ", label});
+    select_points = select_points + 1;
+    passed = error_count == errors_before && mismatch_count == mismatches_before;
+    $display("select_reset: %s, %s", label, passed ? "PASS" : "FAIL");
+  endtask
+
+  task automatic test_select_reset();
+    int rising_edges [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 24};
+    real offsets [3] = '{3.0, SCLK_HALF - 2.0, SCLK_HALF + 3.0};
+    int read_addresses [2] = '{REG_CHAN_STATUS + 9, REG_ID};
+    int write_addresses [2] = '{REG_CHAN_CTRL + 7, REG_MU};
+    int address;
+    int failed;
+    int bytes_before;
+    bit passed;
+
+    $display("select_reset: chip reset released inside reads and writes, every channel disabled, frames running");
+    stop_framing();
+    forecast_on = 1'b0;
+    outputs_high_watch = 1'b0;
+    irq_watch = 1'b0;
+    wait_until(spi_ready_time);
+    pulse_chip_reset(CHIP_RESET_NS);
+    outputs_high_watch = 1'b1;
+    irq_watch = 1'b1;
+    fill_stimulus();
+    clear_expectations();
+    compare_frames = MAX_FRAMES;
+    start_framing();
+    bytes_before = checked_bytes;
+
+    // Sweep the release over the first rising edges of reads and writes
+    // Each edge takes both commands of its kind with both fills. spi_cs_n falls before the reset for one command
+    // and inside it for the other, swapping at the next edge, and the release rotates over 3 ns after the rising
+    // edge and 2 ns before and 3 ns after the falling edge.
+    failed = 0;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int index = 0; index < 11; index++) begin
+        for (int variant = 0; variant < 4; variant++) begin
+          address = (kind == 0) ? read_addresses[variant / 2] : write_addresses[variant / 2];
+          select_point(kind == 0, address, variant % 2 == 0, (index + variant / 2) % 2 == 1, rising_edges[index],
+                       offsets[(index + variant + 1) % 3], passed);
+          failed = failed + (passed ? 0 : 1);
+        end
+      end
+    end
+    stop_framing();
+    outputs_high_watch = 1'b0;
+    $display("select_reset: %0d points, %0d failed, %0d bytes compared, %s", select_points, failed,
+             checked_bytes - bytes_before, (failed == 0) ? "PASS" : "FAIL");
+  endtask
+
   // Pick a CHAN_CTRL value whose BYPASS differs from that of every channel one bit away
   function automatic logic [15:0] bypass_setting(input int channel, input int round);
     logic [15:0] setting;
@@ -3650,6 +3786,9 @@
     if (case_name == "overrun") begin
       watchdog_us = 80000.0;
     end
+    if (case_name == "select_reset") begin
+      watchdog_us = SELECT_WATCHDOG_US;
+    end
     if (case_name == "frame_restart") begin
       watchdog_us = RESTART_WATCHDOG_US;
     end
@@ -3672,7 +3811,17 @@
       run_core_clock();
       run_bit_clock();
     join_none
-    wait_until(random_real(100.0, 600.0));
+    wait_until(10.0);
+    rst_n = 1'b0;
+    #(3.0 * clk_period);
+    rst_n = 1'b1;
+    #(4.0 * clk_period);
+    rst_n = 1'b0;
+    #(3.0 * clk_period);
+    rst_n = 1'b1;
+    #(clk_period);
+    spi_cs_n = 1'b0;
+    wait_until($realtime + 3.0 * bclk_period + random_real(100.0, 600.0));
     pulse_chip_reset(CHIP_RESET_NS);
     outputs_high_watch = 1'b1;
 
@@ -3710,6 +3859,8 @@
       test_spi();
     end else if (test_name == "spi") begin
       test_spi();
+    end else if (test_name == "select_reset") begin
+      test_select_reset();
     end else if (test_name == "frame_restart") begin
       test_frame_restart();
     end else if (test_name == "restart_sweep") begin
