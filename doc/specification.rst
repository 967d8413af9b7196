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

The chip has four lanes. The plan also allows three lanes of eight channels each, which this RTL does not
implement. Lane k holds taps 256k to 256k+255 of every channel. History is a chain: each lane keeps a 256-sample circular
segment per channel, with its head moving back one sample per pass. Lane 0 writes the new Rin sample, and each lane
hands its oldest sample to the next lane, which writes it into its own segment in the same pass. Each lane keeps its
oldest sample in a register before the overwrite and uses it as the update sample of its last tap.

The 2048x64 macro gives read data 9.0 to 9.1 ns after its clock at the slow corner. With the 5% derate and the
0.333 ns setup uncertainty, about 1 ns of the 11.097 ns period is left for the wire and the read register's setup.
Each read register is therefore a flip-flop connected straight to the DOUT pin, placed close to it, and clocked no
earlier than the SRAM. It captures on every cycle of the lane clock.

Channel pass schedule
---------------------

A normal pass has four phases. The sequencer sends ``pass_start`` to the channel unit, which reads the channel's
state words and presents the lane parameters with ``params_valid``. The sequencer then runs the four lanes in
lockstep over 64 coefficient words each, one tap per cycle. When the last partial sums are in their registers it
pulses ``lanes_done``, and the channel unit finishes the sample and writes the state back. The enables of both
clock gates rise one cycle before ``pass_start``.

.. list-table:: Phases of a normal pass, four lanes
   :header-rows: 1

   * - Phase
     - Cycles
     - Bound
   * - Start, ``pass_start`` to ``params_valid``
     - set by the channel unit
     - at most 10
   * - Lanes, ``params_valid`` to ``lanes_done``
     - 268
     - fixed
   * - Finish, ``lanes_done`` to ``pass_done``
     - set by the channel unit
     - at most 60
   * - Whole pass, ``pass_start`` to ``pass_done``
     -
     - at most 338

The figure reported in PASS_CYCLES is the number of CLK cycles from the cycle in which ``pass_start`` is high to the
cycle in which the channel unit's ``pass_done`` is high. The limit is 340.

Lane phase
~~~~~~~~~~

Cycles below are counted from cycle 0, the first cycle in which the sequencer sees ``params_valid``. The sequencer
registers each command at the end of a cycle and the lane registers it again beside its macros, so a macro samples
a command at the end of the second cycle after the sequencer decided it. The table gives that macro cycle.

Let b be the history word that holds the head h (``lane_head``, where x(n) is written), so b = h >> 2 and
a = h mod 4 is the sample within that word. All addresses below are within the channel's 64 words.

.. list-table:: Memory accesses of one lane
   :header-rows: 1

   * - Access
     - Word
     - Macro cycle
   * - History read
     - b
     - 2
   * - History read
     - b + 1
     - 3
   * - History read, j = 2 to 64
     - b + j (mod 64)
     - 4j - 3
   * - History write, one sample under the bit mask
     - b
     - 7
   * - Coefficient read, m = 0 to 63
     - m
     - 4m + 4
   * - Coefficient write-back, m = 0 to 63
     - m
     - 4m + 14

From cycle 4 on, every lane repeats a four-cycle bank schedule. Period p covers cycles 4p + 4 to 4p + 7.

.. list-table:: Bank schedule, period p
   :header-rows: 1

   * - Slot
     - Cycle
     - Coefficient macro
     - History macro
   * - 0
     - 4p + 4
     - read word p
     -
   * - 1
     - 4p + 5
     -
     - read word b + p + 2 (periods 0 to 62)
   * - 2
     - 4p + 6
     - write word p - 2 (periods 2 to 65)
     -
   * - 3
     - 4p + 7
     -
     - write word b (period 0 only), otherwise free

The history stream therefore runs two read periods ahead of the coefficient stream. Words b and b + 1 are read in
cycles 2 and 3, ahead of the regular schedule, so that the taps can start in cycle 6. A coefficient word is
written back 10 cycles after its read, within the limit of 11.

Because the head moves by one sample per pass, the four taps of coefficient word m need history positions
h + 4m to h + 4m + 4, which lie in words b + m and b + m + 1. The lane keeps these two words in a window register
that shifts once per period. For tap l = 4m + j the filter sample is window sample a + j and the update sample is
window sample a + j + 1, counted from the low word. Two taps take their samples elsewhere:

* Tap 0 filters with the lane's incoming sample, which is x(n) in lane 0 and the previous lane's oldest sample in
  the others.
* Tap 255 updates with the lane's oldest sample, x(n - 256k - 256), which the lane saves from word b in cycle 4,
  before its own write in cycle 7 replaces it.

The same saved sample is handed to the next lane, which writes it at position h of its own segment and uses it as the
filter sample of its tap 0. Lane 3 keeps its oldest sample for its last tap only.

.. list-table:: Sequencer commands to the lanes
   :header-rows: 1

   * - Signal
     - Registered by the sequencer in cycle
   * - ``hist_first``
     - 2
   * - ``hist_shift``
     - 2, 3, then 4j - 1 for j = 2 to 64
   * - ``tap_valid``, ``tap_phase`` = cycle mod 4
     - 4 to 259
   * - ``tap_first``, ``tap_last``
     - 4, 259
   * - ``lanes_done``
     - 267 (high in cycle 268)

The lane clock gate closes at the end of cycle 268, after every lane command register has returned to idle and every
pipeline stage has emptied, so that the next pass starts from a clean pipeline.

Lane pipeline
~~~~~~~~~~~~~

Tap l enters stage 0 in cycle l + 6. Each stage holds at most one multiplier.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered result
   * - Read
     - coefficient and history read registers, connected straight to the macro outputs
     - 64-bit words
   * - 0
     - select w and the two samples, gain g = max(abs16(w), floor) << sg
     - g, w, xu, xf
   * - 1
     - t1 = (g x xu) >>> 7
     - t1 (24 bits)
   * - 2
     - t1 x E_m and t1 x xu
     - product (40 bits), normalizer term (23 bits)
   * - 3
     - shift the product right by sh - 1, clamp to 18 bits, accumulate D
     - shifted product, D
   * - 4
     - round, w' = sat16(w + dw), place w' in the write data word
     - w', write data
   * - 5
     - w' x xf, largest abs16(w') and abs16(xf)
     - product (32 bits), wmax, xmax
   * - 6
     - accumulate Y
     - Y (40 bits)

The clamp in stage 3 keeps the result exact, because any shifted product outside 18 bits saturates w' anyway. The
rounding uses (q + 1) >>> 1 with q = prod >>> (sh - 1), which equals (prod + 2^(sh - 1)) >>> sh.

Tap 255 leaves stage 6 at the end of cycle 267. Stage 4 of the last tap of word m ends in cycle 4m + 13, and the
write data word goes to the macro in cycle 4m + 14.

Initializing pass
~~~~~~~~~~~~~~~~~

For an initializing pass the sequencer sends ``pass_start`` with ``pass_init`` and, from the next cycle, writes
zero to the channel's 64 coefficient words and 64 history words in every lane, one word of each per cycle. The
channel unit writes the eight state words meanwhile. The channel becomes initialized when both are done, about 70
cycles after ``pass_start``, unless it was disabled in the meantime.

Memory maps
~~~~~~~~~~~

With four lanes, lane k holds taps 256k to 256k + 255 of every channel.

.. list-table:: Lane memories, four lanes
   :header-rows: 1

   * - Macro
     - Word
     - Bits [16j + 15:16j]
   * - ``u_coef[k]``
     - 64c + m
     - coefficient w(256k + 4m + j) of channel c
   * - ``u_hist[k]``
     - 64c + m
     - segment position p = 4m + j of channel c

Before the pass of sample n, segment position (h + 1 + d) mod 256 of lane k holds x(n - 1 - 256k - d), for
d = 0 to 255. After the pass, position h holds x(n - 256k) and the channel unit stores h as the new head.

With three lanes (24 channels) a channel's taps are split 344, 340 and 340. Lane c mod 3 takes the 344-tap share
(86 words), so that each lane's memories hold 8 long and 16 short shares, exactly 2,048 words. Lane k holds
channel c from word 85c + floor((c + 2 - k) / 3). Each lane then needs its own base address and word count, and the
short lanes idle for their last four-cycle period. The history segment of a lane is as long as its share, so the
head position differs between lanes. The present RTL implements four lanes only.

Channel unit
------------

The channel unit ``u_chan`` owns ``u_state`` and does the per-sample work of a pass that is not per tap. It runs on
the gated clock of ``u_gate_chan``. A pass has three parts: the start reads the channel's state words and presents
the lane parameters, the comfort noise is prepared while the lanes run, and the finish turns the lane sums into the
output byte and the next step size and writes the state back. One instance of ``lec_g711`` (``u_chan.u_g711``)
expands Rin and Sin and compresses the output with the law latched at ``pass_start``.

State words
~~~~~~~~~~~

Channel c has the eight 64-bit words 8c to 8c+7 of ``u_state``. Bits that the table does not list are written as 0
and never read. Every write uses the full bit mask.

.. list-table:: State word map
   :header-rows: 1

   * - Word
     - Bits
     - Contents
     - Written by
     - Value after an initializing pass
   * - 8c
     - [7:0] Rin, [15:8] Sin
     - received bytes of the last arrival
     - every arrival (store access)
     - idle code in both bytes
   * - 8c+1
     - [7:0] Sout, [15:8] Rout
     - pending output bytes
     - normal pass
     - idle code in both bytes
   * - 8c+2
     - [15:0] E_m, [21:16] sh
     - step and its shift
     - normal pass
     - 0
   * - 8c+3
     - [14:0] wmax
     - largest coefficient magnitude of the last pass
     - normal pass
     - 0
   * - 8c+4
     - [7:0] head
     - history position of the newest far-end sample
     - normal pass
     - 0
   * - 8c+5
     - [15:0] Lx, [31:16] Ls, [47:32] Le, [63:48] Ln
     - levels
     - normal pass
     - 0
   * - 8c+6
     - [7:0] hangover
     - double-talk hangover counter
     - normal pass
     - 0
   * - 8c+7
     - [15:0] lfsr
     - comfort noise generator
     - normal pass
     - 0xACE1

The idle code is the one of the law latched at the start of the initializing pass. A normal pass writes the head as
``lane_head``, which is the stored head minus 1 (modulo 256).

Start
~~~~~

Cycle 0 is the cycle in which ``pass_start`` is high. The unit latches the channel, the law, FREEZE, NLP_EN and MU in
that cycle. The u_state column gives the cycle in which the macro samples the request, and a read's data is captured
at the end of the following cycle.

.. list-table:: Start of a normal pass
   :header-rows: 1

   * - Cycle
     - u_state
     - Work
   * - 0
     -
     - latch the pass controls
   * - 1
     - free for an access accepted in cycle 0
     -
   * - 2 to 8
     - read words 0, 2, 3, 4, 5, 6, 7
     -
   * - 4
     -
     - expand x from Rin
   * - 5
     -
     - expand s from Sin
   * - 6
     -
     - capture the head and subtract 1, compute floor = M >> 7 and sg = 14 - msb(M) from M = max(328, wmax)
   * - 7
     -
     - ``params_valid`` high, lane parameters stable until ``pass_done``
   * - 10 to 12
     -
     - update Lx, then Ls, then Ln, and advance the LFSR by 16 steps
   * - 13 to 30
     -
     - multiply the noise sample by Ln and register the comfort noise cng

So ``params_valid`` rises 7 cycles after ``pass_start``. The lane parameters are registers that change only during
the start of the next pass.

The comfort noise depends on Ls, Ln and the LFSR alone, so it is complete before the lanes finish. The finish
expects ``lanes_done`` no earlier than cycle 30, which the 256-cycle tap phase guarantees. An earlier ``lanes_done``
is kept and the finish then starts at cycle 31, so the bound below holds from cycle 31 instead.

Finish
~~~~~~

Cycle 0 is the cycle in which ``lanes_done`` is high. The lane results must stay stable until cycle 4, when the last
of them is added. A lane counter of its own selects one lane per cycle, and each sum is split into a low and a high
half with the carry registered between them, so no sum path holds more than one 21-bit adder.

.. list-table:: Finish of a normal pass
   :header-rows: 1

   * - Cycle
     - u_state
     - Work
   * - 1 to 4
     -
     - add lanes 0 to 3 into Y (started at 16384) and D (started at REG_D = 512), track the largest wmax and xmax
   * - 5
     -
     - add the last carry of the low halves into the high halves
   * - 6
     -
     - yhat = sat16(Y >>> 15), e = sat16(s - yhat), Geigel decision and hangover
   * - 6 to 23
     -
     - normalize Dt = D + REG_D two bits per cycle, counting k = msb(Dt)
   * - 7
     -
     - register abs16(e), load the multiplier with abs(e) and MU
   * - 8
     -
     - update Le
   * - 8 to 23
     -
     - 16 multiply steps for MU x abs(e)
   * - 9
     -
     - NLP decision, select cng or e, status
   * - 10
     -
     - compress the output into the pending Sout byte
   * - 12 to 17
     - write words 1, 3, 4, 5, 6, 7
     -
   * - 24
     -
     - abs(num) from the product, rounded up when e is negative
   * - 25 to 39
     -
     - 15 divider steps
   * - 41
     - write word 2 (E_m and sh)
     -
   * - 42
     -
     - ``pass_done`` and the status outputs, ``params_valid`` low

The finish therefore takes 42 cycles against the limit of 60. ``status_double_talk`` and ``status_nlp_active`` are
valid in the ``pass_done`` cycle and hold until the next normal pass. An initializing pass writes words 0 to 7 in
cycles 2 to 9 and raises ``pass_done`` in cycle 10, with both status outputs low.

Multiplier and divider
~~~~~~~~~~~~~~~~~~~~~~

The unit has no parallel multiplier. One shift-and-add multiplier forms the product of a 16-bit magnitude and a
15-bit unsigned factor in 16 cycles, once for the comfort noise (abs(noise) x Ln) and once for the step numerator
(abs(e) x MU). The signed result of the specification rounds toward minus infinity, so the magnitude of a negative
product is rounded up after the shift (by 14 for cng, by 15 for num). MU is taken as 15 bits because its register
reads bit 15 as 0, and Ln never exceeds 32767.

The divider is a restoring divider that produces one quotient bit per cycle for 15 cycles. The divisor Dn is the
top 16 bits of Dt shifted left until bit 32 is set, which equals the specification's Dn for every k from 9 to 32.
The numerator abs(num) is below 2^15 and so below Dn, and the quotient (abs(num) << 15) / Dn has exactly 15 bits.
Remainder and quotient share the product register. The shift sh is k + 1, and k never exceeds 32, so the clamp at
39 never acts.

Access port
~~~~~~~~~~~

Stores of arrival bytes and reads of pending bytes use the same single port of ``u_state`` as the pass. An access
is accepted in the cycle in which ``access_valid`` and ``access_ready`` are both high. The macro samples it in the
next cycle, and ``access_done`` is high two cycles after that, with ``access_sout`` and ``access_rout`` for a read.
A store writes the whole of word 8c. A read returns word 8c+1 as it stands at that moment.

``access_ready`` is low only in a cycle whose next cycle belongs to the pass: the seven start reads, the eight
writes of an initializing pass, and the seven finish writes. An access therefore waits at most 8 cycles, and an
access that is held with ``access_valid`` is never lost. An access accepted in the ``pass_start`` cycle reaches
the macro before the pass's first read, so a store of the channel's own bytes in that cycle is seen by the pass.

Clock gate
~~~~~~~~~~

``cu_busy`` is high from a request's acceptance until its done pulse has been seen: through a whole pass up to and
including the ``pass_done`` cycle, and from an accepted access through its ``access_done`` cycle. It is also high
combinationally in the cycle of ``pass_start`` and of an accepted access. The sequencer keeps ``u_gate_chan`` open
while ``cu_busy`` is high and in every cycle in which it presents a request, so a done pulse is always cleared by
the following edge and never held by a stopped clock.

A core reset clears every register of the unit asynchronously. A pass or access in progress is abandoned, and the
state words of that channel are undefined until its next initializing pass.

Clocks, resets and test
-----------------------

Each functional clock passes a ``lec_clock_mux`` that selects ``tclk`` when ``test_mode`` is high. At the root of the
CLK tree, ``u_gate_lane`` drives the lanes and the eight 2048x64 SRAMs, and ``u_gate_chan`` drives the channel unit
and ``u_state``. The lane gate is open while a pass is starting or running. The channel gate opens one cycle before
any request to the channel unit and stays open while the channel unit is busy. Both enables come from flip-flops
placed beside the gates, because the gates see the clock at the root while the enable flip-flops see it after the
full insertion delay. ``scan_en`` forces both gates open. Eight more gates clock the register groups of the hub that
change only on an event (section "Register clock gates").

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

The chains are stitched after detailed placement by ``flow/lec_core/scan_stitch.tcl``. Each flip-flop's tree and
edge are found by tracing its clock pin back to its ``lec_clock_mux``. The sclk flip-flops open chain 0 and the bclk
flip-flops open chain 5, falling-edge ones first, so that no falling-edge flip-flop follows a rising one. A lockup
latch (``sg13g2_dllrq_1``, transparent while the launching clock is low) joins each of these two chains to its clk
part. The clk flip-flops are split into six bands, three for channel U and three for channel L, and each band is
ordered along a short path that ends on the flip-flop nearest its ``scan_out`` pin. The chains hold 818 or 817
flip-flops.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Trees
     - Lockup latches
     - Ends at
   * - 0
     - sclk, then clk
     - 1
     - channel U, east
   * - 1, 2
     - clk
     - 0
     - channel U, east
   * - 3, 4
     - clk
     - 0
     - channel L, east
   * - 5
     - bclk, then clk
     - 1
     - channel L, east

A scan input is captured on the TCLK edge that launches it, so its first flip-flop needs the hold delay that the
budget in section "Board timing and budgets" gives. Hold repair in shift mode at the slow and fast corners puts
delay cells ahead of each chain's first flip-flop. ``spi_miso`` leaves on the falling TCLK edge in shift mode, as
its register launches on SCLK falling, and the tester strobes it within a period of that edge.

The clock tree is built by ``flow/lec_core/cts.tcl``. The three muxes, the two root gates and the gates' enable
flip-flops stand in a column at the hub's west end, beside the ``clk`` pin. The lane gate drives a trunk: a buffer
beside the gate feeds one buffer at the centre of each lane region (channel U, channel L, and channel V with the
hub), the two east regions through a repeater in channel V. The ungated registers have a trunk buffer of their own.
A tree is then grown inside each region, so that no clock wire has to pass round an SRAM row. The SRAM clock pins are
taken off the tree while it is built and then hung on the leaf net of their own read register, so that each SRAM and
its read register are clocked together. Nets that drive more than eight loads are split behind buffers. After the
tree is built, the mean latencies of the three lane regions, the channel unit and the ungated registers are brought
within 0.1 ns of the latest region by adding buffers at each branch's top. ``tclk`` is driven from its pin at the south end of
channel V to the muxes by two strong buffers. Clock nets are routed on Metal4 and Metal5.

In shift mode every register runs on TCLK, and the bclk and sclk trees, which hold 70 and 73 flip-flops, are about
1.5 ns shallower than the clk trees. The hold repair in shift (``flow/lec_core/shift_hold.tcl``) therefore first
puts a chain of ``sg13g2_buf_2`` on the test input (A1) of ``u_clkmux_bclk`` and of ``u_clkmux_sclk``, until the
mean TCLK arrival at their port registers lies within half a buffer of that at the clk domain's port registers. The
chains carry no functional clock, so the functional trees and the CLK insertion stay as they are.

Every data port meets one fixed buffer (``sg13g2_buf_4``, ``sg13g2_buf_8`` for ``test_mode``) beside its pin, placed
before any timing repair. The net between pin and buffer is marked do-not-touch, so that later hold cells, resizing
and rebuffering go behind the buffer. The scan ports get theirs when the chains are stitched. The registers that drive
``tdm_sout`` and ``tdm_rout`` are placed beside their pins. Those of ``irq_n`` and ``spi_miso`` are not, because the
tree builder then gives such a distant sink a clone of its tree's root, whose clock arrives about 2.4 ns before the
rest of its domain. Each input also gets an antenna diode beside its first gate before global routing, and the
abstract states each pin's gate and diffusion area, so that the chip's wires into the partition are judged.

The routed database is repaired in rounds on extracted parasitics, the slow and fast corners scaled as sign-off
scales them, with a 10% slew and capacitance margin. A round in func and one in shift are followed by closing rounds
in func, five at most. Each closing round first counts the slew, capacitance, fanout, setup and hold misses left by
the stage before it, and the rounds stop when a stage has none or no fewer than the best before it. The best stage is
kept. A driver whose extracted net breaks a slew or capacitance limit takes at once the smallest drive strength that
covers its worst ratio of value to limit with the margin. The resizer has no wire estimate for the nets that a round
changes, so the buffers that it adds there are sized as if the wire were short, and the next round corrects them.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

With every channel disabled the lanes and the channel unit stand still, and the idle power is set by the hub
registers that see every CLK edge. Most of them change only on an SPI request, an arrival, an access to ``u_state``
or the end of a pass, so each such group is clocked through a ``lec_clock_gate`` of its own, instantiated in the unit
that holds the group. Each gate's enable comes straight from a flip-flop beside it, for the same reason as the root
gates. That flip-flop is loaded in the cycle before the group's load condition can hold, from the signal that
registers the condition or from a superset of it. The group keeps its own load condition, so a gate that is open
longer than needed changes nothing.

.. list-table:: Register clock gates
   :header-rows: 1

   * - Gate
     - Enable flip-flop, loaded from
     - Registers
     - Flip-flops
   * - ``u_regs.u_gate_control``
     - ``control_clock_enable_q``, the synchronized request event (``req_valid`` one cycle early)
     - per-channel controls, MU, IRQ_EN, CTRL.TDM_RST
     - 145
   * - ``u_regs.u_gate_status``
     - ``status_clock_enable_q``, the request event, ``pass_done`` one cycle early and the overrun one cycle early
     - per-channel status, OVERRUN_COUNT, PASS_CYCLES, PASS_COUNT
     - 105
   * - ``u_spi.u_gate_response``
     - ``response_clock_enable_q``, the request event or ``req_valid``
     - SPI read data ``response_data``
     - 16
   * - ``u_tdm.u_gate_buffer``
     - ``buffer_clock_enable_q``, ``out_load`` one cycle early
     - TDM send buffers ``buffer_slot``, ``buffer_sout``, ``buffer_rout``
     - 42
   * - ``u_seq.u_gate_arrival``
     - ``arrival_clock_enable_q``, the synchronized arrival event (a superset of ``arrival_valid`` one cycle early)
     - last arrival slot, the arrival's store request and pending read
     - 40
   * - ``u_seq.u_gate_access``
     - ``access_clock_enable_q``, a store or read pending, ``arrival_valid``, or an access in progress
     - the access's channel and bytes, the bytes for the TDM buffer (``out_slot``, ``out_sout``, ``out_rout``)
     - 43
   * - ``u_seq.u_gate_pass``
     - ``pass_clock_enable_q``, a channel queued or ``arrival_valid``
     - the pass's channel, initializing flag, law, freeze, NLP enable and MU
     - 25
   * - ``u_seq.u_gate_report``
     - ``report_clock_enable_q``, the channel gate's enable, ``unit_pass_done``, or the pass cycle counter running
     - pass cycle counter, PASS_CYCLES value, status channel and flags
     - 25

The table counts register bits. Synthesis merges the six bits of the idle code that always agree, so the partition's
synthesized netlist has 435 flip-flops behind the eight gates and 208 on the root, the eight enable flip-flops
included, where the root clocked 635 before. The control flags, state machines, strobes, crossing toggles and
synchronizers stay on the root clock.

Every enable flip-flop is cleared by the reset of its group, and no group can load in the first cycle after its
reset. The pass cycle counter therefore leaves reset saturated (511), where it rests between passes, and is loaded
with 1 by ``pass_start``. An enable flip-flop leaves reset together with the strobe that it anticipates, so a
request in the first cycle after a reset opens the gate in the cycle of its strobe. ``response_clock_enable_q`` stays
set for the cycle after ``req_valid`` too, so that synthesis does not merge it with ``req_valid`` and take the enable
away from its gate. The read mux of ``lec_regs`` reads the registers themselves, so an SPI read of a gated register
returns the held value. ``scan_en`` forces every gate open in shift. In capture the gates follow their enable
flip-flops, which are scanned like any other.

Ports, crossings and pads
-------------------------

The TDM and SPI ports run on their own clocks, and every word that they exchange with the CLK domain crosses as a
toggle through a ``lec_sync``, with its data held in registers that do not change while the toggle crosses. The
receiving side keeps a reference flip-flop beside each synchronizer and sees a transfer when the synchronized toggle
differs from it. This section describes the three crossings, how each reset is built, and the pad ring.

TDM receive crossing
~~~~~~~~~~~~~~~~~~~~

``lec_tdm`` samples ``tdm_fsync``, ``tdm_rin`` and ``tdm_sin`` on the falling edge of BCLK. A sampled frame sync
restarts the bit counter, so the next bit period carries bit 7 of timeslot 0. When bit 0 of a timeslot is sampled,
the two bytes and the timeslot number are loaded into holding registers and the arrival toggle changes. The holding
registers keep their value for a whole timeslot (3.9 us), while the toggle needs three CLK cycles to cross.

On the CLK side the toggle is synchronized outside the core reset, and the reference follows the synchronized
toggle in every cycle. An arrival is passed on (``arrival_valid`` for one cycle, with registered slot and bytes) only
when all of these hold:

* the synchronized toggle differs from the reference,
* the BCLK side has completed a byte since its last reset (a flag in the holding registers),
* the CLK side is not in reset, and it has seen the first arrival of timeslot 0 since its reset.

A TDM reset clears the arrival toggle together with that flag, so the toggle change that the reset itself causes is
dropped. A core reset does not clear the synchronizer or the reference, so it never makes a transfer appear.

TDM send crossing
~~~~~~~~~~~~~~~~~

The sequencer loads the bytes of timeslot c+2 after the arrival of timeslot c (``out_load``). ``lec_tdm`` keeps two
buffers, selected by the parity of the timeslot, each holding the timeslot number, the Sout byte and the Rout byte,
with one toggle per buffer. A buffer is written about one timeslot before it is sent and is read again only two
timeslots later, so its data is stable whenever its toggle is seen.

At the rising BCLK edge that starts a timeslot, the BCLK side compares the buffer of that parity with its reference.
It sends the buffer when the toggle has changed and the stored timeslot number matches, and sends 0xFF otherwise.
Either way the reference takes the synchronized toggle, so the buffer is consumed. Before the first frame sync after
a chip or TDM reset, the references follow the toggles in every cycle, so no load from before the reset is sent
later. Because the buffer data has no reset, a core reset changes only the toggles. A toggle change caused by the
core reset then sends either the byte that was loaded for that timeslot or 0xFF, which is what the specification
allows in timeslots p to p+2, and the timeslot check keeps a stale buffer out of every later timeslot.

The outputs come straight from the shift registers, which are set to all ones by the BCLK reset and shift in ones,
so ``tdm_sout`` and ``tdm_rout`` stay high in reset and before the first frame sync.

SPI crossing
~~~~~~~~~~~~

The SCLK domain counts rising edges and shifts MOSI into a 23-bit register. At the 8th rising edge of a read, and at
the 24th rising edge of a write, it stores the request (read or write, address and write data) in registers that only
``rst_n`` clears, and changes the request toggle. ``spi_cs_n`` high therefore clears the bit counter and the shift
register, but never a completed write, even when ``spi_cs_n`` rises 2 ns after the last SCLK falling edge.

The CLK side synchronizes the request toggle, copies the request into CLK-domain registers, and presents it to
``lec_regs`` with ``req_valid`` one cycle later. In that cycle it stores the read data and changes the response
toggle, which goes back through a ``lec_sync`` clocked by SCLK. The CLK side is reset only by the chip reset, so a
core reset written over SPI never repeats the write that started it.

At the 16th rising edge of a read, the SCLK side marks the data ready if the response toggle has caught up with the
request toggle. The data is loaded into the MISO shift register on the 16th falling edge and shifted out on the next
16 falling edges, bit 15 first. The response needs about 6 CLK cycles and 2 SCLK cycles, against the 8 SCLK
cycles that the turnaround byte gives. If the CLK domain has not answered by then (for example with ``clk``
stopped), the read returns 0. MISO is low outside the 16 data bits.

.. list-table:: Request timing at 20 MHz SCLK and 90.112 MHz CLK
   :header-rows: 1

   * - Step
     - Time after the request edge
   * - request toggle synchronized, request copied
     - 3 CLK cycles
   * - ``req_valid``, read data stored, response toggle changed
     - 4 CLK cycles (45 ns)
   * - response toggle synchronized on SCLK
     - 2 SCLK rising edges after that (at most 150 ns)
   * - read data checked (read only)
     - 8 SCLK cycles (400 ns)

Register outcomes within one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case in one CLK cycle
     - Result
   * - overrun and a write of 1 to STATUS bit 0
     - OVERRUN stays set
   * - overrun and a write to OVERRUN_COUNT
     - OVERRUN_COUNT becomes 1
   * - completed pass and a write to PASS_COUNT
     - PASS_COUNT becomes 1
   * - completed pass and a write to PASS_CYCLES
     - PASS_CYCLES takes that pass's length
   * - write of 1 to CTRL.CORE_RST during a core reset
     - the 16 cycles start again

Reset implementation
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Built as
     - Flip-flops it clears
   * - Chip
     - ``rst_n`` asynchronous; released through ``u_rst_clk`` on CLK and ``u_rst_bclk`` on BCLK
     - all, including the SPI request registers (by ``rst_n`` directly)
   * - Core
     - CTRL.CORE_RST held for 16 cycles by a counter in ``lec_regs``; ``core_rst_n`` is a flip-flop in ``lec_core``
     - sequencer, lanes, channel unit, the CLK side of ``lec_tdm`` except its arrival synchronizer and reference
   * - SPI
     - ``rst_n`` and (``spi_cs_n`` high and ``test_mode`` low), applied asynchronously, released at ``spi_cs_n``
       falling
     - SPI bit counter, shift register, read-ready flag and MISO shift register
   * - TDM
     - CTRL.TDM_RST and ``rst_n`` into ``u_rst_bclk``, masked by ``test_mode``
     - the BCLK side of ``lec_tdm`` except its send synchronizers, their references and the holding data

In test mode ``rst_n`` is the only reset source. The reset synchronizers pass ``rst_n`` straight through, and
``spi_cs_n``, CTRL.CORE_RST and CTRL.TDM_RST are masked, so a scan pattern that sets them clears nothing.

Pad ring
~~~~~~~~

The chip has 56 pads, 14 on each side: 28 signal pads and 28 supply pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each side has one I/O supply pair. The ten core pairs are split as north 3, south 2, west 2
and east 2, and the tenth pair has its VDD on the west side and its VSS on the east side.

The pad order within each side puts every signal pad in front of the partition pin that it feeds, but for ``tclk``,
and the bond order follows the pin numbers, counterclockwise from the north end of the west side. Both are frozen, and the pad ring
document gives the full list (section "Pad list") with each pad's cell, signal and position. The pads' instance names
keep the numbering of the first plan, which is not their position. ``clk`` is the ninth of the 14 west pads, level
with the partition's ``clk`` pin, and ``tclk`` is the first south pad, level with the partition's south-west corner
so that the corner bond wire stays within 45 degrees (pad ring document, section "Bonding").

The chip's ports are plain inputs and outputs. ``lec_pad_in`` joins its input port to the cell's inout ``pad`` pin
through a net, because Verilator rejects an input port that reaches an inout pin directly (ASSIGNIN). The kit's pad
models are otherwise a wire from ``pad`` to ``p2c`` or from ``c2p`` to ``pad`` and simulate in Verilator unchanged.
The pad cells' supply pins are left open in the RTL and are connected by the flow.

The chip level's own netlist holds the 56 pads and the partition ``u_core``, and nothing else. Corner cells, I/O
fillers and bond pads are added by the flow. The partition counts as one macro and the pads as the level's cells, so
the chip level's planned size is 56 cells. The estimate of 31,000 cells is the partition's (section "RTL freeze").

.. list-table:: Cells of the chip level's netlist
   :header-rows: 1

   * - Cell
     - Use
     - Count
   * - ``sg13g2_IOPadIn``
     - signal input
     - 18
   * - ``sg13g2_IOPadOut16mA``
     - signal output
     - 10
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply
     - 10 each
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply
     - 4 each
   * - ``lec_core``
     - the partition, a macro
     - 1

Board timing and budgets
------------------------

Every interface has the same board window: data is valid at most 12 ns and held at least 2 ns after the launching
edge at the pin, into 10 pF. Budgets count from the package pin and include the 5% derate and the setup uncertainty
(3% of the period). An output delay is the capture offset less 12 ns less the capture clock's setup uncertainty, so
the setup check, with the uncertainty applied, asks for exactly 12 ns at the pin. The first issue of these limits left
the uncertainty out, which made the TDM outputs infeasible and ``spi_miso`` and ``scan_out`` 1.5 ns stricter than the
window (232.14, 13 and 38 ns).

.. list-table:: Board limits at the package pins
   :header-rows: 1

   * - Interface
     - Launch
     - Capture
     - Input delay (max, min)
     - Output delay (max)
   * - TDM
     - BCLK rising
     - BCLK falling, 244.14 ns later
     - 12, 2 ns after BCLK rising
     - 244.14 - 12 - 14.65 = 217.493 ns to BCLK falling
   * - SPI (mode 0)
     - SCLK falling
     - SCLK rising, 25 ns later
     - 12, 2 ns after SCLK falling
     - 25 - 12 - 1.5 = 11.5 ns to SCLK rising
   * - Scan shift
     - TCLK rising
     - next TCLK rising, 50 ns later
     - 12, 2 ns after TCLK rising
     - 50 - 12 - 1.5 = 36.5 ns to TCLK rising

In shift mode the functional pins follow the scan window on TCLK. ``spi_miso`` launches on the falling TCLK edge,
because its register launches on SCLK falling, and is checked against the next falling edge. In functional mode
``irq_n``, ``rst_n`` and ``scan_out`` are bounded by a maximum delay of 11 ns instead of a window.

The partition's budgets take the pad and top-level wire delays below, as slow-corner estimates, off the board window.
The measured figures beside them come from the release run of commit 9b4f522, a clean-checkout ``make signoff``
with the corrected output delays. They are taken from its sign-off runs (``signoff/kupa_lec.toml`` with the
partition's Liberty views, ``signoff/lec_core.toml`` for the clocks inside the partition) and from the flat timing
check on those runs, which links both levels' netlists and parasitics through the pad cells. The TCLK insertion
comes from the flat timing script of commit 4392c97, run on the same results, because the run's own session for
shift mode at the slow corner crashed in the script's chain-end trace. Measured delays are at the slow corner with
the 5% derate applied (late on data, early on a capturing clock), so compare them with 1.05 times the estimate.

.. list-table:: Estimates and measured delays, slow corner
   :header-rows: 1

   * - Element
     - Estimate or budget
     - Measured, release run of commit 9b4f522
     - Run
   * - Input pad ``sg13g2_IOPadIn``, pad to core
     - 0.20 ns
     - 0.11 to 0.25 ns rising, 0.72 to 0.96 ns falling
     - chip sign-off
   * - Top-level wire, input pad to partition pin
     - 0.10 ns
     - 0.001 to 0.030 ns
     - chip sign-off
   * - Top-level wire and output pad ``sg13g2_IOPadOut16mA`` into 10 pF
     - 0.10 + 4.30 ns
     - 4.51 to 4.53 ns on every output
     - chip sign-off
   * - BCLK insertion, partition pin to port registers
     - 3.0 ns
     - 0.88 ns mean and 1.05 ns latest over the 71 BCLK sinks, port registers within 0.07 ns of the mean
     - partition sign-off
   * - SCLK insertion, partition pin to port registers
     - 3.0 ns
     - 1.04 ns mean and 1.13 ns latest over the 74 SCLK sinks, port registers within 0.09 ns of the mean
     - partition sign-off
   * - TCLK insertion at the last flip-flop of each chain
     - 4.0 ns
     - 3.735 to 3.779 ns from the package pin
     - flat timing by the script of commit 4392c97 on the release run's results
   * - CLK insertion from the package pin, and skew
     - 3.5 ns, 0.6 ns
     - 3.28 ns, 0.28 ns
     - flat timing

The chip constraints drive every input pin through a ``sg13g2_buf_4`` model of the board driver, which adds 0.19 to
0.30 ns ahead of each pad in the chip sign-off and in flat timing. The input pad is slow on falling edges. The TDM
inputs lose nothing by it, because their data and their capturing BCLK edge both fall through a pad. The SPI inputs
do, because SCLK rises into the capture, and their margin covers it. The wire and output pad take 4.51 to 4.53 ns,
within their derated estimate of 4.62 ns.

The partition's port delays count from the mean clock arrival at its port registers. With the insertion budgets
above (BCLK and SCLK 3.0 ns, TCLK 4.0 ns at the chain ends):

* input max = board max + 1.05 x (0.20 + 0.10) - 0.95 x (0.30 + insertion)
* input min = board min + 0.95 x (0.20 + 0.10) - 1.05 x (0.30 + insertion)
* output max = board output delay + 1.05 x (0.30 + insertion) + 1.05 x (0.10 + 4.30)
* output min = 0, the board's own hold

.. list-table:: Partition budgets
   :header-rows: 1

   * - Mode and interface
     - Ports
     - Input max, min
     - Output max
   * - func, TDM (BCLK)
     - ``tdm_fsync``, ``tdm_rin``, ``tdm_sin``; ``tdm_sout``, ``tdm_rout`` on the falling edge
     - 9.18, -1.18 ns
     - 217.493 + 3.465 + 4.62 = 225.58 ns
   * - func, SPI (SCLK)
     - ``spi_cs_n``, ``spi_mosi`` from the falling edge; ``spi_miso``
     - 9.18, -1.18 ns
     - 11.5 + 3.465 + 4.62 = 19.59 ns
   * - shift (TCLK)
     - ``scan_in``, functional inputs; ``scan_out``, ``irq_n``, ``tdm_sout``, ``tdm_rout``, and ``spi_miso`` on the
       falling edge
     - 8.23, -2.23 ns
     - 36.5 + 4.515 + 4.62 = 45.64 ns

Read as a split of the 12 ns output window at the slow corner, the clock's pad and wire take 0.32 ns, its insertion
3.15 ns (BCLK, SCLK) or 4.20 ns (TCLK), the wire and output pad 4.62 ns, and the partition keeps 3.91 ns (TDM, SPI)
or 2.86 ns (scan) from its register's clock to its pin. The scan outputs are therefore the tightest case, and their
last flip-flops sit near their pins.

The TDM outputs launch on BCLK rising and are captured on BCLK falling, 244.14 ns later. With the 14.65 ns setup
uncertainty, the output delay of 217.493 ns asks that the data be valid 12 ns after BCLK rising at the pin, which is
feasible, and the split above fits within it. The first issue's 232.14 ns asked for the data 2.65 ns before its
launching edge, which no design can meet. The release run of commit 9b4f522 judged the corrected limit, and the TDM
outputs meet it. In flat timing at the slow corner they have 5.45 ns of slack, so their data is valid at the pins
6.55 ns after BCLK rising, and the chip sign-off gives 5.47 ns of slack.

A scan input is captured on the TCLK edge that launches it, so its 2 ns hold window is set against the full TCLK
insertion. The input min of -2.23 ns asks for 2.23 ns of delay ahead of each chain's first flip-flop beyond the hold
uncertainty, which hold repair in shift mode inserts at the slow and fast corners. In flat timing of the release run
of commit 9b4f522 the scan inputs hold with 3.05 ns or more at the fast corner. The TDM and SPI inputs are captured
on the opposite edge and have no such hold problem.

The partition's constraints hold these budgets with the same derates and uncertainties, and the flat timing check
holds the board limits through the pad cells (section "Verification").

Floorplan
---------

The core partition is square. Its side follows from the standard-cell area of the placed design (scan, tree and
repair cells included, fill excluded) at 53% of the core area that the macros and their halos leave. The eight
2048x64 macros and ``u_state`` with their halos take about 4.3 mm2. The cells were estimated at 0.65 to 0.8 mm2, so
the side is about 2,380 to 2,420 um. The first placement measured 0.68 mm2 of synthesized cells and an 18%
allowance for scan, tree and repair cells, which gives a side of 2,426.76 um. The die area derived from the measured
figure is recorded at RTL freeze (section "RTL freeze").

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

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Case or checks
     - Covers
   * - ``+test=workload``
     - case ``workload``, 6 frames
     - all 32 channels, mixed laws, NLP and FREEZE; prints ``FIGURE channel_cycles`` and ``FIGURE channels``;
       gives the full-load activity
   * - ``+test=idle``
     - case ``idle``, 4 frames
     - every channel disabled, idle codes of both laws; prints the window of the idle power figure
   * - ``+test=single``
     - case ``single``
     - one channel alone, its Sout in its own timeslot (R2)
   * - ``+test=converge``
     - case ``converge``
     - a channel enabled from zero coefficients adapts (R1)
   * - ``+test=laws``
     - case ``laws_switch``
     - laws switched, channels enabled and disabled in mid-frame, FREEZE, NLP_EN and MU changed (S5)
   * - ``+test=resets`` (two seeds)
     - cases ``core_reset``, ``tdm_reset``, ``chip_reset``, then directed checks
     - each reset alone in mid-traffic at its minimum length, all together, an access right after each, core reset
       swept over the CLK cycles around an arrival, TDM reset swept around an arrival, ``spi_cs_n`` rise swept over
       the request crossing (R6, R7, S1, S3)
   * - ``+test=spi``
     - directed
     - reset values, read after write, RW1C, counters cleared by a write, unused addresses, a transaction cut short,
       ``spi_cs_n`` raised 2 ns after the last falling edge, access during a core reset (S1), and a read of ID in
       test mode with ``scan_en`` low, clocked by TCLK
   * - ``+test=overrun``
     - directed, CLK at 60 ns
     - overrun status, counter and ``irq_n``, then the clear; every Rout byte is an idle code or an earlier Rin byte
       of its channel. Last, a chip reset with CLK stopped while ``irq_n`` is low, and a write sent before CLK
       returns
   * - ``+test=chain``
     - case ``chain``, 1,100 frames at 8x BCLK
     - the history chain through all four lanes and the last tap (R3, R4)
   * - ``+test=geigel``
     - case ``geigel``
     - the Geigel rule at its threshold, with near-end samples 16 below and exactly at half the far-end peak

The directed reset checks have no model case. They run every channel with FREEZE set and NLP off, so each channel
sends Sin through expansion and compression and Rin unchanged, and a stray or cleared sample shows on Rout.

A channel's history fills at one sample per frame, so lane k sees nonzero samples only after 256k frames. The
``chain`` run therefore drives BCLK eight times faster than specified (61.035 ns), which the design allows because
no logic relies on the CLK to BCLK ratio. One channel runs 1,100 frames through an echo path with reflections at
100, 300, 600, 1000 and 1023 samples, so every lane adapts and the last lane's oldest-sample register (R4) carries
data. Every case run also reads the 32 CHAN_STATUS registers after its last frame and compares them with the
model's.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS. The pad order within each side and the bond order (section
"Pad ring", with the placement in the pad ring document), the partition's outline and pins, and the die are frozen
with it. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The die area follows from the standard-cell area that the first full pass measured on the final partition: 876,798
um2, with scan, tree, repair and antenna cells and without fill. At 53% this needs 1,654,336 um2 of free core area.
The eight 2048x64 macros and ``u_state`` with their 12 um halos take 4,218,991 um2, so the core needs 5,873,327 um2, a
square of 2,423.49 um. Each side of the chip adds 420 um for the core ring room, the pad, the bond pad and the seal
ring margin, which gives a die of 3,263.49 um square, or 10,650,398 um2.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Derived at 53%
     - Built
   * - Partition side
     - 2,423.49 um
     - 2,426.76 um
   * - Utilization of the free core area
     - 53.0%
     - 52.5%
   * - Die side
     - 3,263.49 um
     - 3,267 um
   * - Die area
     - 10,650,398 um2
     - 10,673,289 um2

The built partition is 3.27 um wider than the derivation, because its side was fixed at placement from an
18% allowance that the final cells undershot by 0.5 points of utilization, within the floorplan's 3% tolerance. The
built outline is the frozen one.

The planned size is four lanes, which synthesize to 48,052 standard cells beside the nine SRAMs. The first plan
estimated 31,000 cells and let the first synthesis choose three or four lanes, whichever came nearer. Three lanes
would come nearer, at about 38,500 cells, but would serve 24 channels with seven SRAMs and take about 425 cycles a
pass, against the specification's 32 channels, nine macros and 340 cycles. Four lanes therefore stay, 55% over the
first estimate and within the sign-off limit of 62,000 synthesized cells.

Most of the excess is in the lanes. Each lane holds four 16 x 16 multipliers (gain, update, normalizer and filter)
and about 900 pipeline flip-flops, and every register bit without a reset takes a tie cell of its own (925 in each
lane, 5,149 in all). The counts below are from the synthesis that the sign-off runs of commit 68135a2 used, as Yosys
reports them after mapping, ties included and the SRAMs left out.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
   * - Lanes ``lec_lane``, four
     - 20,000
     - 38,186 (9,531 to 9,570 each)
   * - Channel unit ``lec_channel_unit`` with its ``lec_g711``
     - 4,000
     - 5,091 (4,747 and 344)
   * - Sequencer ``lec_sequencer``
     - 7,000 for these five rows
     - 1,681
   * - Registers ``lec_regs``
     -
     - 1,048
   * - TDM ``lec_tdm``
     -
     - 419
   * - SPI ``lec_spi``
     -
     - 279
   * - Partition top: clock muxes, root gates, reset synchronizers, tie cells
     -
     - 1,348 (1,310 tie cells)
   * - Total
     - 31,000
     - 48,052
