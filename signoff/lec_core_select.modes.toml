# Kupa-LEC core partition: modes and the SPI reset from release 1.5
[[mode]]
name = "func"
sdc = ["constraints/lec_core_select_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lec_core_shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
reason = "the sclk domain has no reset synchronizer because SCLK runs only inside a transaction; rst_n clears the select flag, which is set again only at a spi_cs_n falling edge, so the SCLK side's reset ends at the first spi_cs_n falling edge after rst_n rises, and that release is timed as a recovery check against the first SCLK rising edge"

[[crossing]]
scheme = "other"
from = ["u_spi.selected"]
to = ["u_spi.*"]
reason = "the select flag is set at the spi_cs_n falling edge that starts a transaction and holds until the chip reset; its rise ends the SCLK side's reset and is timed as a recovery check against the first SCLK rising edge"

# The select flag's clock, spi_cs_n at SCLK's rate, with SCLK's uncertainty
[[timing.clock]]
name = "spi_cs"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
