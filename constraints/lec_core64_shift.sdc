# lec_core64 scan shift mode

# Port budgets
# Derived as for the functional mode, with the tclk insertion budget of 4.0 ns at the chain ends:
#   input max  = 12 + 1.05 x (0.20 + 0.10) - 0.95 x (0.30 + 4.0) = 8.23 ns
#   input min  =  2 + 0.95 x (0.20 + 0.10) - 1.05 x (0.30 + 4.0) = -2.23 ns
#   output max = 36.5 + 1.05 x (0.30 + 4.0) + 1.05 x (0.10 + 4.30) = 45.64 ns
#   output min = 0, the board's own hold
# A scan input is captured on the edge that launches it, so its first stage needs 2.23 ns of hold delay
# beyond the hold uncertainty.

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

# Hold the chip reset off
# rst_n is held high while shifting, so the asynchronous resets are static in this mode.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.06 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set_input_delay {*}$outside -max 8.23 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -2.23 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 45.64 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives and strobes every other data pin in step with TCLK, with the scan pins' budget.
set functional_inputs [get_ports {tdm_fsync tdm_rin tdm_sin spi_cs_n spi_mosi}]
set functional_outputs [get_ports {tdm_sout tdm_rout irq_n}]
set_input_delay {*}$outside -max 8.23 $functional_inputs
set_input_delay {*}$outside -min -2.23 $functional_inputs
set_output_delay {*}$outside -max 45.64 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Strobe spi_miso on the falling edge
# Its register launches on SCLK falling (SPI mode 0), which is TCLK falling in shift, so the tester strobes it a
# full period after that edge, before the next falling edge, with the same budget.
set_output_delay {*}$outside -clock_fall -max 45.64 [get_ports spi_miso]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports spi_miso]
