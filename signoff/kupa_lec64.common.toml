# Kupa-LEC-64 chip level: views, modes, board timing and crossings
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kupa_lec64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kupa_lec64_shift.sdc"]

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

# Port timing outside the specification's table: the scan ports in func and the functional pins in shift.
# Each uses the same board figures as its locked neighbours.
[[timing.port]]
name = ["tclk"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "tdm_fsync", "tdm_rin", "tdm_sin"]
modes = ["shift"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["irq_n", "spi_miso", "tdm_rout", "tdm_sout"]
modes = ["shift"]
output_ns = [0.0, 36.5]
load_ff = 10000

[[timing.port]]
name = ["clk", "tdm_bclk", "spi_sclk", "rst_n", "test_mode", "scan_en"]
modes = ["shift"]
driver = "sg13g2_buf_4"
optional = true

# The chip reset reaches the partition, which synchronizes it per domain; its own configuration lists those
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "rst_n passes through its input pad to the partition, where lec_reset_sync releases it in the clk and bclk domains and the select flag releases the sclk domain at the next spi_cs_n falling edge, as signoff/lec_core64.toml lists"

# Output pads' board side
# The pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns) lie below the specification's 10 pF board load, which their delay
# tables reach; the pins are held to those tables' range.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "each output pad drives the 10 pF board load of the specification's board timing, above its Liberty limits and inside its delay tables"
