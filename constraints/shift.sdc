set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# TEST CONTROLS
# test_mode high puts every domain on clk_scan and passes the reset ports around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high shifts the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the tester clocks every domain
set_case_analysis 0 [get_ports {clk_core clk_apb clk_sleep}]

source $constraints/common.tcl
source /opt/signoff/sdc.tcl

# SCAN PORTS
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]

# RESETS
# The tester drives the resets on clk_scan, so recovery and removal through the bypass are timed. Like the
# functional ports below they get a quarter of the period, since through the bypass a reset also reaches the
# data inputs of the second synchronizers behind the partner flags.
set resets [get_ports {rst_core_n rst_apb_n rst_sleep_n}]
set_input_delay {*}$outside -min 0.0 $resets
set_input_delay {*}$outside -max 10.0 $resets

# FUNCTIONAL PORTS
# The tester drives and samples every other port on clk_scan as well, with a quarter of the period outside
set data_inputs [get_ports -filter "direction == input" {fe_* dm_* apb_* slp_*}]
set data_outputs [get_ports -filter "direction == output" {fe_* dm_* apb_* slp_*}]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max 10.0 $data_inputs
set_output_delay {*}$outside -min 0.0 $data_outputs
set_output_delay {*}$outside -max 10.0 $data_outputs
