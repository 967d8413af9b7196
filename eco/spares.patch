diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -140,7 +140,8 @@
 Registers
 ---------
 
-Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.
+Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, and unlisted bits read 0. Registers marked
+RO ignore writes, except where the table says that a write clears them.
 
 .. list-table::
    :header-rows: 1
@@ -191,6 +192,11 @@
      - RO, a write clears
      - 0x0000
      - normal passes completed since last cleared, wrapping at 16 bits
+   * - 0x08
+     - REVISION
+     - RO
+     - 0x0102
+     - bits 15 to 8 the major release, bits 7 to 0 the minor (from release 1.2, see "Revision")
    * - 0x20 + c
      - CHAN_CTRL[c]
      - RW
@@ -234,6 +240,25 @@
 the idle code whatever BYPASS says. A chip reset clears it, and a core reset leaves it as it is, like every other
 register.
 
+Revision
+--------
+
+From release 1.2, REVISION at 0x08 holds the major release number in bits 15 to 8 and the minor in bits 7 to 0, so
+release 1.2 reads 0x0102. The value is set in metal. It never changes while the chip runs and no reset acts on it. A
+read of REVISION is served like a read of any other register (see "SPI").
+
+Releases 1.0 and 1.1 have no REVISION register and read 0 at 0x08, as at any unlisted address. A read also returns 0
+when ``clk`` runs too slowly (see "SPI"), so read ID first and check that it returns 0x4C45 before you take 0 at 0x08
+as release 1.0 or 1.1.
+
+To tell release 1.0 from 1.1, use a disabled channel c. Write CHAN_CTRL[c] with BYPASS set, ENABLE clear and ALAW
+as it stands, read it back, and then write back its old value. Release 1.1 returns BYPASS as written, and release 1.0
+reads bit 4 as 0. BYPASS has no effect in a disabled channel, so the channel keeps sending its idle code. Never make
+this test on an enabled channel. Written as above, it would disable the channel, which then sends the idle code and
+starts again from zero coefficients when it is enabled. Setting BYPASS alone on an enabled channel instead sends
+its Sin unprocessed from the next pass. Every channel is disabled after a chip reset, which makes that the easiest
+time for the test.
+
 Interrupt
 ---------
 
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1554,3 +1554,253 @@
 1.0 cell that a round resized keeps its new size only where the larger cell covers free sites of its row, and
 returns to its 1.0 size otherwise. A 1.0 driver that the round would upsize and that has no such room gets a buffer
 among its loads instead.
+
+Release 1.2: a base for metal-only changes
+------------------------------------------
+
+Release 1.2 is release 1.1 with spare-cell groups, decoupling capacitance and a revision register whose value is set
+in metal, so that a later fix can be made in the metal layers alone. Besides the register it changes no function.
+
+REVISION register
+~~~~~~~~~~~~~~~~~
+
+REVISION is read-only at address 0x08 and reads 0x0102 in release 1.2 (the interface document, "Revision"). The
+read mux of ``lec_regs`` decodes all seven address bits, so only 0x08 returns it, and every other unlisted address
+still reads 0. A write to 0x08 changes nothing.
+
+The value comes from the wrapper ``lec_revision``, instantiated as ``u_regs.u_revision`` beside the read mux. It
+holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` per bit, named after the bit (``u_bit0_high`` and
+``u_bit0_low`` to ``u_bit15_high`` and ``u_bit15_low``), and the two cells of a bit stand side by side in the hub.
+The bit's net ``u_regs.revision[i]`` is on the output of the cell that gives its value, and the other cell's output
+is left open. The wrapper's parameter ``VALUE`` selects the cell of each bit, and ``lec_regs`` sets it to 0x0102.
+
+The 32 cells carry the keep attribute, so synthesis keeps them with their names and never removes or merges them.
+The read mux therefore sees a driven net for each bit rather than a constant, and keeps a gate for every bit
+whatever its value. Without the attribute, synthesis removes the tie cells whose output is open and may fold a bit
+into the mux as a constant, which leaves nothing to rewire later.
+
+A later revision changes a bit by moving one short Metal1 or Metal2 wire, with its Via1 where the net reaches the
+tie pin on Metal2, from the output of one tie cell of the bit to the other's, and the fill of those layers is drawn
+again. No cell is added, removed or moved, so the base layers stay as they are. The RTL of that revision changes
+only the value that ``lec_regs`` passes to ``VALUE``, and the value read at 0x08 also changes in the interface
+document's register table, the reference model and the testbench.
+
+Read path in the routed database
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The release 1.1 database is changed by script, so the read multiplexer that synthesis builds for 0x08 is not
+copied. Bit b of the read data is ORed with REVISION bit b where the address is 0x08, since every bit of the read
+data is 0 there in release 1.1. One ``sg13g2_a21o_1`` per bit goes in front of the load input of
+``u_spi.response_data[b]``, and the address is decoded by one ``sg13g2_nor4_1`` (bits 6, 5, 4 and 2), one
+``sg13g2_nor2_1`` (bits 1 and 0) and one ``sg13g2_and3_1`` with bit 3. Two ``sg13g2_buf_4`` share the decode among
+the sixteen gates. With the 32 tie cells that is 53 cells. An address bit whose buffer tree has no net with room
+under the fanout limit of 8 gets one more buffer, which takes the nearest sink of the nearest net with it.
+
+Spare groups
+~~~~~~~~~~~~
+
+A spare group is a small kit of the functions that the design uses most, so that a later change can be made in
+metal near any logic. The kit follows the cell counts of the release 1.1 database before fill, by function:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Function
+     - Cells in release 1.1
+     - Cells per group
+     - Cell
+   * - AND-OR-invert and OR-AND-invert
+     - 11,148
+     - 1
+     - ``sg13g2_a21oi_1``
+   * - Exclusive-OR and exclusive-NOR
+     - 7,180
+     - 1
+     - ``sg13g2_xor2_1``
+   * - NAND
+     - 6,900
+     - 2
+     - ``sg13g2_nand2_1``
+   * - NOR
+     - 5,154
+     - 2
+     - ``sg13g2_nor2_1``
+   * - Flip-flops
+     - 4,949
+     - 1
+     - ``sg13g2_sdfrbpq_1``
+   * - AND, OR and AND-OR
+     - 3,957
+     - 0
+     - (a NAND or NOR with an inverter)
+   * - Multiplexers
+     - 2,108
+     - 1
+     - ``sg13g2_mux2_1``
+   * - Inverters
+     - 1,836
+     - 2
+     - ``sg13g2_inv_1``
+   * - Buffers and delay cells, clock tree included
+     - 7,698
+     - 1
+     - ``sg13g2_buf_2``
+   * - Antenna diode
+     - 255
+     - 1
+     - ``sg13g2_antennanp``
+
+A group thus holds five gates to its flip-flop, as the design holds 4.7 (23,202 NAND, NOR and AND-OR-invert cells
+to 4,949 flip-flops). The buffer is ``sg13g2_buf_2`` rather than the design's most common ``sg13g2_buf_1``, because
+a spare buffer usually drives a new long wire. The diode is there because a metal-only change cannot add the diode
+that a long new wire may need.
+
+Each group has two ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own, 15 cells in all. Every spare input and
+the diode's pin is tied through them, never to a rail, so that a change frees an input by cutting one short wire:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Tie
+     - Pins
+   * - ``high`` (``sg13g2_tiehi``)
+     - both inputs of each NAND, the three inputs of the AND-OR-invert (7)
+   * - ``low_0`` (``sg13g2_tielo``)
+     - both inputs of each NOR and of the exclusive-OR, the inverters' inputs (8)
+   * - ``low_1`` (``sg13g2_tielo``)
+     - the multiplexer's three inputs, the buffer's input, the flip-flop's D, SCD and SCE, the diode (8)
+
+No tie cell drives more than the kit's fanout limit of 8. Spare outputs are left open, and the flip-flop is on no
+scan chain, since its SCE is tied low. A change that uses a spare flip-flop cuts only D from the tie and leaves the
+flip-flop off the chains, so the logic that it adds is not covered by scan capture. No room is kept on the scan
+enable nets for it.
+
+The flip-flop's clock joins a leaf of the clock that serves its region, and its reset joins that region's reset
+net, while every layer is still open. A metal change could not add a sink to a clock leaf or reset net that is
+already at the fanout limit, and release 1.2's sign-off then judges fanout, skew and idle power with the spare
+flip-flops as sinks. In channels U, L and V the clock is the lane clock (below ``u_gate_lane``). In the hub it is
+the CLK branch of the sequencer, registers and channel unit (below ``u_clkmux_clk``, ungated or below one of the
+register, sequencer, SPI, TDM or channel-unit gates), except for the two groups nearest the TDM unit's BCLK
+flip-flops, which take BCLK, and the two nearest the SPI unit's SCLK flip-flops, which take SCLK. Every spare
+flip-flop takes the rising edge. A flip-flop joins the nearest leaf of its branches that has room under the limit
+within 60 um, so that no leaf gains a long wire. Where there is none, the nearest full leaf within 150 um whose
+parent net has room gets a sibling, a new leaf buffer of its cell beside it on the same parent, which takes the
+flip-flop. Otherwise the nearest leaf with room serves. The ECO's log names each spare flip-flop's leaf, so that a
+change can take a flip-flop whose clock gate suits it.
+
+The reset is one of the domain's resets:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Clock of the spare
+     - Resets it may take
+   * - Lane clock
+     - ``core_rst_n``
+   * - CLK
+     - ``clk_rst_n`` (registers and the SPI unit's CLK side) or ``core_rst_n`` (sequencer and the TDM unit's CLK
+       side), whichever the nearest reset pin carries
+   * - BCLK
+     - ``bclk_rst_n``
+   * - SCLK
+     - ``rst_n``
+
+Synchronizer stages and the SPI unit's ``transfer_rst_n`` are never taken. The spare flip-flop joins the net of the
+nearest reset pin of those resets, on any clock branch, where that pin lies within 100 um and the net keeps room
+for the flip-flop and an antenna diode (six sinks or fewer). Otherwise that pin and the spare flip-flop get a
+``sg13g2_buf_4`` of their own beside the pin, driven by the pin's net, so that no long wire loads a reset tree's
+small drivers. The reset pins lie far apart in the channels, whose datapath flip-flops have no reset, so most
+groups take such a buffer.
+
+The groups stand on a regular grid over each standard-cell region. The regions are bounded by the macros and their
+12 um halos:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Region
+     - Box (um)
+     - Grid
+     - Pitch (um)
+     - Groups
+   * - Hub
+     - 130.8 to 638.7 by 796.5 to 1630.3
+     - 4 by 6
+     - 127.0 by 139.0
+     - 24
+   * - Hub, under ``u_state``
+     - 0 to 130.8 by 796.5 to 808.3
+     - 1 by 1
+     -
+     - 1
+   * - Channel V
+     - 638.7 to 805.4 by 0 to 2426.8
+     - 1 by 18
+     - 166.7 by 134.8
+     - 18
+   * - Channel U
+     - 805.4 to 2426.4 by 1538.3 to 1788.1
+     - 9 by 2
+     - 180.1 by 124.9
+     - 18
+   * - Channel L
+     - 805.4 to 2426.4 by 638.7 to 887.6
+     - 9 by 2
+     - 180.1 by 124.5
+     - 18
+
+The 79 groups hold 1,185 cells, 2.1% of the 56,342 placed logic cells of release 1.1, which the regions share
+almost equally (hub 14,740, V 14,277, U 13,440, L 13,885). No placed logic cell may lie farther than 250 um
+(Manhattan, from its centre to a complete group's centre) from a complete group. The grid leaves at most about
+150 um inside each box. The three rows under ``u_state``, at the hub's west end, hold the west pins' buffers up to
+325 um from the nearest group of the hub's grid, so they have a group of their own. Each group's flip-flop starts
+in the run of at least 40 free sites nearest the grid point and its other cells around it, and no cell of a group
+may lie more than 50 um from the group's centre after legalization.
+
+Names start with ``spare_``. The cells of group i of region R (``hub``, ``hub_south``, ``V``, ``U`` or ``L``) are
+``spare_R_i_CELL`` (``nand2_0``, ``flop_0``, ``diode_0`` and the rest, as in the table above), its ties
+``spare_R_i_high``, ``spare_R_i_low_0`` and ``spare_R_i_low_1`` on nets of those names with ``_net`` appended (a
+Verilog netlist cannot give a net and a cell one name), and an added clock or reset buffer ``spare_R_i_clock`` or
+``spare_R_i_reset_split``. The project's spare check measures the distance rule and the groups per region on the
+final database.
+
+Cells added
+~~~~~~~~~~~
+
+The change adds these cells to the routed release 1.1 database, each count following from the rules above and that
+database:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Kind
+     - Cells
+   * - Spare groups: 79 kits of twelve cells, diodes included, with their three ties
+     - 1,185
+   * - Clock leaf buffers beside full leaves, for spare flip-flops with no leaf with room within 60 um
+     - 6
+   * - Reset buffers for spare flip-flops with no reset pin with room within 100 um
+     - 73
+   * - REVISION tie cells
+     - 32
+   * - Read gates, address decode and its two buffers
+     - 21
+   * - Address buffers where a bit's buffer tree is full
+     - 4
+   * - In all
+     - 1,321
+
+The repair rounds that follow add hold buffers, antenna diodes and resized drivers, and the partition's sign-off
+allows 120 cells for them.
+
+Decap
+~~~~~
+
+Decap cells (``sg13g2_decap_8``) go on free sites after the spare groups and revision cells are legalized and
+before the ECO's own detailed route, so the router sees their Metal1. Each run of fewer than 40 free sites keeps
+four sites at both ends, for the repair rounds' cells and for fill, and takes as many decap cells as fit between.
+Runs of 40 sites or more stay free, because the legalizer moves no locked cell, and the repair rounds' largest cell
+(a clock buffer of 25 sites) must find room near any pin. In the release 1.1 database this places 12,862 decap
+cells. The DRC of the
+final partition judges them. Fill goes in last, and fill is a base layer from this release on, so this is the last
+release that can add decap.
diff -ruN a/rtl/lec_regs.sv b/rtl/lec_regs.sv
--- a/rtl/lec_regs.sv
+++ b/rtl/lec_regs.sv
@@ -43,9 +43,11 @@
   localparam logic [6:0] ADDR_MU            = 7'h05;
   localparam logic [6:0] ADDR_PASS_CYCLES   = 7'h06;
   localparam logic [6:0] ADDR_PASS_COUNT    = 7'h07;
+  localparam logic [6:0] ADDR_REVISION      = 7'h08;
   localparam logic [1:0] BANK_CHAN_CTRL     = 2'b01;
   localparam logic [1:0] BANK_CHAN_STATUS   = 2'b10;
   localparam logic [15:0] CHIP_ID           = 16'h4C45;
+  localparam logic [15:0] REVISION          = 16'h0102;
   localparam logic [14:0] MU_RESET          = 15'h4000;
 
   logic        write_strobe;
@@ -64,6 +66,7 @@
   logic        status_clock_enable_q;
   logic        clk_control;
   logic        clk_status;
+  logic [15:0] revision;
 
   // Decode writes
   assign write_strobe = req_valid & req_write;
@@ -247,6 +250,13 @@
     end
   end
 
+  // Take the revision from its tie cells
+  lec_revision #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .value (revision)
+  );
+
   // Read mux
   always_comb begin
     req_rdata = '0;
@@ -259,6 +269,7 @@
       ADDR_MU:            req_rdata = mu;
       ADDR_PASS_CYCLES:   req_rdata = {7'd0, pass_cycles_max};
       ADDR_PASS_COUNT:    req_rdata = pass_count;
+      ADDR_REVISION:      req_rdata = revision;
       default: begin
         if (req_addr[6:5] == BANK_CHAN_CTRL) begin
           req_rdata = {11'd0, chan_bypass[channel], chan_nlp_en[channel], chan_freeze[channel], chan_alaw[channel],
diff -ruN a/rtl/lec_revision.sv b/rtl/lec_revision.sv
--- a/rtl/lec_revision.sv
+++ b/rtl/lec_revision.sv
@@ -0,0 +1,51 @@
+// Revision tie cells
+
+module lec_revision #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] value
+);
+
+  logic [15:0] high;
+  logic [15:0] low;
+
+  // Place one tie-high and one tie-low cell per bit
+  // Both cells of a bit stay in the netlist, so a later revision changes the bit by moving one short wire from
+  // one output to the other, with no new cell.
+  (* keep *) sg13g2_tiehi u_bit0_high (.L_HI(high[0]));
+  (* keep *) sg13g2_tielo u_bit0_low (.L_LO(low[0]));
+  (* keep *) sg13g2_tiehi u_bit1_high (.L_HI(high[1]));
+  (* keep *) sg13g2_tielo u_bit1_low (.L_LO(low[1]));
+  (* keep *) sg13g2_tiehi u_bit2_high (.L_HI(high[2]));
+  (* keep *) sg13g2_tielo u_bit2_low (.L_LO(low[2]));
+  (* keep *) sg13g2_tiehi u_bit3_high (.L_HI(high[3]));
+  (* keep *) sg13g2_tielo u_bit3_low (.L_LO(low[3]));
+  (* keep *) sg13g2_tiehi u_bit4_high (.L_HI(high[4]));
+  (* keep *) sg13g2_tielo u_bit4_low (.L_LO(low[4]));
+  (* keep *) sg13g2_tiehi u_bit5_high (.L_HI(high[5]));
+  (* keep *) sg13g2_tielo u_bit5_low (.L_LO(low[5]));
+  (* keep *) sg13g2_tiehi u_bit6_high (.L_HI(high[6]));
+  (* keep *) sg13g2_tielo u_bit6_low (.L_LO(low[6]));
+  (* keep *) sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
+  (* keep *) sg13g2_tielo u_bit7_low (.L_LO(low[7]));
+  (* keep *) sg13g2_tiehi u_bit8_high (.L_HI(high[8]));
+  (* keep *) sg13g2_tielo u_bit8_low (.L_LO(low[8]));
+  (* keep *) sg13g2_tiehi u_bit9_high (.L_HI(high[9]));
+  (* keep *) sg13g2_tielo u_bit9_low (.L_LO(low[9]));
+  (* keep *) sg13g2_tiehi u_bit10_high (.L_HI(high[10]));
+  (* keep *) sg13g2_tielo u_bit10_low (.L_LO(low[10]));
+  (* keep *) sg13g2_tiehi u_bit11_high (.L_HI(high[11]));
+  (* keep *) sg13g2_tielo u_bit11_low (.L_LO(low[11]));
+  (* keep *) sg13g2_tiehi u_bit12_high (.L_HI(high[12]));
+  (* keep *) sg13g2_tielo u_bit12_low (.L_LO(low[12]));
+  (* keep *) sg13g2_tiehi u_bit13_high (.L_HI(high[13]));
+  (* keep *) sg13g2_tielo u_bit13_low (.L_LO(low[13]));
+  (* keep *) sg13g2_tiehi u_bit14_high (.L_HI(high[14]));
+  (* keep *) sg13g2_tielo u_bit14_low (.L_LO(low[14]));
+  (* keep *) sg13g2_tiehi u_bit15_high (.L_HI(high[15]));
+  (* keep *) sg13g2_tielo u_bit15_low (.L_LO(low[15]));
+
+  // Take each bit from the cell that gives its value
+  assign value = (VALUE & high) | (~VALUE & low);
+
+endmodule
diff -ruN a/model/lec_model.py b/model/lec_model.py
--- a/model/lec_model.py
+++ b/model/lec_model.py
@@ -23,10 +23,12 @@
 ADDR_MU = 0x05
 ADDR_PASS_CYCLES = 0x06
 ADDR_PASS_COUNT = 0x07
+ADDR_REVISION = 0x08
 ADDR_CHAN_CTRL = 0x20
 ADDR_CHAN_STATUS = 0x40
 ADDR_CHIP_RESET = 0x80
 ID_VALUE = 0x4C45
+REVISION_VALUE = 0x0102
 MU_RESET = 0x4000
 CORE_RESET_CYCLES = 16
 
@@ -377,6 +379,8 @@
             return self.pass_cycles
         if address == ADDR_PASS_COUNT:
             return self.pass_count
+        if address == ADDR_REVISION:
+            return REVISION_VALUE
         if ADDR_CHAN_CTRL <= address < ADDR_CHAN_CTRL + CHANNELS:
             return self.chan_ctrl[address - ADDR_CHAN_CTRL]
         if ADDR_CHAN_STATUS <= address < ADDR_CHAN_STATUS + CHANNELS:
diff -ruN a/tb/kupa_lec_tb.sv b/tb/kupa_lec_tb.sv
--- a/tb/kupa_lec_tb.sv
+++ b/tb/kupa_lec_tb.sv
@@ -25,9 +25,11 @@
   localparam int REG_MU = 'h05;
   localparam int REG_PASS_CYCLES = 'h06;
   localparam int REG_PASS_COUNT = 'h07;
+  localparam int REG_REVISION = 'h08;
   localparam int REG_CHAN_CTRL = 'h20;
   localparam int REG_CHAN_STATUS = 'h40;
   localparam int CHIP_RESET_EVENT = 'h80;
+  localparam logic [15:0] REVISION_VALUE = 16'h0102;
 
   // Schedule entry kinds
   localparam int ENTRY_WRITE = 0;
@@ -635,6 +637,7 @@
     end
     shadow[REG_ID] = 16'h4C45;
     shadow[REG_MU] = 16'h4000;
+    shadow[REG_REVISION] = REVISION_VALUE;
   endfunction
 
   function automatic void shadow_write(input int address, input logic [15:0] data);
@@ -1409,8 +1412,8 @@
       register_write(REG_CHAN_CTRL + channel, 16'h0000);
     end
 
-    // Check that unused addresses ignore writes and read 0
-    $display("spi: unused addresses");
+    // Check that REVISION and unused addresses ignore writes
+    $display("spi: REVISION and unused addresses");
     for (int address = 'h08; address < 'h80; address++) begin
       if (address < REG_CHAN_CTRL || address >= REG_CHAN_STATUS + 32) begin
         register_write(address, 16'hFFFF);
@@ -1970,6 +1973,183 @@
     check_all_registers("every address after a chip reset");
   endtask
 
+  // Sample the Sout byte of a disabled channel with BYPASS set, once per frame
+  int probe_bytes = 0;
+
+  task automatic watch_probe_sout(input int channel, input bit alaw, input int first_frame, input int last_frame);
+    string text;
+    for (int frame = first_frame; frame <= last_frame; frame++) begin
+      wait_until(arrival_edge(frame, channel) + 0.25 * bclk_period);
+      probe_bytes = probe_bytes + 1;
+      if (sout_shift !== idle_code(alaw)) begin
+        text = $sformatf("probe: channel %0d is disabled with BYPASS set, but sent Sout %02x in frame %0d", channel,
+                         sout_shift, frame);
+        report_error($sformatf("%s, not the idle code %02x (its Sin byte one frame earlier was %02x)", text,
+                               idle_code(alaw), sin_byte[(frame - 1) * 32 + channel]));
+      end
+    end
+  endtask
+
+  // Check REVISION after each reset, the addresses beside it, and the BYPASS probe on disabled channels
+  localparam real SLOW_READ_CLK_NS = 50.0;
+  localparam int PROBE_CHANNEL_ALAW = 7;
+  localparam int PROBE_CHANNEL_MU = 21;
+
+  task automatic test_revision();
+    logic [15:0] value;
+    logic [15:0] unused;
+    logic [15:0] pattern;
+    real saved_period;
+    int frame;
+    int slot;
+    int index;
+
+    // Read REVISION first after the chip reset
+    $display("revision: first read after the chip reset");
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after the chip reset");
+    check_register(REG_ID, 16'h4C45, "ID after REVISION");
+
+    // Read 0x07 to 0x09, then write each
+    $display("revision: addresses 0x07 to 0x09 with frames stopped");
+    check_register(REG_PASS_COUNT, 16'h0000, "PASS_COUNT (0x07) after the chip reset");
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION (0x08)");
+    check_register(REG_REVISION + 1, 16'h0000, "unlisted address 0x09");
+    for (int round = 0; round < 4; round++) begin
+      pattern = (round == 0) ? 16'hFFFF : (round == 1) ? 16'h0000 : (round == 2) ? 16'hFEFD : 16'h0103;
+      register_write(REG_REVISION, pattern);
+      check_register(REG_REVISION, REVISION_VALUE, $sformatf("REVISION after a write of %04x", pattern));
+    end
+    register_write(REG_PASS_COUNT, 16'hFFFF);
+    register_write(REG_REVISION + 1, 16'hFFFF);
+    check_all_registers("every address after writes to 0x07, 0x08 and 0x09");
+
+    // Read first after an SPI reset that cuts a read short
+    $display("revision: first read after a cut read and after a TDM reset");
+    spi_transfer(read_bits(REG_REVISION), 32, 20, normal_cs_rise(), -1.0, unused);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a cut read");
+
+    // Read first with the TDM reset set, then after it ends
+    register_write(REG_CTRL, 16'h0002);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read with CTRL.TDM_RST set");
+    wait_until($realtime + 4.0 * bclk_period);
+    register_write(REG_CTRL, 16'h0000);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after the TDM reset");
+
+    // Read first after a core reset at the nominal CLK
+    $display("revision: first read after a core reset");
+    register_write(REG_CTRL, 16'h0001);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a core reset");
+    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");
+
+    // Slow CLK to the slowest that serves a read, so that the 16 cycles of a core reset outlast the turnaround byte
+    // of the read that follows the CORE_RST write. CTRL.CORE_RST read at the same point shows that the read meets
+    // the reset.
+    $display("revision: reads during and at the end of a core reset, CLK at %0.1f ns", SLOW_READ_CLK_NS);
+    saved_period = clk_period;
+    clk_period = SLOW_READ_CLK_NS;
+    wait_until($realtime + 4.0 * clk_period);
+    spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
+    check_register(REG_CTRL, 16'h0001, "CTRL.CORE_RST read at the bench's point inside a core reset");
+    wait_until($realtime + 40.0 * clk_period);
+    spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION read during a core reset");
+    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");
+
+    // Sweep the first read over the end of the core reset in steps of one CLK period
+    for (int step = 0; step < 16; step++) begin
+      wait_until($realtime + 40.0 * clk_period);
+      spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
+      wait_until($realtime + SLOW_READ_CLK_NS * real'(step));
+      check_register(REG_REVISION, REVISION_VALUE, $sformatf("REVISION read first after a core reset, %0.0f ns later",
+                     SLOW_READ_CLK_NS * real'(step)));
+    end
+    check_register(REG_CTRL, 16'h0000, "CTRL after the sweep");
+    clk_period = saved_period;
+    wait_until($realtime + 4.0 * SLOW_READ_CLK_NS);
+
+    // Run transparent channels, with the two probe channels disabled
+    $display("revision: BYPASS probe on disabled channels %0d and %0d, frames running", PROBE_CHANNEL_ALAW,
+             PROBE_CHANNEL_MU);
+    start_forecast_run(0);
+
+    // Keep the probe channels' Sin bytes off their idle codes, so that a bypassed byte shows
+    for (int frame_index = 0; frame_index < 12; frame_index++) begin
+      index = frame_index * 32 + PROBE_CHANNEL_ALAW;
+      sin_byte[index] = (sin_byte[index] == idle_code(1'b1)) ? 8'h55 : sin_byte[index];
+      index = frame_index * 32 + PROBE_CHANNEL_MU;
+      sin_byte[index] = (sin_byte[index] == idle_code(1'b0)) ? 8'h7F : sin_byte[index];
+    end
+
+    // Return one probe channel to mu-law, still disabled
+    write_in_slot(1, 3, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000);
+
+    // Set BYPASS as a host probe does, with ENABLE clear and ALAW as it stands, and read it back
+    write_in_slot(2, 2, REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0012);
+    write_in_slot(2, 3, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0010);
+    fork
+      watch_probe_sout(PROBE_CHANNEL_ALAW, 1'b1, 2, 5);
+      watch_probe_sout(PROBE_CHANNEL_MU, 1'b0, 2, 5);
+    join_none
+    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0012, "BYPASS read back on a disabled A-law channel");
+    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0010, "BYPASS read back on a disabled mu-law channel");
+
+    // Read 0x07 to 0x09 with passes running, and write REVISION between a clear and a read of PASS_COUNT
+    $display("revision: addresses 0x07 to 0x09 with 30 channels running");
+    write_in_slot(3, 10, REG_PASS_COUNT, 16'h0000);
+    read_at(slot_start(3, 14) + 4.0 * bclk_period, REG_REVISION, value);
+    if (value !== REVISION_VALUE) begin
+      report_error($sformatf("REVISION read %04x with frames running, expected %04x", value, REVISION_VALUE));
+    end
+    write_in_slot(3, 16, REG_REVISION, 16'h0000);
+    read_at(slot_start(3, 20) + 4.0 * bclk_period, REG_REVISION, value);
+    if (value !== REVISION_VALUE) begin
+      report_error($sformatf("REVISION read %04x after a write of 0000 with frames running, expected %04x", value,
+                             REVISION_VALUE));
+    end
+    read_at(slot_start(3, 24) + 4.0 * bclk_period, REG_REVISION + 1, value);
+    if (value !== 16'h0000) begin
+      report_error($sformatf("unlisted address 0x09 read %04x with frames running", value));
+    end
+    read_at(slot_start(4, 10) + 4.0 * bclk_period, REG_PASS_COUNT, value);
+    if (value !== 16'd30) begin
+      report_error($sformatf("PASS_COUNT (0x07) read %0d one frame after a clear and a REVISION write, expected 30",
+                             value));
+    end
+
+    // Write back the old settings after four frames with BYPASS set
+    write_in_slot(5, 31, REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0002);
+    write_in_slot(6, 0, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000);
+    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0002, "CHAN_CTRL written back after the probe");
+    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000, "CHAN_CTRL written back after the probe");
+    $display("revision: %0d Sout bytes of the probe channels sampled with BYPASS set", probe_bytes);
+    if (probe_bytes != 8) begin
+      report_error($sformatf("bench: %0d probe bytes sampled, expected 8", probe_bytes));
+    end
+
+    // Read REVISION first after a core reset in mid-traffic
+    $display("revision: first read after a core reset with frames running");
+    mark_free(6, 9, 11);
+    write_in_slot(6, 9, REG_CTRL, 16'h0001);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a core reset in mid-traffic");
+
+    // Read REVISION first after a chip reset in mid-traffic
+    $display("revision: first read after a chip reset with frames running");
+    frame = 8;
+    slot = 12;
+    mark_free(frame, slot, slot);
+    mark_high(frame, slot + 1, 31);
+    forecast_push(frame, slot, CHIP_RESET_EVENT, 0);
+    wait_until(slot_start(frame, slot) + 4.0 * bclk_period);
+    pulse_chip_reset(CHIP_RESET_NS);
+    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a chip reset in mid-traffic");
+    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0000, "CHAN_CTRL after the chip reset");
+
+    // Compare one more frame of idle codes
+    compare_frames = frame + 2;
+    wait_until(slot_start(frame + 2, 0) + bclk_period);
+    stop_framing();
+  endtask
+
   // Stop a run that hangs
   bit started = 1'b0;
 
@@ -2049,6 +2229,13 @@
       play_case("bypass_enable", 1'b0, 1'b0);
       play_case("bypass_resets", 1'b0, 1'b0);
       test_bypass_registers();
+    end else if (test_name == "revision") begin
+      test_revision();
+
+      // Reset the chip again and run the register checks of the spi test
+      // Signoff takes at most twelve runs, so the revision run carries the spi run's checks.
+      pulse_chip_reset(CHIP_RESET_NS);
+      test_spi();
     end else if (test_name == "spi") begin
       test_spi();
     end else if (test_name == "overrun") begin
