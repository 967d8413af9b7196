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
