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
       ``spi_cs_n`` raised 2 ns after the last falling edge, access during a core reset (S1)
   * - ``+test=overrun``
     - directed, CLK at 60 ns
     - overrun status, counter and ``irq_n``, then the clear

The directed reset checks have no model case. They run every channel with FREEZE set and NLP off, so each channel
sends Sin through expansion and compression and Rin unchanged, and a stray or cleared sample shows on Rout.

Four frames of 1024-tap history take 1,030 frames to fill, far beyond the bench's 40 s, so the bench exercises the
history chain of lanes 1 to 3 only with zeros. Their arithmetic is the same module as lane 0's and is checked there,
but the hand-over of nonzero samples between lanes and the oldest-sample register of the last lane (R4) are not
checked by ``kupa_lec_tb``. This is listed as an open weakness.
