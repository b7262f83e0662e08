source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_scenes {func shift}

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The layer adjustments belong here and not before placement, where the placer reads them too and swells
# the cells between the SRAMs. met1 keeps the platform's 0.2: at 0.45 the lanes' datapaths overflowed its
# horizontal tracks, with met3 already nearly full.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
file delete -force $flow_dir/route_congestion.rpt
utl::teeStringBegin
global_route -congestion_report_file $flow_dir/route_congestion.rpt -congestion_iterations 100 -allow_congestion \
  -verbose
set route_log [utl::teeStringEnd]

# Detailed routing starts only without overflow. ROUTE_OVERFLOW_ALLOWED lets a trial run go on past a few
# edges, and such a run is recorded as one. The congestion report lists the edges over capacity and is
# written only when there are some, so the Total row of the router's final congestion table, which counts
# the tracks over, must be zero exactly when the report is missing, and a missing table stops the flow.
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> tracks_over]} {
  error "global route printed no congestion total"
}
set overflow 0
if {[file exists $flow_dir/route_congestion.rpt]} {
  set report [open $flow_dir/route_congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
if {($tracks_over == 0) != ($overflow == 0) || $tracks_over < $overflow} {
  error "global route's table gives $tracks_over tracks over capacity, and its report lists $overflow edges"
}
set allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] ? $::env(ROUTE_OVERFLOW_ALLOWED) : 0}]
puts "route: $overflow gcell edges over capacity, $allowed allowed"
if {$overflow > $allowed} { error "global route left $overflow gcell edges over capacity" }

estimate_parasitics -global_routing
report_worst_slack -max > $flow_dir/groute_slack.rpt
report_tns -max >> $flow_dir/groute_slack.rpt
report_worst_slack -min >> $flow_dir/groute_slack.rpt
report_tns -min >> $flow_dir/groute_slack.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
write_db $flow_dir/groute.odb
# A trial judged at global route stops here.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) eq "1"} { exit }

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/route_antenna.rpt

write_db $flow_dir/routed.odb
write_def $flow_dir/routed.def
