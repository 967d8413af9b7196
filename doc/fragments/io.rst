Ports, crossings and pads
=========================

The TDM and SPI ports run on their own clocks, and every word that they exchange with the CLK domain crosses as a
toggle through a ``lec_sync``, with its data held in registers that do not change while the toggle crosses. The
receiving side keeps a reference flip-flop beside each synchronizer and sees a transfer when the synchronized toggle
differs from it. This section describes the three crossings, how each reset is built, and the pad ring.

TDM receive crossing
--------------------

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
-----------------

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
------------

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
----------------------------------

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
--------------------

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
--------

The chip has 56 pads, 14 on each side: 28 signal pads and 28 supply pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each side has one I/O supply pair. The ten core pairs are split as north 3, south 2, west 2
and east 2, and the tenth pair has its VDD on the west side and its VSS on the east side.

Pins are numbered counterclockwise seen from the top, starting at the north end of the west side, so pin 1 is the
first west pad and each side is numbered in that direction: west from north to south, south from west to east, east
from south to north and north from east to west. The instance name of each pad gives its side and its number on that
side (``u_pad_w07_clk`` is the seventh west pad), and the bond order follows the pin numbers.

.. list-table:: West side
   :header-rows: 1

   * - Pin
     - Instance
     - Cell
     - Signal
   * - 1
     - ``u_pad_w01_iovdd``
     - IOPadIOVdd
     - IOVDD
   * - 2
     - ``u_pad_w02_tdm_sout``
     - IOPadOut16mA
     - ``tdm_sout``
   * - 3
     - ``u_pad_w03_tdm_rout``
     - IOPadOut16mA
     - ``tdm_rout``
   * - 4
     - ``u_pad_w04_iovss``
     - IOPadIOVss
     - IOVSS
   * - 5
     - ``u_pad_w05_vdd``
     - IOPadVdd
     - VDD
   * - 6
     - ``u_pad_w06_vss``
     - IOPadVss
     - VSS
   * - 7
     - ``u_pad_w07_clk``
     - IOPadIn
     - ``clk``
   * - 8
     - ``u_pad_w08_vdd``
     - IOPadVdd
     - VDD (tenth pair)
   * - 9
     - ``u_pad_w09_tdm_bclk``
     - IOPadIn
     - ``tdm_bclk``
   * - 10
     - ``u_pad_w10_tdm_fsync``
     - IOPadIn
     - ``tdm_fsync``
   * - 11
     - ``u_pad_w11_tdm_rin``
     - IOPadIn
     - ``tdm_rin``
   * - 12
     - ``u_pad_w12_tdm_sin``
     - IOPadIn
     - ``tdm_sin``
   * - 13
     - ``u_pad_w13_vss``
     - IOPadVss
     - VSS
   * - 14
     - ``u_pad_w14_vdd``
     - IOPadVdd
     - VDD

.. list-table:: South side
   :header-rows: 1

   * - Pin
     - Instance
     - Cell
     - Signal
   * - 15
     - ``u_pad_s01_tclk``
     - IOPadIn
     - ``tclk``
   * - 16
     - ``u_pad_s02_test_mode``
     - IOPadIn
     - ``test_mode``
   * - 17
     - ``u_pad_s03_scan_en``
     - IOPadIn
     - ``scan_en``
   * - 18
     - ``u_pad_s04_vdd``
     - IOPadVdd
     - VDD
   * - 19
     - ``u_pad_s05_vss``
     - IOPadVss
     - VSS
   * - 20
     - ``u_pad_s06_scan_in1``
     - IOPadIn
     - ``scan_in[1]``
   * - 21
     - ``u_pad_s07_scan_in2``
     - IOPadIn
     - ``scan_in[2]``
   * - 22
     - ``u_pad_s08_iovdd``
     - IOPadIOVdd
     - IOVDD
   * - 23
     - ``u_pad_s09_iovss``
     - IOPadIOVss
     - IOVSS
   * - 24
     - ``u_pad_s10_scan_in3``
     - IOPadIn
     - ``scan_in[3]``
   * - 25
     - ``u_pad_s11_scan_in4``
     - IOPadIn
     - ``scan_in[4]``
   * - 26
     - ``u_pad_s12_scan_in5``
     - IOPadIn
     - ``scan_in[5]``
   * - 27
     - ``u_pad_s13_vdd``
     - IOPadVdd
     - VDD
   * - 28
     - ``u_pad_s14_vss``
     - IOPadVss
     - VSS

.. list-table:: East side
   :header-rows: 1

   * - Pin
     - Instance
     - Cell
     - Signal
   * - 29
     - ``u_pad_e01_vdd``
     - IOPadVdd
     - VDD
   * - 30
     - ``u_pad_e02_vss``
     - IOPadVss
     - VSS
   * - 31
     - ``u_pad_e03_scan_out5``
     - IOPadOut16mA
     - ``scan_out[5]``
   * - 32
     - ``u_pad_e04_scan_out4``
     - IOPadOut16mA
     - ``scan_out[4]``
   * - 33
     - ``u_pad_e05_scan_out3``
     - IOPadOut16mA
     - ``scan_out[3]``
   * - 34
     - ``u_pad_e06_iovss``
     - IOPadIOVss
     - IOVSS
   * - 35
     - ``u_pad_e07_vss``
     - IOPadVss
     - VSS (tenth pair)
   * - 36
     - ``u_pad_e08_iovdd``
     - IOPadIOVdd
     - IOVDD
   * - 37
     - ``u_pad_e09_scan_in0``
     - IOPadIn
     - ``scan_in[0]``
   * - 38
     - ``u_pad_e10_scan_out2``
     - IOPadOut16mA
     - ``scan_out[2]``
   * - 39
     - ``u_pad_e11_scan_out1``
     - IOPadOut16mA
     - ``scan_out[1]``
   * - 40
     - ``u_pad_e12_scan_out0``
     - IOPadOut16mA
     - ``scan_out[0]``
   * - 41
     - ``u_pad_e13_vdd``
     - IOPadVdd
     - VDD
   * - 42
     - ``u_pad_e14_vss``
     - IOPadVss
     - VSS

.. list-table:: North side
   :header-rows: 1

   * - Pin
     - Instance
     - Cell
     - Signal
   * - 43
     - ``u_pad_n01_vdd``
     - IOPadVdd
     - VDD
   * - 44
     - ``u_pad_n02_vss``
     - IOPadVss
     - VSS
   * - 45
     - ``u_pad_n03_vdd``
     - IOPadVdd
     - VDD
   * - 46
     - ``u_pad_n04_vss``
     - IOPadVss
     - VSS
   * - 47
     - ``u_pad_n05_vdd``
     - IOPadVdd
     - VDD
   * - 48
     - ``u_pad_n06_vss``
     - IOPadVss
     - VSS
   * - 49
     - ``u_pad_n07_iovdd``
     - IOPadIOVdd
     - IOVDD
   * - 50
     - ``u_pad_n08_spi_miso``
     - IOPadOut16mA
     - ``spi_miso``
   * - 51
     - ``u_pad_n09_spi_sclk``
     - IOPadIn
     - ``spi_sclk``
   * - 52
     - ``u_pad_n10_spi_cs_n``
     - IOPadIn
     - ``spi_cs_n``
   * - 53
     - ``u_pad_n11_spi_mosi``
     - IOPadIn
     - ``spi_mosi``
   * - 54
     - ``u_pad_n12_rst_n``
     - IOPadIn
     - ``rst_n``
   * - 55
     - ``u_pad_n13_irq_n``
     - IOPadOut16mA
     - ``irq_n``
   * - 56
     - ``u_pad_n14_iovss``
     - IOPadIOVss
     - IOVSS

``clk`` is the seventh of the 14 west pads, level with the clock root in the hub, with core supply pads on both
sides. ``tclk`` is the first south pad, at the west end. The north signal pads (pins 50 to 55) lie in the west half
of the north side, near the north end of channel V, between that side's I/O supply pads.

The chip's ports are plain inputs and outputs. ``lec_pad_in`` joins its input port to the cell's inout ``pad`` pin
through a net, because Verilator rejects an input port that reaches an inout pin directly (ASSIGNIN). The kit's pad
models are otherwise a wire from ``pad`` to ``p2c`` or from ``c2p`` to ``pad`` and simulate in Verilator unchanged.
The pad cells' supply pins are left open in the RTL and are connected by the flow.
