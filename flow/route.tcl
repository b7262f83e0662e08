source flow/libraries.tcl
read_db $flow_dir/cts.odb
read_constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met1-met4

# GLOBAL ROUTE
# The layer adjustments belong here and not before placement, where the placer reads them too and swells
# the cells between the SRAMs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $flow_dir/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# REPORTS
report_worst_slack -max > $flow_dir/route_slack.rpt
report_tns >> $flow_dir/route_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/route_endpoints.rpt

write_db $flow_dir/groute.odb
