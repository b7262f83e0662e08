set period [get_property [get_clocks clk_sleep] period]
set outside [at_mean_arrival clk_sleep]
# half the period, rounded up to 0.1 ns
set half [expr {ceil(5.0 * $period) / 10.0}]
set slp_inputs [get_ports {slp_temp* slp_req}]
set slp_outputs [get_ports {slp_trim* slp_ack}]
set_input_delay {*}$outside -min 0.0 $slp_inputs
set_input_delay {*}$outside -max $half $slp_inputs
set_output_delay {*}$outside -min 0.0 $slp_outputs
set_output_delay {*}$outside -max $half $slp_outputs
