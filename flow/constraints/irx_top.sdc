# Bubaque-IRX chip constraints

# Pick the mode and the core period
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period 7.407
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set io_period 50.0
if {$mode eq "shift"} {
  set core_period 50.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# io_clk
create_clock -name io_clk -period $io_period [get_ports io_clk]
set_clock_uncertainty -setup 0.2 [get_clocks io_clk]
set_clock_uncertainty -hold 0.05 [get_clocks io_clk]

# Set on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test pins in each mode
if {$mode eq "shift"} {
  # Scan shift holds test mode for the whole test.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode times the chains alone, with every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Test logic is idle in operation, as the interface specification requires.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Scan shift is off in operation, as the interface specification requires.
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the pins from the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Budget the buses against io_clk at its pin
set sample_bus [get_ports {smp_data[*] smp_tag}]
set_input_delay -clock io_clk -max 20.0 $sample_bus
set_input_delay -clock io_clk -min 2.0 $sample_bus
set result_bus [get_ports {res_data[*] res_valid res_frame}]
set_output_delay -clock io_clk -max 25.0 $result_bus
set_output_delay -clock io_clk -min 0.0 $result_bus

# Budget the scan pins against their chain's clock at its pin, as the buses.
# The tester changes scan_in from 4 ns to 60% of the period after the clock
# edge at the pins. The 4 ns exceed the clock tree's insertion (at most
# 3.5 ns), so the scan inputs need no hold buffers.
set scan_hold 4.0
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set io_chain [get_ports {scan_in[5]}]
set_input_delay -clock core_clk -max [expr {0.6 * $core_period}] $core_chains
set_input_delay -clock core_clk -min $scan_hold $core_chains
set_input_delay -clock io_clk -max [expr {0.6 * $io_period}] $io_chain
set_input_delay -clock io_clk -min $scan_hold $io_chain
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set io_chain_out [get_ports {scan_out[5]}]
set_output_delay -clock core_clk -max [expr {0.4 * $core_period}] $core_chain_outs
set_output_delay -clock core_clk -min 0.0 $core_chain_outs
set_output_delay -clock io_clk -max [expr {0.4 * $io_period}] $io_chain_out
set_output_delay -clock io_clk -min 0.0 $io_chain_out

# Leave the scan enable free in the flow, so that the shift paths get hold repair
if {$mode eq "flow"} {
  set_input_delay -clock core_clk 0.0 [get_ports scan_en]
  # scan_en is held by case analysis in both sign-off modes, so in the flow it
  # only has to reach every scan enable within two periods.
  set_max_delay [expr {2 * $core_period}] -from [get_ports scan_en]
}

# Leave the scan outputs to shift mode
if {$mode ne "shift"} {
  # scan_out is undefined in operation, so only shift mode times it.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Bound the asynchronous reset
# rst_n asserts asynchronously and is released through a synchroniser in each domain.
# Its input delay only names a clock, and its paths get a bound of one core period
# instead of a clocked check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The reset has no hold requirement against either clock.
set_false_path -hold -from [get_ports rst_n]

# Bound the crossings between core_clk and io_clk
# The clocks are asynchronous, and every crossing passes an asynchronous FIFO
# or a synchroniser, so a path only has to arrive within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]
# The same bound holds from io_clk to core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks io_clk] -to [get_clocks core_clk]
# The synchronisers and the FIFO pointers take care of hold across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks io_clk]
# The same holds from io_clk to core_clk.
set_false_path -hold -from [get_clocks io_clk] -to [get_clocks core_clk]
