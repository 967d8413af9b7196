# Kupa-LEC-64 core partition: views, modes, port budgets and crossings
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lec_core64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lec_core64_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in operation scan_en and test_mode are tied low"
# Pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets of the partition: the chip's board windows less the pad and top-level wire delays, counted from
# the mean clock arrival at the partition's registers (derivation in constraints/lec_core64_func.sdc)
[[timing.port]]
name = ["tdm_fsync", "tdm_rin", "tdm_sin", "spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [-1.18, 9.18]

[[timing.port]]
name = ["tdm_sout", "tdm_rout"]
modes = ["func"]
output_ns = [0.0, 225.58]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 19.59]

[[timing.port]]
name = ["scan_in*", "tdm_fsync", "tdm_rin", "tdm_sin", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [-2.23, 8.23]

[[timing.port]]
name = ["scan_out*", "irq_n", "spi_miso", "tdm_sout", "tdm_rout"]
modes = ["shift"]
output_ns = [0.0, 45.64]

# Drivers and loads: the input pads' core-side buffers and the output pads' c2p pins over 0.1 mm of wire
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 60

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the sclk or bclk tree to the clk tree; transparent while the launching clock is low, so the chain holds across the two trees' skew"

# Crossings between the five clocks, as the specification's section "Ports, crossings and pads" describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_toggle_reg", "u_spi.response_toggle_reg", "u_tdm.arrival_toggle_reg", "u_tdm.g_load_sync[*].u_sync.d_reg"]
reason = "toggle handshakes of the SPI and TDM crossings, each received by a two-stage lec_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.*", "u_rst_bclk.*"]
reason = "the chip reset asserts asynchronously and is released through the lec_reset_sync of the clk and bclk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
reason = "the sclk domain has no reset synchronizer because SCLK runs only inside a transaction; rst_n clears the select flag, which is set again only at a spi_cs_n falling edge, so the SCLK side's reset ends at the first spi_cs_n falling edge after rst_n rises, and that release is timed as a recovery check against the first SCLK rising edge"

[[crossing]]
scheme = "other"
from = ["u_spi.selected_reg"]
to = ["u_spi.*"]
reason = "the select flag is set at the spi_cs_n falling edge that starts a transaction and holds until the chip reset; its rise ends the SCLK side's reset and is timed as a recovery check against the first SCLK rising edge"

[[crossing]]
scheme = "reset"
from = ["u_regs.tdm_rst_reg"]
reason = "the TDM reset bit reaches the bclk domain only through its lec_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tdm.arrival_hold_sin[*]_reg", "u_tdm.arrival_hold_rin[*]_reg", "u_tdm.arrival_fresh_reg", "u_tdm.arrival_hold_slot[*]_reg"]
reason = "received bytes and slot number held on the bclk side and taken by the clk side only when the synchronized arrival toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_write_reg", "u_spi.request_wdata[*]_reg", "u_spi.request_addr[*]_reg"]
reason = "an SPI request held on the sclk side and taken by the clk side only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_spi.response_data[*]_reg"]
reason = "read data held on the clk side and loaded into the sclk shift register only after the synchronized response toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_tdm.buffer_sout[*][*]_reg", "u_tdm.buffer_rout[*][*]_reg", "u_tdm.buffer_slot[*][*]_reg"]
reason = "pending Sout and Rout bytes written on the clk side into a holding buffer and read by the bclk side only after the synchronized load toggle changes"

# The select flag's clock, spi_cs_n at SCLK's rate, with SCLK's uncertainty
[[timing.clock]]
name = "spi_cs"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
