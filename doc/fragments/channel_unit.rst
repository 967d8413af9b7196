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
