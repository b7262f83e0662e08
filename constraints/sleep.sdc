set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk_sleep -period 30517.578 [get_ports clk_sleep]
set_clock_uncertainty -setup 915.527 [get_clocks clk_sleep]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sleep]

# STOPPED CLOCKS
# The core clock is stopped while the core is parked
set_case_analysis 0 [get_ports clk_core]
# The host stops the APB clock in sleep
set_case_analysis 0 [get_ports clk_apb]

# TEST CONTROLS
# test_mode low selects the functional clocks at the test muxes and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every flop on its functional input and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in only matters while scan_en is high, so it is held here like scan_en
set_case_analysis 0 [get_ports scan_in*]
# The tester keeps the scan clock low outside test
set_case_analysis 0 [get_ports clk_scan]

source $constraints/common.tcl
source /opt/signoff/sdc.tcl

# SLEEP UNIT
source $constraints/sleep_ports.tcl

# STOPPED DOMAINS
# Ports of the core and APB domains get delays without a clock, so that nothing is timed from or to them here
set_input_delay 0.0 [get_ports -filter "direction == input" {fe_* dm_* apb_* rst_core_n rst_apb_n}]
set_output_delay 0.0 [get_ports -filter "direction == output" {fe_* dm_* apb_* scan_out*}]

# RESETS
set_input_delay 0.0 [get_ports rst_sleep_n]
# rst_sleep_n is asynchronous, and its wire is bounded by an APB period as in functional operation
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_sleep_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_sleep_n]

# SCAN OUTPUTS
# The tester reads scan_out in shift mode only, where it is timed on clk_scan
set_false_path -to [get_ports scan_out*]
