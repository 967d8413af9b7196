# Kupa-LEC-64 chip scan shift mode

# Board windows
# Scan data is launched and captured on TCLK rising, valid at most 12 ns and held at least 2 ns after the
# edge at the pins, into 10 pF. The other data pins are driven and strobed by the tester with the same window.
# An output delay is the period less 12 ns less the 1.5 ns setup uncertainty (50 - 12 - 1.5 = 36.5), so that the
# check asks for exactly 12 ns at the pin.

# Clocks
create_clock -name tclk -period 50.0 [get_ports tclk]
set_clock_uncertainty -setup 1.5 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the shift clock
# test_mode high steers every lec_clock_mux to tclk and bypasses the reset synchronizers, and scan_en high
# opens the root clock gates and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks low
# The tester holds clk, tdm_bclk and spi_sclk low while shifting. The partition's view has them as clock pins, and
# test_mode leaves them unused inside it.
set_case_analysis 0 [get_ports {clk tdm_bclk spi_sclk}]

# Hold the chip reset off
# rst_n is held high while shifting, so the asynchronous resets are static in this mode.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports
set_input_delay -clock tclk -max 12.0 [get_ports {scan_in[*]}]
set_input_delay -clock tclk -min 2.0 [get_ports {scan_in[*]}]
set_output_delay -clock tclk -max 36.5 [get_ports {scan_out[*]}]
set_output_delay -clock tclk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {tdm_fsync tdm_rin tdm_sin spi_cs_n spi_mosi}]
set functional_outputs [get_ports {tdm_sout tdm_rout irq_n}]
set_input_delay -clock tclk -max 12.0 $functional_inputs
set_input_delay -clock tclk -min 2.0 $functional_inputs
set_output_delay -clock tclk -max 36.5 $functional_outputs
set_output_delay -clock tclk -min 0.0 $functional_outputs

# Strobe spi_miso on the falling edge
# Its register launches on SCLK falling (SPI mode 0), which is TCLK falling in shift, so the tester strobes it a
# full period after that edge, before the next falling edge, with the same window.
set_output_delay -clock tclk -clock_fall -max 36.5 [get_ports spi_miso]
set_output_delay -clock tclk -clock_fall -min 0.0 [get_ports spi_miso]
