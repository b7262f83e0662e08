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
# Outputs of the core and APB domains change in this mode only through an asynchronous reset. They are
# referred to the sleep clock, the only one running, with the sleep ports' budget.
# The scan outputs go the same way, since the chains end on ordinary flops in this mode.
set stopped_outputs [get_ports -filter "direction == output" {fe_* dm_* apb_* scan_out*}]
set_output_delay {*}$outside -min 0.0 $stopped_outputs
set_output_delay {*}$outside -max $half $stopped_outputs

# RESETS
# A core or APB reset during sleep still moves the levels and requests that the sleep unit synchronizes,
# through the asynchronous clears of the stopped domains' flops, so those wires are bounded too. The reset
# inputs carry no input delay, since no clock times an asynchronous reset: the maximum delays bound them.
# rst_core_n reaches the clock controller's levels that the sleep unit follows and the core's transfer ends, bounded
# by a core period as in functional operation
set_max_delay -ignore_clock_latency 13.333 -from [get_ports rst_core_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n reaches the APB transfer ends and the core's flags of it, which mark the status word for sending,
# clear the status sender's arm synchronizer and set the loop link's synchronizer, bounded by an APB period
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_apb_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_apb_n]
# rst_sleep_n is asynchronous, and its wire is bounded by an APB period as in functional operation. It also
# clears the core's two flags of it, which mark the trim for sending, set the reload link's synchronizer,
# clear the trim sender's arm synchronizer and clear the clock controller's copies of run and ready (and,
# from release 1.6, its echo of run, which the sleep unit synchronizes)
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_sleep_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_sleep_n]
