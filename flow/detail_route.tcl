source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_scenes {func shift}

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
source flow/route_layers.tcl

# GUIDES
# The clock nets keep the wires of the route stage. The signal nets follow the guides of OpenROAD's global
# route (flow/guides.tcl), which take the place of those that the route stage's own global route left in
# the database.
read_guides $flow_dir/route.guide

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/route_antenna.rpt

write_db $flow_dir/routed.odb
write_def $flow_dir/routed.def
