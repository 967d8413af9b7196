# Kupa-LEC-64 chip functional mode

# Board windows
# Port delays are taken at the package pins, against the clock at its own pin, exactly as the board states them:
# data valid at most 12 ns and held at least 2 ns after the launching edge, into 10 pF.
# An output delay is the capture offset less 12 ns less the capture clock's setup uncertainty, so that the check
# with the uncertainty applied asks for exactly 12 ns at the pin.

# Clocks
create_clock -name clk -period 11.0973 [get_ports clk]
create_clock -name bclk -period 488.2813 [get_ports tdm_bclk]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3329 [get_clocks clk]
set_clock_uncertainty -setup 14.6484 [get_clocks bclk]
set_clock_uncertainty -setup 1.5 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the functional clocks
# test_mode low steers every lec_clock_mux to its functional clock, and scan_en low leaves the root clock gates
# to their enables, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the test clock low
# The board holds tclk low outside test. The partition's view has it as a clock pin, and test_mode leaves it
# unused inside it.
set_case_analysis 0 [get_ports tclk]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TDM interface
# Launched on BCLK rising and captured on BCLK falling at both ends.
set_input_delay -clock bclk -max 12.0 [get_ports {tdm_fsync tdm_rin tdm_sin}]
set_input_delay -clock bclk -min 2.0 [get_ports {tdm_fsync tdm_rin tdm_sin}]
set_output_delay -clock bclk -clock_fall -max 217.493 [get_ports {tdm_sout tdm_rout}]
set_output_delay -clock bclk -clock_fall -min 0.0 [get_ports {tdm_sout tdm_rout}]

# SPI interface
# Mode 0: the host launches on SCLK falling and captures on SCLK rising, 25 ns later.
set_input_delay -clock sclk -clock_fall -max 12.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sclk -clock_fall -min 2.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock sclk -max 11.5 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# Asynchronous reset
# rst_n is released through lec_reset_sync in the clk and bclk domains, and in the sclk domain by the SPI unit's
# select flag at the first spi_cs_n falling edge after it, so its paths are bounded in delay rather than checked
# against any one clock.
set_max_delay 11.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Interrupt output
# irq_n is a level that the host samples without a clock, so only its delay from the register is bounded.
set_max_delay 11.0 -ignore_clock_latency -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]

# Scan ports
# The board holds scan_in low outside test, like test_mode and scan_en. scan_out follows the last flip-flop of
# each chain, which no one reads in this mode, so it is bounded like an asynchronous output.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_max_delay 11.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock crossings
# Every crossing passes a toggle through lec_sync and holds its data until the receiver has taken it, so each
# path is bounded to one clk period instead of being timed against an edge of the other clock.
# The crossings all lie inside the partition, whose Liberty view has no path between two clocks, so the bounds
# are read only where the partition is linked flat.
if {[info exists ::flat_partition] && $::flat_partition} {
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks bclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks bclk] -to [get_clocks clk]
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks bclk]
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]
}
