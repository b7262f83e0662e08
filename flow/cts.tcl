source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/placed.odb
read_scenes

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met1-met4

# The wire values alone put the tree's latency 1.5 ns under what extraction found on the routed tree, so
# estimates follow the kit's maximum extraction rules from here on.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# CLOCK TREE
# No -max_skew: bounding it makes the builder balance the sleep gate's own clock pin against the registers,
# which put 0.3 ns on every sink of clk_core.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -apply_ndr none

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement
report_clock_latency -scenes slow > $flow_dir/cts_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/cts_latency.rpt

# REPAIR
# Setup is repaired at the slow scene and hold at the fast one, with 0.1 ns of hold kept in hand for the
# difference between these estimates and extracted wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_latency -scenes slow > $flow_dir/cts_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/cts_latency.rpt
report_clock_skew -scenes slow > $flow_dir/cts_skew.rpt
report_clock_skew -scenes fast >> $flow_dir/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $flow_dir/cts_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $flow_dir/cts_endpoints.rpt
report_worst_slack -max > $flow_dir/cts_slack.rpt
report_tns -max >> $flow_dir/cts_slack.rpt
report_worst_slack -min >> $flow_dir/cts_slack.rpt
report_tns -min >> $flow_dir/cts_slack.rpt
report_design_area >> $flow_dir/cts_slack.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
