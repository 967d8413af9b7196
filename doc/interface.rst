Kupa-LEC interface
==================

This document gives what you see at the chip's pins and in its registers. You can verify the chip from it and from
the arithmetic in the specification. Where two requests can meet on one register or resource, the outcome is stated,
or the text says that the order is free.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Timing
     - Function
   * - ``clk``
     - in
     - 90.112 MHz
     - core clock
   * - ``tdm_bclk``
     - in
     - 2.048 MHz
     - TDM bit clock
   * - ``tdm_fsync``
     - in
     - BCLK
     - frame sync, one bit period wide
   * - ``tdm_rin``, ``tdm_sin``
     - in
     - BCLK
     - far-end and near-end samples
   * - ``tdm_sout``, ``tdm_rout``
     - out
     - BCLK
     - echo-cancelled near-end to the network, far-end to the line
   * - ``spi_sclk``
     - in
     - up to 20 MHz
     - SPI clock, mode 0
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - SCLK
     - SPI select and data in
   * - ``spi_miso``
     - out
     - SCLK
     - SPI data out
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``irq_n``
     - out
     - asynchronous level
     - interrupt, active low
   * - ``tclk``
     - in
     - up to 20 MHz
     - scan shift clock
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - low in operation, high for scan shift
   * - ``scan_in[5:0]``
     - in
     - TCLK
     - scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - TCLK
     - scan chain outputs

Every interface has the same board window: a launched signal is valid at most 12 ns and held at least 2 ns after
its launching edge at the pin, and outputs drive 10 pF. Tie ``test_mode``, ``scan_en`` and ``tclk`` low in
operation.

TDM ports
---------

A frame is 125 us and carries 32 timeslots of 8 bits, sent most significant bit first. Timeslot c carries channel c
on all four streams. The far end launches ``tdm_fsync``, ``tdm_rin`` and ``tdm_sin`` on the rising edge of
``tdm_bclk``, and the chip samples them on the falling edge. The chip launches ``tdm_sout`` and ``tdm_rout`` on the
rising edge.

When ``tdm_fsync`` is sampled high in bit period j, bit period j+1 carries bit 7 of timeslot 0. Drive it high for one
bit period, during the last bit of the previous frame. The chip counts 256 bit periods from each sampled frame sync,
and a frame sync that arrives elsewhere restarts the count.

The bytes of channel c received in frame f produce the bytes sent in timeslot c of frame f+1. Rout carries the
received Rin byte unchanged. Sout carries the echo-cancelled sample, or comfort noise when the nonlinear processor is
active.

.. list-table:: What a timeslot carries
   :header-rows: 1

   * - Condition (at the end of timeslot c-2)
     - Sout and Rout in timeslot c
   * - channel enabled and initialized
     - the result of the channel's last pass
   * - channel disabled, or enabled but not yet initialized
     - the idle code of the channel's law: 0xFF for mu-law, 0xD5 for A-law
   * - no byte supplied by the core clock domain (core reset, or just after a TDM reset)
     - 0xFF
   * - chip reset, TDM reset, or no frame sync seen since either
     - both pins held high

A channel enabled before its timeslot in frame f sends the idle code in frame f+1 and its first processed sample in
frame f+2.

SPI
---

The SPI slave uses mode 0: SCLK idles low, MOSI is sampled on the rising edge, and MISO changes on the falling edge.
Bytes are sent most significant bit first. Each transaction begins with a command byte whose bit 7 is 1 for a read
and 0 for a write, and whose bits 6 to 0 are the register address.

.. list-table::
   :header-rows: 1

   * - Transaction
     - SCLK cycles
     - Bytes
   * - Write
     - 24
     - command, data bits 15 to 8, data bits 7 to 0
   * - Read
     - 32
     - command, turnaround byte (MOSI ignored), data bits 15 to 8 on MISO, data bits 7 to 0 on MISO

A write takes effect once its 24th bit is sampled, even if ``spi_cs_n`` rises right after it. A transaction that ends
before its last bit has no effect. Bits after the 24th (write) or the 32nd (read) are ignored, and MISO is low outside
the data bits. A read returns the register's value at some point between the 8th and the 16th rising edge of SCLK.
Keep ``spi_cs_n`` high for at least 50 ns between transactions. A read needs ``clk`` running at 20 MHz or faster,
because the request crosses to the CLK domain and back within the turnaround byte; otherwise the read returns 0.

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C45
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - bit 0 CORE_RST: write 1 to start a core reset; reads 1 while it lasts. Bit 1 TDM_RST: holds the TDM side in
       reset while 1.
   * - 0x02
     - STATUS
     - RW1C
     - 0x0000
     - bit 0 OVERRUN, sticky
   * - 0x03
     - IRQ_EN
     - RW
     - 0x0000
     - bit 0 OVERRUN: drive ``irq_n`` low while STATUS.OVERRUN is set
   * - 0x04
     - OVERRUN_COUNT
     - RO, a write clears
     - 0x0000
     - arrivals dropped by overrun, saturating at 0xFFFF
   * - 0x05
     - MU
     - RW
     - 0x4000
     - bits 14 to 0: step size in Q15 (0.5 after reset)
   * - 0x06
     - PASS_CYCLES
     - RO, a write clears
     - 0x0000
     - the longest normal pass since last cleared, in CLK cycles
   * - 0x07
     - PASS_COUNT
     - RO, a write clears
     - 0x0000
     - normal passes completed since last cleared, wrapping at 16 bits
   * - 0x20 + c
     - CHAN_CTRL[c]
     - RW
     - 0x0000
     - bit 0 ENABLE, bit 1 ALAW (0 mu-law, 1 A-law), bit 2 FREEZE (stop adaptation), bit 3 NLP_EN
   * - 0x40 + c
     - CHAN_STATUS[c]
     - RO
     - 0x0000
     - bit 0 INITIALIZED, bit 1 DOUBLE_TALK, bit 2 NLP_ACTIVE, both from the channel's last pass

Only the chip reset returns the registers to their reset values. A core reset clears every INITIALIZED bit and, when
it ends, CTRL.CORE_RST.

Interrupt
---------

``irq_n`` is low while STATUS.OVERRUN and IRQ_EN.OVERRUN are both 1. It comes from a flip-flop in the CLK domain, so
it changes a few CLK cycles after the event or the write that causes it. Clear it by writing 1 to STATUS bit 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - How
     - Minimum length
     - What you see
   * - Chip
     - ``rst_n`` low
     - 2 us
     - registers at reset values, every channel disabled, TDM outputs high, ``spi_miso`` low, ``irq_n`` high
   * - Core
     - write 1 to CTRL.CORE_RST
     - 16 CLK cycles, timed by the chip
     - every enabled channel re-initializes; registers keep their values; SPI works throughout
   * - SPI
     - ``spi_cs_n`` high
     - 50 ns
     - ends a transaction; a completed write still takes effect
   * - TDM
     - CTRL.TDM_RST = 1, then 0
     - 4 BCLK periods
     - TDM outputs high; arrivals stop; channels keep their coefficients

The TDM outputs go high within a few nanoseconds of ``rst_n`` falling. After ``rst_n`` rises, or TDM_RST is
cleared, the TDM side leaves reset at the second BCLK rising edge, and a frame sync sampled before that is ignored.
Send the first SPI transaction as soon as you like after ``rst_n`` rises. The chip resumes TDM framing at the first
frame sync after a chip or TDM reset, and its core clock domain takes arrivals again from the first timeslot 0 that
follows. A channel then misses the samples of the frames in which it had no arrival, and its filter continues from
where it stopped.

Outcomes of requests that meet
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to CHAN_CTRL[c] or MU while channel c's pass runs
     - the pass keeps the values latched at its start; the next pass uses the new ones
   * - channel enabled in the middle of a frame
     - it initializes at its next arrival; whether that is in this frame depends on whether the write completes
       before the end of its timeslot (the order of the two is free when they fall within a few CLK cycles)
   * - channel disabled while queued or during its pass
     - a queued pass is dropped; a running pass completes, but its result is not sent; the idle code follows from the
       next pending read
   * - law switched while the channel runs
     - the pass uses the law latched at its start for expansion and compression; the idle code uses the law at the
       pending read
   * - ``u_state`` accesses of a pass against arrivals and pending reads
     - the channel unit serves both; an arrival or pending read waits at most one pass phase, well inside its timeslot
   * - arrival for a channel that is still queued
     - overrun: the new bytes are dropped, OVERRUN_COUNT increments, STATUS.OVERRUN is set
   * - SPI access during a core reset
     - completes normally; core status reads as after the reset
   * - write to CTRL.CORE_RST during a core reset
     - the reset runs its 16 cycles from the latest write
   * - ``spi_cs_n`` raised 2 ns after the last SCLK falling edge of a write
     - the write takes effect
   * - core reset in timeslot p
     - Sout and Rout in timeslots p, p+1 and p+2 carry either the byte prepared before the reset or 0xFF (free);
       later timeslots carry 0xFF until the first arrival of timeslot 0, and the idle code until each channel's first
       pass after re-initialization
   * - first access after each reset
     - SPI: the first transaction after ``rst_n`` rises or ``spi_cs_n`` falls is served. TDM: the first frame after
       the first frame sync is received and sent. Core: an arrival in the first cycle after the core reset ends is
       ignored until the next timeslot 0

Kupa-LEC-64
-----------

Kupa-LEC-64 is the 64 ms member of the family. Its pins, ports, registers and outcomes are those that this document
gives for Kupa-LEC release 1.5, with the differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - Kupa-LEC release 1.5
     - Kupa-LEC-64
   * - ID at 0x00
     - 0x4C45
     - 0x4C36
   * - REVISION at 0x08
     - 0x0105
     - 0x0100, the major and minor release of Kupa-LEC-64 itself
   * - Echo tail
     - 1024 taps, 128 ms
     - 512 taps, 64 ms
   * - PASS_CYCLES
     - at most 340
     - at most 212
   * - CLK period above which the queue can back up and overruns can occur
     - 3,906.25 / 344 = 11.36 ns
     - 3,906.25 / 216 = 18.08 ns
   * - Package
     - 56-lead QFN, 8 x 8 mm, 0.5 mm pitch
     - 56-lead QFN, 7 x 7 mm, 0.4 mm pitch, lead n carrying the same signal as on Kupa-LEC

Read ID first to tell the parts apart, then REVISION for the release of that part. Every release of Kupa-LEC-64 has
the REVISION register, and its value is never 0. Take both values only while ``clk`` runs fast enough for reads
(see "SPI").

The part of an echo path that lies beyond 511 samples (63.9 ms) is not cancelled and leaves on Sout at its own
level. A converged channel's echo return loss enhancement is then at most 10 log10(E / E_beyond), where E is the
energy of the echo path's impulse response and E_beyond that of its part beyond 511 samples. The Kupa-LEC-64
specification gives the figures of the model for a path across the window's end.
