# Kupa-LEC core partition: modes and the SPI reset of releases 1.0 to 1.4
[[mode]]
name = "func"
sdc = ["constraints/lec_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lec_core_shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
reason = "the sclk domain has no reset synchronizer because SCLK runs only inside a transaction; its flip-flops are reset while rst_n is low or spi_cs_n is high, so the reset ends at spi_cs_n falling or at rst_n rising, whichever comes later; the first is timed as a recovery check against the first SCLK rising edge and the second is bounded in delay"
