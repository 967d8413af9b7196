Kupa-LEC specification
======================

Kupa-LEC is a 32-channel line echo canceller for carrier voice-gateway line cards. Each channel runs a 1024-tap
(128 ms) proportionate NLMS adaptive filter on G.711 samples, with Geigel double-talk detection and a nonlinear
processor with comfort noise. Far-end (Rin) and near-end (Sin) samples arrive on two 2.048 Mb/s TDM ports. The chip
removes the echo of Rin from Sin and sends the result (Sout) to the network, while Rin is passed on to the line
(Rout). A host reaches the registers through an SPI slave. The chip is built in IHP SG13G2 and runs from a
90.112 MHz core clock.

This document is the plan of record: function, arithmetic, schedule, clocking, floorplan and budgets. What you see at
the ports and in the registers is given in the interface document, whose numbers are not repeated here.

Levels and clocks
-----------------

The chip has two levels. The core partition holds all logic and the nine SRAMs and is hardened as one macro. The chip
level adds the pad ring, bond pads, seal ring and fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - Chip
     - ``kupa_lec``
     - 56 pads and corners, I/O fillers, the core partition, seal ring, fill
   * - Core partition
     - ``lec_core``
     - sequencer, four lanes, channel unit, TDM, SPI, registers, nine SRAMs

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
     - Mode
   * - ``clk``
     - ``clk``
     - 11.097 ns (90.112 MHz)
     - sequencer, lanes, channel unit, registers, SRAMs
     - func
   * - ``bclk``
     - ``tdm_bclk``
     - 488.281 ns (2.048 MHz)
     - TDM shift registers
     - func
   * - ``sclk``
     - ``spi_sclk``
     - 50 ns (20 MHz)
     - SPI shift register
     - func
   * - ``tclk``
     - ``tclk``
     - 50 ns (20 MHz)
     - every flip-flop, through the clock muxes
     - shift

The four clocks are asynchronous to each other. The modes are ``func`` (``test_mode`` and ``scan_en`` low) and
``shift`` (both high). CLK is nominally 44 times BCLK, so a 125 us frame is 11,264 CLK cycles and a timeslot is 352,
but no logic relies on that ratio.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``lec_lane`` (x4)
     - gated clk
     - read registers, gain, update, 16 x 16 multiply into a 40-bit accumulator, write data
   * - ``lec_channel_unit``
     - gated clk
     - G.711, levels, step size, Geigel double-talk, NLP and comfort noise, state words
   * - ``lec_sequencer``
     - clk
     - arrivals, channel queue, pending-byte reads, bank schedule, SRAM addresses, clock-gate enables
   * - ``lec_tdm``
     - bclk, clk
     - serial in and out, frame sync, byte hand-over in both directions
   * - ``lec_g711``
     - clk
     - expand and compress, A-law and mu-law
   * - ``lec_spi``
     - sclk, clk
     - SPI slave and its request hand-over
   * - ``lec_regs``
     - clk
     - register file, per-channel control and status, interrupt
   * - ``lec_sram_2048x64``, ``lec_sram_256x64``
     - clk
     - SRAM wrappers (A_DLY tied to 1, BIST ports tied off, A_MEN held low in test mode)
   * - ``lec_clock_mux``, ``lec_clock_gate``, ``lec_sync``, ``lec_reset_sync``
     -
     - cell wrappers
   * - ``lec_pad_in``, ``lec_pad_out``, ``lec_pad_supply``
     -
     - pad wrappers, chip level only

Operation
---------

Each frame carries 32 timeslots. Channel c uses timeslot c on all four streams. The Rin and Sin bytes of channel c
received in frame f produce the Sout and Rout bytes that the chip sends in timeslot c of frame f+1. Rout is the
received Rin byte, unchanged, so that the line sees the far end with the same one-frame delay as the network sees
Sout.

The core clock domain sees three kinds of event.

Arrival
   When bit 0 of timeslot c has been sampled, the TDM block hands the two received bytes of channel c to the core
   clock domain. An enabled channel is queued for a pass. A channel that is not yet initialized is queued for an
   initializing pass, and its bytes are discarded. A disabled channel is ignored.

Pending read
   At the same arrival the sequencer prepares the bytes for timeslot c+2 (modulo 32). It reads the pending Sout and
   Rout bytes of that channel from ``u_state`` into the TDM output holding register, or loads the idle code of the
   channel's law when the channel is disabled or not yet initialized. The read is made one timeslot ahead because the
   hand-over to the BCLK domain takes several BCLK periods.

Pass
   Queued channels are served one at a time in arrival order. A normal pass reads the channel's state, runs the four
   lanes over the 1024 taps, forms the error, and stores the new state with the pending output bytes.

An initializing pass zeroes the channel's 1024 coefficients and 1024 history samples and writes all eight state
words with their initial values (section "Channel state"). The pending bytes become the idle code. A channel is
therefore quiet for one frame after it is enabled. Its first processed sample leaves the chip two frames after the
enabling arrival.

Disabling a channel clears its initialized flag and removes it from the queue. A channel disabled during its own
initializing pass stays uninitialized, even if it is enabled again before the pass ends, and initializes at its next
arrival. A chip reset and a core reset clear
every initialized flag and the queue, so every enabled channel re-initializes at its next arrival. This keeps a
channel from running on partly written memories after a reset that cut a pass short.

A pass takes at most 340 CLK cycles, which is less than a timeslot, so the queue holds at most one channel at the
nominal clock. An arrival for a channel that is still queued is an overrun. The new bytes are dropped, the overrun
counter increments and the sticky overrun status bit is set, which can drive ``irq_n``.

The per-channel controls (enable, law, freeze, NLP enable) and the global step size ``MU`` are latched at the start of
each pass, so a register write during a pass takes effect from the next one. The law used for an idle code is the one
in force at the pending read.

Arithmetic
----------

Notation: ``>>>`` is an arithmetic right shift, which rounds toward minus infinity. sat16(v) clamps v to
[-32768, 32767]. abs16(v) is the magnitude of v clamped to 32767. msb(v) is the index of the highest set bit of a
positive v. Every width below is exact, and the reference model follows it bit for bit.

G.711
~~~~~

Expansion and compression use the customary formulas of the G.711 tables, with 16-bit linear samples.

mu-law expansion (range +-32124)::

   u = ~byte & 0xFF
   t = (((u & 0x0F) << 3) + 0x84) << ((u & 0x70) >> 4)
   linear = (u & 0x80) ? (0x84 - t) : (t - 0x84)

A-law expansion (range +-32256)::

   a = byte ^ 0x55
   t = (a & 0x0F) << 4
   seg = (a & 0x70) >> 4
   t = seg == 0 ? t + 8 : seg == 1 ? t + 0x108 : (t + 0x108) << (seg - 1)
   linear = (a & 0x80) ? t : -t

mu-law compression::

   p = linear >>> 2
   p < 0: p = -p, mask = 0x7F; otherwise mask = 0xFF
   p = min(p, 8159) + 0x21
   seg = first s with p <= {0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF, 0x1FFF}[s], else 8
   byte = seg == 8 ? 0x7F ^ mask : ((seg << 4) | ((p >> (seg + 1)) & 0x0F)) ^ mask

A-law compression::

   p = linear >>> 3
   p >= 0: mask = 0xD5; otherwise mask = 0x55, p = -p - 1
   seg = first s with p <= {0x1F, 0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF}[s], else 8
   byte = seg == 8 ? 0x7F ^ mask : ((seg << 4) | ((seg < 2 ? p >> 1 : p >> seg) & 0x0F)) ^ mask

The idle codes are the compressed zero: 0xFF for mu-law and 0xD5 for A-law.

Filter and update
~~~~~~~~~~~~~~~~~

A normal pass for sample n starts from x = expand(Rin) and s = expand(Sin), with the law latched at the pass start.
The channel holds 1024 coefficients w_i (16-bit, Q15), the last 1024 far-end samples x(n-1) to x(n-1024), and its
state words. The constants are DELTA = 328 (0.01 in Q15), REG_D = 512 and HANG = 240 (30 ms).

Once per pass, from the largest coefficient magnitude wmax of the previous pass::

   M     = max(DELTA, wmax)
   sg    = 14 - msb(M)            (0 to 6)
   floor = M >> 7                 (rho = 1/128)

For every tap i from 0 to 1023, with the update sample xu = x(n-1-i) and the filter sample xf = x(n-i)::

   g    = max(abs16(w_i), floor) << sg            gain, always below 32768
   t1   = (g * xu) >>> 7                          24-bit
   prod = t1 * E_m                                40-bit
   dw   = sh >= 1 ? (prod + (1 << (sh - 1))) >>> sh : prod
   w_i' = sat16(w_i + dw)                         written back
   Y    = Y + w_i' * xf                           echo estimate, 40-bit per lane
   D    = D + ((t1 * xu) >>> 16)                  normalizer, 31-bit per lane
   wmax' = max(wmax', abs16(w_i'))
   xmax  = max(xmax, abs16(xf))

The gain follows the coefficient's magnitude, floored at rho times max(DELTA, wmax), so a channel whose coefficients
are all zero still adapts: every gain is then 2 << 6 = 128. The shift sg scales the gains so that the largest one
uses the full 15 bits, which keeps the precision of t1 for small gains. The scale cancels in the update, because D
carries the same gains.

Finish
~~~~~~

After the taps, the channel unit forms::

   yhat = sat16((Y + 16384) >>> 15)
   e    = sat16(s - yhat)

It updates four levels. Each is a smoothed magnitude, L = L + ((abs16(v) - L) >>> 5), computed in 17 bits, for
Lx (v = x), Ls (v = s) and Le (v = e). The noise floor Ln follows Ls down at once and rises by one per sample
(Ln = Ls when Ls < Ln, otherwise Ln = min(Ln + 1, 32767)). The levels stand in for the far-end, near-end and error
power.

Double talk follows the Geigel rule. When abs16(s) >= xmax >> 1, the hangover counter is loaded with HANG, otherwise
it counts down to zero. Double talk is active while the counter is not zero. Adaptation runs when the channel is not
frozen and no double talk is active.

The step for the next pass is::

   Dt  = D + REG_D
   k   = msb(Dt)
   Dn  = k >= 15 ? Dt >> (k - 15) : Dt << (15 - k)        2^15 <= Dn < 2^16
   num = (MU * e) >>> 15
   q   = (abs(num) << 15) / Dn                            truncating, q < 2^15
   adapting:     E_m = sign(num) * q, sh = min(k + 1, 39)
   not adapting: E_m = 0, sh = 0

E_m and sh together give mu e / D in floating point. The normalizer D is the proportionate NLMS sum of
g(w_i) x(n-1-i)^2 gathered during the pass, so the effective step is mu even when a few large taps carry most of the
gain. It is one sample old when the next pass uses it. With sh clamped at 39, dw is zero for every product that the
lanes can form.

The comfort noise generator is a 16-bit Galois LFSR with the mask 0xB400, advanced 16 steps per pass. The noise
sample is cng = sat16((lfsr * Ln) >>> 14), with lfsr read as a signed value. The nonlinear processor replaces e with
cng when NLP is enabled for the channel, no double talk is active, Lx >= 64, and 8 Le < Lx (the residual is 18 dB
below the far-end level). The pending Sout byte is the compressed result. The pending Rout byte is the received Rin
byte.

Channel state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Initial value
   * - E_m, sh
     - 16, 6
     - 0, 0
   * - wmax
     - 15
     - 0
   * - Lx, Ls, Le, Ln
     - 16 each
     - 0
   * - hangover
     - 8
     - 0
   * - lfsr
     - 16
     - 0xACE1
   * - head
     - 8
     - 0
   * - pending Sout, Rout
     - 8, 8
     - idle code of the channel's law
   * - received Rin, Sin
     - 8, 8
     - written at each arrival

The word map in ``u_state`` is given in section "Channel unit".

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_coef[k]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - lane k's coefficients, four 16-bit taps to a word, channel c at words 64c to 64c+63
   * - ``u_hist[k]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - lane k's history segments, four samples to a word, one sample written per pass with the bit mask
   * - ``u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - eight words per channel

Lane k holds taps 256k to 256k+255 of every channel. History is a chain: each lane keeps a 256-sample circular
segment per channel, with its head moving back one sample per pass. Lane 0 writes the new Rin sample, and each lane
hands its oldest sample to the next lane, which writes it into its own segment in the same pass. Each lane keeps its
oldest sample in a register before the overwrite and uses it as the update sample of its last tap.

The 2048x64 macro gives read data 9.0 to 9.1 ns after its clock at the slow corner. With the 5% derate and the
0.333 ns setup uncertainty, about 1 ns of the 11.097 ns period is left for the wire and the read register's setup.
Each read register is therefore a flip-flop connected straight to the DOUT pin, placed close to it, and clocked no
earlier than the SRAM. It captures on every cycle of the lane clock.

Channel pass schedule
---------------------

.. include:: fragments/pass_schedule.rst

Channel unit
------------

.. include:: fragments/channel_unit.rst

Clocks, resets and test
-----------------------

Each functional clock passes a ``lec_clock_mux`` that selects ``tclk`` when ``test_mode`` is high. At the root of the
CLK tree, ``u_gate_lane`` drives the lanes and the eight 2048x64 SRAMs, and ``u_gate_chan`` drives the channel unit
and ``u_state``. The lane gate is open while a pass is starting or running. The channel gate opens one cycle before
any request to the channel unit and stays open while the channel unit is busy. Both enables come from flip-flops
placed beside the gates, because the gates see the clock at the root while the enable flip-flops see it after the
full insertion delay. ``scan_en`` forces both gates open. The rest of the core is not gated, and it is small, so the
idle power stays low.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Clears
   * - Chip
     - ``rst_n`` low
     - 2 us
     - everything, registers included
   * - Core
     - CTRL.CORE_RST
     - 16 CLK cycles, timed by the chip
     - sequencer, lanes, channel unit, CLK side of the TDM crossing, initialized flags and queue
   * - SPI
     - ``spi_cs_n`` high
     - 50 ns
     - SPI bit counter and shift register
   * - TDM
     - CTRL.TDM_RST
     - 4 BCLK periods (about 2 us)
     - TDM shift registers and the BCLK side of both crossings

The minimum lengths cover what each reset must clear. The chip reset asserts asynchronously and is released through
a ``lec_reset_sync`` in the CLK and BCLK domains, so 2 us covers two BCLK periods and every CLK pipeline. The core
reset outlasts the 11-cycle lane pipeline and the three-cycle synchronizers of the crossings. The TDM reset outlasts
the BCLK-side synchronizers of both crossings, each two BCLK periods deep.

The chip reset and the TDM reset take effect in the BCLK domain at once, so the TDM outputs go high within a few
nanoseconds of ``rst_n`` falling and within a few CLK cycles of the write that sets TDM_RST. The BCLK side leaves
reset at the second BCLK rising edge after the reset ends. A frame sync sampled on the falling edge between the
first and the second rising edge is ignored, and one sampled on any later falling edge starts framing.

The SCLK domain has no reset synchronizer, because SCLK runs only inside a transaction. Its bit counter and shift
register are cleared while ``rst_n`` is low or ``spi_cs_n`` is high, and the reset ends at the falling edge of
``spi_cs_n``, which is timed as a recovery check against the first SCLK rising edge. A completed write request, its
address, data and crossing toggle are held in registers that only the chip reset clears. The CLK side therefore
completes a write even when ``spi_cs_n`` rises 2 ns after the last SCLK falling edge.

Every crossing uses a toggle whose receiving side has a two-stage ``lec_sync``. While either side is in reset the
receiving side loads its reference flip-flop from the synchronized toggle, so a reset on one side never creates a
false transfer. The SPI crossing is outside the core reset, so the write that starts a core reset is not seen again
when the reset ends.

In test mode ``rst_n`` is the only source of every asynchronous reset. The reset synchronizers are bypassed, and
``spi_cs_n``, CORE_RST and TDM_RST are masked by ``test_mode``. ``rst_n`` is held high in shift mode. The SRAMs'
A_MEN is held low in test mode, so shifting never reads or writes them.

There are six scan chains of about equal length, stitched by placement. A chain that moves from one clock tree to
another gets a lockup latch, and no chain ends on the first stage of a synchronizer. ``scan_in[0]`` and all six
``scan_out`` pads are on the east side, next to the chain ends.

Board timing and budgets
------------------------

Every interface has the same board window: data is valid at most 12 ns and held at least 2 ns after the launching
edge at the pin, into 10 pF. Budgets count from the package pin and include the 5% derate and the setup uncertainty
(3% of the period). The figures below are the slow-corner estimates used for planning. Flat timing through the pad
cells checks them (section "Verification").

.. list-table:: Pad and wire estimates, slow corner
   :header-rows: 1

   * - Element
     - Delay
   * - Input pad ``sg13g2_IOPadIn``, pad to core
     - 0.2 to 1.0 ns, following the board edge rate
   * - Output pad ``sg13g2_IOPadOut16mA`` into 10 pF
     - 4.3 ns (the 4 mA pad would take 8.6 ns)
   * - Chip-level wire, pad to partition pin
     - 0.3 ns
   * - Flip-flop clock to output
     - 0.6 ns

.. list-table:: Budgets
   :header-rows: 1

   * - Interface
     - Window
     - Split
     - Margin
   * - TDM in (BCLK rising launch, falling capture)
     - 244.14 ns - 14.65 ns uncertainty
     - 12 board + 1.0 pad + 0.3 wire + 0.5 core wire against 244.14 + BCLK insertion 2.5
     - about 218 ns
   * - TDM out (BCLK rising launch, falling capture, output delay 232.14 ns)
     - 244.14 - 232.14 - 14.65 = -2.65 ns
     - BCLK insertion 2.5 + 0.6 + 0.3 + 4.3 = 7.7 ns
     - -10.7 ns, not met (see below)
   * - SPI in (SCLK falling launch, rising capture)
     - 25 ns - 1.5 ns
     - 12 board + 1.0 pad + 0.3 + 0.5 against 25 + SCLK insertion 2.0
     - about 11 ns
   * - SPI out ``spi_miso`` (falling launch, output delay 13 ns)
     - 25 - 13 - 1.5 = 10.5 ns
     - (1.0 + 1.5 insertion + 0.6 + 0.3 + 4.3) x 1.05 = 8.2 ns
     - 2.3 ns
   * - Scan out (TCLK rising, output delay 38 ns)
     - 50 - 38 - 1.5 = 10.5 ns
     - (0.2 + T + 0.6 + 0.3 + 4.3) x 1.05, with T the TCLK insertion at the chain's last flip-flop
     - T at most 4.0 ns is budgeted (4.6 ns would leave no margin)
   * - Scan in hold (TCLK rising launch and capture)
     - 2 ns + input pad
     - against the full TCLK insertion of 3 to 4 ns
     - -1.9 to -0.9 ns before repair; hold repair inserts delay cells at both corners

The TDM output window cannot be met as written. The board allows 12 ns from the BCLK rising edge, which leaves
12 ns before the falling edge that captures, and the 3% setup uncertainty of BCLK is 14.65 ns. No pad or placement
can deliver data before its launching edge. The design launches the TDM outputs on BCLK rising as the board timing
requires and meets the 12 ns validity with about 4 ns to spare (7.7 ns x 1.05 against 12 ns). The limit stays as
specified and the TDM output setup check is listed as open, with this reason.

The core partition's budgets are the chip windows less the pad and chip-level wire delays above. They are written in
the partition's constraints with the same derates and uncertainties.

Floorplan
---------

The core partition is square. Its side follows from the standard-cell area of the placed design (scan, tree and
repair cells included, fill excluded) at 53% of the core area that the macros and their halos leave. The eight
2048x64 macros and ``u_state`` with their halos take about 4.3 mm2. The cells were estimated at 0.65 to 0.8 mm2, so
the side is about 2,380 to 2,420 um. The measured figure and the die area derived from it are recorded at RTL freeze
(section "RTL freeze").

R0 puts a macro's pins on its bottom edge, MX on its top edge, and R90 on its right edge. Three R0 macros per row
would need 2,353 um of macros alone and could not reach 53% in a square, so lane 3's two macros and ``u_state`` are
turned by 90 degrees into a west column with the hub.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - Channel V
     - East column A
     - East column B
   * - Top, flush with the north edge
     - ``u_coef[3]``, R90
     - lane 3
     - ``u_coef[0]``, R0
     - ``u_coef[1]``, R0
   * - Channel U
     - hub
     - lane 3
     - lane 0
     - lane 1
   * - Middle
     - hub with ``u_state``
     - lane 3
     - ``u_hist[0]``, MX
     - ``u_hist[1]``, MX
   * - Channel L
     - hub
     - lane 3
     - lane 2
     - lane 2
   * - Bottom, flush with the south edge
     - ``u_hist[3]``, R90
     - lane 3
     - ``u_coef[2]``, MX
     - ``u_hist[2]``, MX

Every 2048x64 macro faces its lane. The SRAMs block Metal1 to Metal4 and let signals cross only on Metal5, which is
horizontal, so vertical traffic uses channel V and the column gap. The north pins (SPI, ``rst_n``, ``irq_n``) and the
south pins enter at the ends of channel V. The west pins (``clk``, TDM) enter at the hub's height. The east pins enter
at the ends of channels U and L. The clock enters on the west edge and reaches the root in the hub's west end, from
which a balanced trunk drives channel V, channels U and L and the hub.

The chip's pad ring surrounds the partition with about 100 um for the core ring and straps. With 180 um pads, 70 um
bond pads and the seal ring, the die is about 3.2 mm square.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard-cell rails
   * - Metal5
     - horizontal straps over the R0 and MX SRAMs, joining their Metal4 VDD!, VDDARRAY! and VSS! pins
   * - TopMetal1
     - vertical straps and the partition's supply pins, joined directly to the R90 macros' Metal4 pins
   * - TopMetal2
     - chip level only: horizontal straps over the core, core ring and pad straps

VDDARRAY! joins VDD. The static drop at full load is at most 3% of 1.2 V per core rail. It is shared as 2% inside the
core partition and 1% from the pads to the partition's pins, because the drops of the two levels add. Supply wires
stay within the technology LEF's DC current limits. Ten core supply pairs feed the ring, which at an estimated 60 to
75 mA in all keeps each pad well inside its rating.

Verification
------------

The reference model in ``model/`` implements this document bit for bit and produces the expected output bytes of
every case in ``tests/cases/``. The self-checking testbench ``kupa_lec_tb`` drives the chip's ports through the pads,
applies each case's register writes and resets at their timeslots, and compares every output byte. The core
partition is tested where it stands, as ``dut.u_core``.

.. include:: fragments/test_plan.rst

RTL freeze
----------

RTL freeze has not been declared. The pad order within each side, the bond order, the outline and the die area are
frozen together at that point.
