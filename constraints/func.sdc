set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
create_clock -name clk_sleep -period 30517.578 [get_ports clk_sleep]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_apb]
set_clock_uncertainty -setup 915.527 [get_clocks clk_sleep]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# test_mode low selects the functional clocks at the test muxes and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every flop on its functional input and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in only matters while scan_en is high, so it is held here like scan_en
set_case_analysis 0 [get_ports scan_in*]
# The tester keeps the scan clock low in functional operation
set_case_analysis 0 [get_ports clk_scan]

source $constraints/common.tcl
source /opt/signoff/sdc.tcl

# FRONT END
set outside [at_mean_arrival clk_core]
set fe_inputs [get_ports {fe_i* fe_q* fe_valid}]
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_input_delay {*}$outside -max 8.7 $fe_inputs
set_output_delay {*}$outside -min 0.0 [get_ports fe_gain*]
set_output_delay {*}$outside -max 8.7 [get_ports fe_gain*]

# DEMODULATOR
set dm_inputs [get_ports {dm_peak_ready dm_pilot_valid dm_pilot_data*}]
set dm_outputs [get_ports {dm_peak_valid dm_peak_data* dm_pilot_ready}]
set_input_delay {*}$outside -min 0.0 $dm_inputs
set_input_delay {*}$outside -max 6.0 $dm_inputs
set_output_delay {*}$outside -min 0.0 $dm_outputs
set_output_delay {*}$outside -max 6.0 $dm_outputs

# APB
set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_input_delay {*}$outside -max 20.0 $apb_inputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
set_output_delay {*}$outside -max 20.0 $apb_outputs

# SLEEP UNIT
source $constraints/sleep_ports.tcl

# RESETS
# The reset inputs carry no input delay: an asynchronous reset has no clock to be timed against, and the
# maximum delays below bound each one from its port.
# rst_core_n is asynchronous and reaches the core reset synchronizer and the APB domain's flag for it, so its
# wire is bounded by a core period
set_max_delay -ignore_clock_latency 13.333 -from [get_ports rst_core_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n reaches the APB reset synchronizer and the core's two flags of it, bounded by an APB period: the
# flags mark the status word for sending, clear the status sender's arm synchronizer and set the loop link's
# synchronizer, and the reset lasts three sleep cycles, so a late clear costs nothing
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_apb_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_apb_n]
# rst_sleep_n reaches the sleep reset synchronizer, the APB domain's flag for it and the core's two flags of
# it, bounded by an APB period since the sleep period says nothing about the wire. The flags mark words for
# sending, set link synchronizers, clear arm synchronizers and clear the clock controller's copies of run and
# ready (and, from release 1.6, its echo of run, which the sleep unit synchronizes), and each of these also
# sees the reset through the sleep unit's levels
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_sleep_n]
# No hold check applies to an asynchronous reset input
set_false_path -hold -from [get_ports rst_sleep_n]

# SCAN OUTPUTS
# The tester reads scan_out in shift mode only, where it is timed on clk_scan. Here the chain ends are
# ordinary flops of three domains, so only the wire to the pin is bounded, by the core period.
set_max_delay -ignore_clock_latency 13.333 -to [get_ports scan_out*]
# Nothing outside samples scan_out in functional operation
set_false_path -hold -to [get_ports scan_out*]

# CROSSINGS
# Transfer words and levels between core and APB are held by four-phase handshakes and two-stage
# synchronizers, so only the wire is bounded, by the faster period
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# APB to core words and resets flags, bounded by the faster period as above
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Core to sleep trim words and the levels of the clock controller that the sleep unit follows, bounded by the
# core period
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_core] -to [get_clocks clk_sleep]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sleep]
# Sleep to core reload words and the run level, bounded by the core period
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_sleep] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_sleep] -to [get_clocks clk_core]
# APB to sleep slope writes, bounded by the APB period
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_apb] -to [get_clocks clk_sleep]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_sleep]
# Sleep to APB trim and temperature readback, bounded by the APB period
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_sleep] -to [get_clocks clk_apb]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_sleep] -to [get_clocks clk_apb]
