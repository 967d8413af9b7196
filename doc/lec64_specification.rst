Kupa-LEC-64 specification
=========================

Kupa-LEC-64 is the 64 ms member of the Kupa-LEC family. It has the function, ports, clocks, registers and board
timing of Kupa-LEC release 1.5, with a 512-tap (64 ms) proportionate NLMS filter per channel instead of 1024 taps.
The eight lane memories are 1024x64 macros, so the die is smaller and a pass is shorter. Line cards for networks
whose echo paths stay within 64 ms use it for its smaller die and lower power.

This document gives what differs from Kupa-LEC. Everything else is as the Kupa-LEC specification and the Kupa-LEC
interface document state it for release 1.5, and sections of those documents are cited by their titles. The bypass,
the held-store overrun rule, the late-load send rule and the SPI select flag of releases 1.1 to 1.5 are part of the
RTL from the start, not ECOs.

Constants
---------

The core takes the tail length as the parameter ``TAPS`` (1024 or 512). Every constant that follows from it is
listed below with both values. A constant that the table gives as unchanged is the same at both tail lengths, and
``TAPS`` = 1024 gives release 1.5 bit for bit, except ID and REVISION, which come from the parameters ``CHIP_ID`` and
``REVISION`` (0x4C36 and 0x0100 unless set).

.. list-table::
   :header-rows: 1
   :widths: 20 17 17 46

   * - Constant
     - Kupa-LEC
     - Kupa-LEC-64
     - Reason
   * - Taps per channel
     - 1024 (128 ms)
     - 512 (64 ms)
     - the tail length
   * - Taps per lane
     - 256, lane k holds taps 256k to 256k+255
     - 128, lane k holds taps 128k to 128k+127
     - four lanes in both parts
   * - Words per channel in ``u_coef[k]`` and ``u_hist[k]``
     - 64, channel c at words 64c to 64c+63
     - 32, channel c at words 32c to 32c+31
     - four taps or samples to a word, and 32 channels fill the 1,024 words exactly
   * - Lane memory address
     - 11 bits, {channel, word[5:0]}
     - 10 bits, {channel, word[4:0]}
     - follows the words per channel
   * - History segment per lane and channel
     - 256 samples
     - 128 samples
     - a segment is as long as the lane's share of the taps
   * - Head, state word 8c+4, and ``lane_head`` = head - 1 (modulo 256)
     - 8 bits, the lanes use h = ``lane_head``\ [7:0] and b = ``lane_head``\ [7:2]
     - 8 bits, unchanged, the lanes use h = ``lane_head``\ [6:0] and b = ``lane_head``\ [6:2]
     - the low bits of the head are its position within the segment, because 256 is a multiple of 128
   * - Step normalization: t1 = (g x xu) >>> 7, D term (t1 x xu) >>> 16, E_m, sh = min(k + 1, 39)
     - as given
     - unchanged
     - D is the sum of g x xu^2 over every tap, so the step mu e g xu / D is normalized to the tail length by
       construction. The shifts 7 and 16 are set by the widths of g and xu, not by the number of taps.
   * - DELTA
     - 328 (0.01 in Q15)
     - 328, unchanged
     - DELTA bounds M, which is one coefficient's magnitude and not a sum over the taps
   * - Proportionate floor rho, floor = M >> 7
     - 1/128
     - 1/128, unchanged
     - rho bounds each gain against the largest one, a per-tap ratio. The taps on the floor together hold at most
       4 M of the gain instead of 8 M, so a sparse path gets a larger share of the step. The floor keeps its 8 bits.
   * - REG_D
     - 512
     - 256
     - D sums over the taps, so for the same far-end level and gain profile it halves with the tail. Halving REG_D
       keeps the far-end level at which the regularizer halves the step where it was (about -45 dBFS while every
       gain is 128, as in a channel enabled from zero, where D = TAPS x xu^2 / 2^16).
   * - Range of Dt = D + REG_D and of k = msb(Dt)
     - below 2^33, k from 9 to 32, sh at most 33
     - below 2^32, k from 8 to 31, sh at most 32
     - each D term is below 2^22, and a lane sums 128 of them instead of 256
   * - Normalizer widths and shifts: lane D 31 bits, Dt 33 bits, shifted two bits per cycle until bit 32 is set,
       Dn = Dt[32:17]
     - as given
     - unchanged
     - at 512 taps Dt never sets its top bit, and the 33-bit register holds it exactly. From Dt = 256 (bit 8) the
       shift takes 12 cycles, as from 512, inside the 18-cycle window of the finish.
   * - Lane accumulator Y
     - 40 bits
     - 40 bits, unchanged
     - 128 products below 2^30 need 38 bits with the sign
   * - Geigel window, xmax over the filter samples
     - x(n) to x(n-1023), 128 ms
     - x(n) to x(n-511), 64 ms
     - the lanes take xmax over the samples that they filter with, so the window follows the tail
   * - Geigel threshold abs16(s) >= xmax >> 1, HANG
     - 6 dB, 240 (30 ms)
     - unchanged
     - set by the hybrid's loss and the double-talk timing, not by the tail
   * - Lane phase, ``params_valid`` to ``lanes_done``
     - 268 = 256 + 12
     - 140 = 128 + 12
     - one tap per cycle and the unchanged 12 cycles of read and pipeline
   * - Sequencer commands (cycle in which the sequencer registers them): ``tap_valid``, ``tap_last``,
       ``hist_shift``, ``lanes_done``
     - 4 to 259, 259, last at 255, 267
     - 4 to 131, 131, last at 127, 139
     - 4 to T + 3, T + 3, T - 1 and T + 11 for T taps per lane
   * - Macro accesses of a lane: coefficient read m, write-back m, history read b + j
     - m = 0 to 63, j = 2 to 64 (mod 64)
     - m = 0 to 31, j = 2 to 32 (mod 32)
     - the words per channel. The cycles (4m + 4, 4m + 14, 4j - 3) and the bank schedule are unchanged.
   * - Lane clock gate closes
     - end of cycle 268
     - end of cycle 140
     - one cycle after ``lanes_done`` is registered, as before
   * - Initializing pass
     - 64 + 64 words per lane, initialized about 70 cycles after ``pass_start``
     - 32 + 32 words per lane, about 38 cycles
     - one word of each memory per cycle
   * - Longest normal pass, PASS_CYCLES bound and limit
     - 317 measured, 338 bound, 340 limit
     - 189, 210, 212
     - start at most 10 (7 measured) + lane phase + finish at most 60 (42 measured), and two cycles of margin
   * - Frame share of the passes
     - 32 x 340 = 10,880 of 11,264 cycles
     - 32 x 212 = 6,784 of 11,264 cycles
     - the throughput goal
   * - CLK period at which the longest pass fills a timeslot
     - 3,906.25 / 317 = 12.32 ns
     - 3,906.25 / 189 = 20.67 ns
     - the overload runs sit just past it (22 ns, with 30 and 60 ns kept)
   * - Lane and history macro
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1,024 words are needed
   * - ID, REVISION
     - 0x4C45, 0x0105
     - 0x4C36, 0x0100
     - the part and its own release count
   * - Everything else in the arithmetic: MU and its reset value 0x4000, the levels and their smoothing, NLP and
       comfort noise, the start (``params_valid`` in cycle 7) and the finish (42 cycles), ``u_state`` and its word
       map, the bank schedule and the 10-cycle read-to-write-back
     - as given
     - unchanged
     - none of them depends on the number of taps

Differences from Kupa-LEC
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Item
     - Kupa-LEC release 1.5
     - Kupa-LEC-64
     - Reason
   * - Echo tail
     - 128 ms
     - 64 ms, with the residual stated under "Echo paths beyond 64 ms"
     - the target networks' echo paths
   * - Lane memories
     - eight 2048x64
     - eight 1024x64
     - half the words per channel
   * - Partition and chip
     - ``lec_core``, ``kupa_lec``
     - ``lec_core64``, ``kupa_lec64``
     - no hand-off view of one part can be taken for the other's
   * - ID, REVISION
     - 0x4C45, 0x0105
     - 0x4C36, 0x0100
     - a host tells the parts apart by ID, and REVISION counts each part's own releases
   * - Longest pass and its limit
     - 317 and 340 cycles
     - 189 and 212 cycles
     - 128 taps per lane
   * - Overload runs
     - 13, 30 and 60 ns
     - 22, 30 and 60 ns
     - the longest pass stops fitting a timeslot at 20.67 ns instead of 12.32 ns
   * - Die and package
     - 3,267 um square, 8 x 8 mm QFN at 0.5 mm pitch
     - about 2,870 um square, 7 x 7 mm QFN at 0.4 mm pitch
     - the smaller macros, and bond wires within 3.0 mm
   * - Idle power ratio
     - 7.7% measured on release 1.4
     - 12 to 14% estimated
     - the lanes run fewer cycles while the idle hub is unchanged

Ports, pins, clocks, modes, resets, registers other than ID and REVISION, the case file format, the crossings, the
board timing and the budgets are unchanged, and lead n of the package carries the same signal on both parts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Instance
     - Macro
     - Contents
   * - ``u_coef[k]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um
     - lane k's taps 128k to 128k+127 of every channel, four to a word, channel c at words 32c to 32c+31
   * - ``u_hist[k]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - lane k's 128-sample history segment of every channel, four samples to a word, channel c at words 32c to
       32c+31, one sample written per pass under the bit mask
   * - ``u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - unchanged, eight words per channel (section "State words" of the Kupa-LEC specification)

.. list-table:: Lane memories
   :header-rows: 1

   * - Macro
     - Word
     - Bits [16j + 15:16j]
   * - ``u_coef[k]``
     - 32c + m, m = 0 to 31
     - coefficient w(128k + 4m + j) of channel c
   * - ``u_hist[k]``
     - 32c + m, m = 0 to 31
     - segment position p = 4m + j of channel c

Let h be bits [6:0] of ``lane_head``. Before the pass of sample n, segment position (h + 1 + d) mod 128 of lane k
holds x(n - 1 - 128k - d), for d = 0 to 127. After the pass, position h holds x(n - 128k). Lane k's last tap,
128k + 127, updates with the lane's oldest sample x(n - 128k - 128), which the lane saves before its own write
replaces it, and lane k hands that sample to lane k + 1 as the filter sample of its tap 0.

The 1024x64 macro gives read data 7.16 to 7.58 ns after its clock at the slow corner, against 8.88 to 9.29 ns for
the 2048x64 (the kit's slow Liberty views, over their slew and load tables). With the 5% derate and the 0.333 ns
setup uncertainty, about 2.7 ns of the 11.097 ns period is left for the wire and the read register's setup instead
of about 1 ns. The read register stays a flip-flop at the DOUT pin, clocked no earlier than the macro, as the
section "Memories" of the Kupa-LEC specification requires.

Pass schedule
-------------

A normal pass has the phases of the Kupa-LEC specification (section "Channel pass schedule"). Only the lane phase
is shorter.

.. list-table:: Phases of a normal pass
   :header-rows: 1

   * - Phase
     - Cycles
     - Bound
   * - Start, ``pass_start`` to ``params_valid``
     - 7
     - at most 10
   * - Lanes, ``params_valid`` to ``lanes_done``
     - 140
     - fixed
   * - Finish, ``lanes_done`` to ``pass_done``
     - 42
     - at most 60
   * - Whole pass, ``pass_start`` to ``pass_done``
     - 189
     - at most 210

PASS_CYCLES reports the longest normal pass as for Kupa-LEC, and its limit is 212. The throughput goal is 32 passes
of at most 212 cycles, 6,784 of the 11,264 cycles of a frame at the nominal clock.

The lane phase keeps the bank schedule and the pipeline of the Kupa-LEC specification (sections "Lane phase" and
"Lane pipeline") over 32 coefficient words instead of 64. The table gives every access and command whose last cycle
moves, in the same cycle numbering (cycle 0 is the first cycle in which the sequencer sees ``params_valid``).

.. list-table:: Lane phase at 512 taps
   :header-rows: 1

   * - Access or command
     - Cycles
   * - History read of word b + j (mod 32), macro cycle
     - 4j - 3 for j = 2 to 32, after words b and b + 1 in cycles 2 and 3
   * - History write of word b under the bit mask, macro cycle
     - 7
   * - Coefficient read of word m, macro cycle
     - 4m + 4 for m = 0 to 31
   * - Coefficient write-back of word m, macro cycle
     - 4m + 14 for m = 0 to 31, the last in cycle 138
   * - ``hist_shift``, registered by the sequencer
     - 2, 3, then 4j - 1 for j = 2 to 32
   * - ``tap_valid``, ``tap_first``, ``tap_last``
     - 4 to 131, 4, 131
   * - Tap 127 leaves stage 6
     - end of cycle 139
   * - ``lanes_done``, registered by the sequencer
     - 139, high in cycle 140
   * - Lane clock gate closes
     - end of cycle 140

The finish expects ``lanes_done`` no earlier than cycle 30 of the pass, and it comes in cycle 147. An initializing
pass writes zero to 32 coefficient words and 32 history words in every lane, one of each per cycle, and the channel
is initialized about 38 cycles after ``pass_start``.

Overload limit
~~~~~~~~~~~~~~

A timeslot lasts 3,906.25 ns. A pass of 189 cycles outlasts it once the CLK period exceeds 3,906.25 / 189 =
20.67 ns. With the sequencer's four cycles of its own per pass, a backed-up queue starts a pass every 193 cycles, so
the queue backs up and a store can be held from 3,906.25 / 193 = 20.24 ns. For a pass at the 212-cycle limit the
figures are 18.43 ns and 18.08 ns. At the nominal clock a pass ends inside its 352-cycle timeslot with 163 cycles to
spare.

The overload runs of the testbench (section "Overload testbench" of "Release 1.3: the held-store overrun" in the
Kupa-LEC specification) therefore run at 22, 30 and 60 ns. At 22 ns a pass and its four cycles take 4,246 ns, so the
queue falls 340 ns further behind in every timeslot and a whole frame behind after about 370 timeslots (11.5
frames). At 13 ns, release 1.4's first period, the passes take 2.46 us and the queue never backs up, so that period
tests nothing on this part. Each overload run and each held-store case fails when it saw no held store and no
overrun. A stimulus that release 1.4 placed by the duration of a pass is placed again from the derivative's pass.
Release 1.4's held-store cases run near 47 ns, with a chain of back-to-back passes in slots 2 to 13. Stretching the
same chain to the shorter pass would put them near 78 ns, where SPI reads at the nominal 20 MHz SCLK no longer
return, so the derivative's testbench lengthens the chain instead. Channels 2 to 25 arrive in their slots, channel
24's store is held and channel 25 (with partner channel 9) arrives into the hold, and the bracketing CLK periods
are computed from the pass length, near 48 ns. A case that must count nothing (a disable, a core or chip reset, a
first arrival after an enable) shows its hold by a counted case of the same chain within 40 cycles of its own
period, and fails without one.

Echo paths beyond 64 ms
-----------------------

The filter covers echo delays of 0 to 511 samples. The part of an echo path beyond 511 samples (63.9 ms) is not
cancelled and stays in Sout at its own level, so the echo return loss enhancement (ERLE) of a converged channel is at
most 10 log10(E / E_beyond), where E is the energy of the whole echo path's impulse response and E_beyond that of its
part beyond 511 samples. Comfort noise can hide the residual when NLP_EN is set, because the nonlinear processor acts
on the level of the error.

Two cases of the model show both sides of the window, with far-end noise at 8,000 rms, mu-law, MU at 0x4000 and
NLP off, on one channel at 8 times the nominal BCLK:

.. list-table::
   :header-rows: 1

   * - Case
     - Echo path (delay in samples, gain)
     - Frames
     - ERLE over the last 256 passes
     - Limit of the path
   * - ``window_end``
     - (480, 0.1), (496, -0.25), (511, 0.1)
     - 1,400
     - 22.3 dB
     - none
   * - ``window_beyond``
     - (480, 0.1), (496, -0.25), (532, 0.15)
     - 1,200
     - 5.3 dB
     - 6.3 dB

In ``window_beyond`` the reflection at 532 samples (66.5 ms) stays in Sout at 16.5 dB below the far-end level, which
is 6.3 dB below the whole echo. The model reaches 5.3 dB of the 6.3 dB, because the two reflections inside the window
are still converging after 1,200 frames. The figures come from the run that writes the cases (section
"Verification"). It fails when ``window_end`` reaches less than 20 dB, when ``window_beyond`` ends more than 2 dB
from its limit, or when either channel enters double talk. Moved to 513 samples, the last reflection of
``window_end`` gives 8.2 dB and fails that case, and moved to 511 samples, the last reflection of ``window_beyond``
gives 20.3 dB and fails that one.

Floorplan
---------

The partition is square. Its side follows from the standard-cell area at 53% of the core area that the macros and
their 12 um halos leave, as for Kupa-LEC. The cells are Kupa-LEC's less a few address bits, about 48,000 synthesized
and 0.89 mm2 placed with the spare groups (release 1.4 measured 886,278 um2), so they need 1.67 mm2 of free core.
The eight 1024x64 macros and ``u_state`` with their halos take 2.45 mm2, so the side is about 2,030 um. With
Kupa-LEC's 420 um a side for the core ring, pads, bond pads and seal ring (section "Die" of the Kupa-LEC pad ring
document), the die is about 2,870 um square (8.2 mm2, against 10.67 mm2).

The outline is derived from the measured cells at the first full pass and frozen with the RTL. The flow fills the
table between the markers below.

.. Outline table begins here.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - First full pass
   * - Synthesized cells
     - about 48,000
     - 48,320 (686,101 um2)
   * - Standard-cell area of the scan netlist, with the 10% allowance, at 53%
     - 1.67 mm2 of free core
     - 757,913 um2, 833,704 um2, 1.57 mm2
   * - Macros with halos
     - 2.45 mm2
     - 2.33 mm2 in the pinwheel (edge macros' halos fall outside the core)
   * - Partition side
     - about 2,030 um
     - 1,976.94 um, solved with a 10% allowance
   * - Placed cells, final cells without fill and decap
     - about 0.89 mm2
     - 802,039 um2 (50.7%), 889,426 um2 (56.2%)
   * - Die side
     - about 2,870 um
     - 2,817 um (7.94 mm2), the partition at (420, 420)

.. Outline table ends here.

The cells grew by 17.4% from the scan netlist to the final database, against the 10% allowance that the first pass
was solved with, and ended at 56.2% of the free core. The outline is therefore frozen from the measured growth: the
side is solved with an 18% allowance, which gives 2,007.18 um, and the die, with 420 um a side for the core ring
room, pads, bond pads and seal ring, is about 2,847 um square (8.1 mm2). That partition has been placed (51 groups,
the placed-design check passing) but not yet built to GDS. The pad order and the bond order are Kupa-LEC's (pad ring document,
section "Pad list"), and the bond table of the 7 x 7 mm frame is in the pad ring document's section "Kupa-LEC-64
lead frame".


The first plan puts each lane in a horizontal channel between its coefficient macro above and its history macro
below, in two macro columns either side of a hub column. The first full pass built it and found that no wire can
cross a column's middle macros from north to south, because the macros block Metal1 to Metal4 and Metal5 runs east
to west. Placement estimates every wire straight across the macros, so it spread each lane over both channels of its
column and put cells in the 40 um gaps, and the global router, which searches only near each net, could not find the
detours through the hub column (overflow 12,233 after three iterations and no convergence in 50). The runs and the
changes tried are in the project's run records. The built floorplan is therefore a pinwheel, in which the logic
forms one region and no net needs to cross a macro.

.. list-table:: Built floorplan
   :header-rows: 1

   * - Edge
     - Macros, flush with one corner
     - Orientation, pins facing the middle
     - Lane along the edge inside
   * - North
     - ``u_coef[0]``, ``u_hist[0]``, from the north-west corner
     - R0
     - lane 0
   * - East
     - ``u_coef[1]``, ``u_hist[1]``, from the north-east corner, 20 um apart
     - R270
     - lane 1
   * - South
     - ``u_coef[2]``, ``u_hist[2]``, from the south-east corner
     - MX
     - lane 2
   * - West
     - ``u_coef[3]``, ``u_hist[3]``, from the south-west corner
     - R90
     - lane 3

Each edge's two macros stand side by side and leave a notch about 70 um wide at the next corner. The lanes follow the
history chain clockwise, so each hands its samples to the next across one corner of the middle. The hub logic lies
in the middle with ``u_state`` (R0, pins facing south) across the centre and the clock root just north of it. The
north pins (SPI, ``rst_n``, ``irq_n``) enter by the north-east notch, the south test pins by the south-west notch
and the west pins (``clk``, TDM) by the north-west notch. The lower scan group enters by the south-east notch and
the upper one by the 20 um gap between the east macros, so that the pad ring's two east scan runs stand apart as on
Kupa-LEC. The east column stands in from the edge where that puts a VDD strap over its periphery band. The gap is
too thin for cells and is blocked. The south-east notch holds cells, among them the ties, buffers and antenna diodes
of the SRAM pins on its edges, whose nearest other rows lie over 300 um away.

Before global routing, an antenna diode (``sg13g2_antennanp``) is placed just outside the halo in line with each SRAM
input pin, and one beside each gate that an SRAM output drives (``flow/lec_core64/macro_diodes.tcl``). The router's
antenna check counts neither the metal inside a macro nor a driver that only a higher metal joins to the gate, so it
passes nets that break the rule in the GDS. ``make antenna-64`` checks the GDS with the kit's antenna deck edited to
count a diode or driver only from the layer that joins it to the gate.

The spare groups (release 1.2's kit of 12 cells and 3 ties) are placed by the flow at global placement. Each next
group goes to the logic cell farthest from every group so far, until every logic cell lies within 190 um of one,
which leaves room under the 250 um rule for legalization and later cells. A group within 640 um of the core's edge,
among the lanes, takes the lane clock and the core reset, and one in the middle the ungated clock and the clk-domain
release of the chip reset. The spare flops are left out of the scan chains. Decap cells fill the short free runs of
each row before detailed routing.

Power and clocks
----------------

The grid is Kupa-LEC's by layer (section "Power" of the Kupa-LEC specification): Metal5 straps over the R0 and MX
macros, ``u_state`` included, TopMetal1 in the partition and TopMetal2 at the chip. The turned macros of the west
and east edges meet TopMetal1 directly from their Metal4 pins, with a VDD strap over each one's periphery band. The static drop is shared as 2% in the partition and 1% at the chip. CLK
insertion is at most 3.5 ns and skew at most 0.6 ns from the pad, and TCLK insertion at the chain ends at most
4.0 ns, as for Kupa-LEC.

At full load the lanes and lane macros run about 6,050 of the 11,264 cycles of a frame (32 passes of 189 cycles)
instead of about 10,150, while the idle hub is unchanged. The idle power, with every channel disabled and frames
running, therefore rises from 7.7% of full load to an estimated 12 to 14%, against the limit of 15%. In idle nearly
all the power is the ungated hub's clock and its tree, which placement does not show, so the early idle figure is
measured after clock-tree synthesis on the first placed database. If it comes above 13%, the hub's register gating
is reviewed before routing. The sign-off figure comes from the four-frame idle run of the testbench, as for
Kupa-LEC.

Chip and package
----------------

The chip is ``kupa_lec64`` with ``lec_core64`` as ``u_core``. The 56 pads keep Kupa-LEC's sides, order and bond
order (section "Pad list" of the Kupa-LEC pad ring document), so lead n carries the same signal on both parts and a
line card changes its footprint but not its schematic. The die is too small for Kupa-LEC's 8 x 8 mm frame, whose
corner wires would exceed 3.0 mm, so Kupa-LEC-64 goes into a 7 x 7 mm 56-lead QFN at 0.4 mm pitch. The pad ring
document derives both figures (section "Kupa-LEC-64 lead frame"). The bond diagram and its check run on the new
frame.

Verification
------------

The reference model takes the tail length as a parameter. At 512 taps it is release 1.4's model, which
``make reframe-src`` patches into ``build/reframe/src`` from ``model/``, and it writes the cases in
``tests/cases/taps512``::

    python3 build/reframe/src/model/gen_cases.py --taps 512 --out tests/cases/taps512

With ``--check`` it compares the committed files instead. At 512 taps the case list is release 1.4's with the chain
case moved to the shorter tail (reflections at 50, 150, 300, 500 and 511 samples, 600 frames) and the two window
cases added. ``model/check_convergence.py --taps 512`` runs one channel for 2 s from zero coefficients and reaches
31.6 dB with far-end noise and 33.0 dB with speech, against 29.5 and 31.4 dB at 1024 taps.

The testbench is Kupa-LEC's at 512 taps. It must be bit-exact with the model on every case and include every run of
release 1.5's testbench. It prints ``FIGURE channel_cycles`` and ``FIGURE channels`` from the workload run, whose
product must be at most 6,784. It plays ``window_end`` and ``window_beyond``, and its overload runs follow the
section "Overload limit" above. The sign-off configurations ``lec_core64`` and ``kupa_lec64`` include the locked
limits of the two levels.

.. list-table:: Review cases of the Kupa-LEC-64 design review
   :header-rows: 1

   * - Case
     - What answers it
   * - D1, overload runs at a period that does not overload
     - overload runs at 22, 30 and 60 ns, each of which fails when it sees no held store and no overrun
   * - D2, the derivative outside ``make signoff`` and CI
     - one ``make signoff`` that builds and signs off both parts, and the derivative's lock, design, bench, mutants,
       flow through global placement, early sign-off and the floorplan and scan check in CI
   * - D3, the early idle figure taken before the clock tree
     - the idle figure after clock-tree synthesis on the first placed database, with the 13% trigger
