set period [get_property [get_clocks clk_sleep] period]
set outside [at_mean_arrival clk_sleep]
set slp_inputs [get_ports {slp_temp* slp_req}]
set slp_outputs [get_ports {slp_trim* slp_ack}]
set_input_delay {*}$outside -min 0.0 $slp_inputs
set_input_delay {*}$outside -max [expr {0.5 * $period}] $slp_inputs
set_output_delay {*}$outside -min 0.0 $slp_outputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $slp_outputs
