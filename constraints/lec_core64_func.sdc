# lec_core64 functional mode

# Port budgets
# Each budget is the board window at the package pin less the pad and top-level wire delays on the data and
# clock sides and the core's clock insertion budget, with 5% derate on every outside delay. Slow corner figures:
#   input pad (IOPadIn) 0.20 ns, top-level wire 0.10 ns each way, so the clock reaches the core port 0.30 ns late
#   output pad (IOPadOut16mA into 10 pF) 4.30 ns
#   core insertion budget: bclk 3.0 ns, sclk 3.0 ns (clk 3.2 ns, tclk 4.0 ns)
# Delays count from the mean clock arrival at the core's registers:
#   input max  = board max + 1.05 x (0.20 + 0.10) - 0.95 x (0.30 + insertion)
#   input min  = board min + 0.95 x (0.20 + 0.10) - 1.05 x (0.30 + insertion)
#   output max = board output delay + 1.05 x (0.30 + insertion) + 1.05 x (0.10 + 4.30)
#   output min = 0, the board's own hold
# | Interface | Board window | Input max, min | Output max |
# | TDM, bclk insertion 3.0 | in 2 to 12 ns after BCLK rising, out 217.493 ns before BCLK falling | 9.18, -1.18 | 225.58 |
# | SPI, sclk insertion 3.0 | in 2 to 12 ns after SCLK falling, out 11.5 ns before SCLK rising | 9.18, -1.18 | 19.59 |

# Clocks
create_clock -name clk -period 11.0973 [get_ports clk]
create_clock -name bclk -period 488.2813 [get_ports tdm_bclk]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3329 [get_clocks clk]
set_clock_uncertainty -setup 14.6484 [get_clocks bclk]
set_clock_uncertainty -setup 1.5 [get_clocks sclk]

# Select flag clock
# The SPI unit's select flag is set at the falling edge of spi_cs_n, which ends the SCLK side's reset, so its release
# is timed as a recovery check against the next SCLK rising edge. The clock is created on the flag's clock multiplexer
# rather than on the port, since the port also reaches the reset as data and SCLK reaches the multiplexer's test
# input. spi_cs_n changes 2 to 12 ns after SCLK falling at the board and reaches the core through pads and wires like
# SCLK's, which gives 1.97 to 12.03 ns at the core's ports with 5% derate. The late latency adds 0.5 ns for the
# inverter and multiplexer ahead of the pin, which take under 0.3 ns at the slow corner.
create_clock -name spi_cs -period 50.0 -waveform {25.0 50.0} [get_pins u_spi/u_select_mux.u_cell/X]
set_clock_latency -source -early 1.97 [get_clocks spi_cs]
set_clock_latency -source -late 12.53 [get_clocks spi_cs]
set_clock_uncertainty -setup 1.5 [get_clocks spi_cs]

set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the functional clocks
# test_mode low steers every lec_clock_mux to its functional clock, and scan_en low leaves the root clock gates
# to their enables, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Inputs come from the input pads' core-side buffers, outputs drive the output pads' c2p pins (0.04 pF) over
# about 0.1 mm of top-level wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.06 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TDM interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival bclk]
set_input_delay {*}$outside -max 9.18 [get_ports {tdm_fsync tdm_rin tdm_sin}]
set_input_delay {*}$outside -min -1.18 [get_ports {tdm_fsync tdm_rin tdm_sin}]
set_output_delay {*}$outside -clock_fall -max 225.58 [get_ports {tdm_sout tdm_rout}]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports {tdm_sout tdm_rout}]

# SPI interface
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -clock_fall -max 9.18 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$outside -clock_fall -min -1.18 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$outside -max 19.59 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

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
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks bclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks bclk] -to [get_clocks clk]
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks bclk]
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]

# Scan path from the select flag
# The scan chain that holds the select flag passes from it through a lockup latch into the clk tree, and the flag's
# clock opens that latch in this mode. The path carries data only while shifting, so it is bounded like the
# crossings above.
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks spi_cs] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_cs] -to [get_clocks clk]
