source flow/libraries.tcl
read_db $flow_dir/placed.odb
read_constraints

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met1-met4

# CLOCK TREE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup only: this session times the slow corner, and hold waits for a fast-corner session.
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew > $flow_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/cts_endpoints.rpt
report_worst_slack -max > $flow_dir/cts_slack.rpt
report_tns >> $flow_dir/cts_slack.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
