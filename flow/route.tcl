source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_scenes {func shift}

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE FOR THE REPAIRS AND THE CLOCK
# The layout tool's own global route serves the parasitic estimate, the antenna repair and the clock nets'
# detailed routes of this stage. Its signal routes are not the ones that detailed routing follows: its
# rounds against overflow end as soon as every edge over the adjusted capacity still has free tracks, even
# where more rounds were asked for, and on release 1.1's placement that left 8 edges over (6 to 23 over
# placer seeds 1 to 6), all beside the middle row's macro corners. OpenROAD's global router, on the same
# placement and capacity, goes on until none is left, so it routes the signal nets' guides in a stage of
# its own (flow/guides.tcl), and the count here is only printed.
source flow/route_layers.tcl
file delete -force $flow_dir/route_congestion.rpt
global_route -congestion_report_file $flow_dir/route_congestion.rpt -congestion_iterations 100 -allow_congestion \
  -verbose
set own_overflow 0
if {[file exists $flow_dir/route_congestion.rpt]} {
  set report [open $flow_dir/route_congestion.rpt]
  set own_overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "route: the repairs' global route has $own_overflow gcell edges over capacity (not gated)"

estimate_parasitics -global_routing
report_worst_slack -max > $flow_dir/groute_slack.rpt
report_tns -max >> $flow_dir/groute_slack.rpt
report_worst_slack -min >> $flow_dir/groute_slack.rpt
report_tns -min >> $flow_dir/groute_slack.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# CLOCK NETS FIRST
# The clock nets are routed in detail here, first and on this route's guides, and only their wires are kept.
# OpenROAD's global router then routes the signal nets around them and leaves them as they are. When it
# routed the clock nets too, some clock trunks made way round full gcells: on release 1.1's placement one of
# lane 1's history trunks grew by 216 um, and the core clock's insertion at ss by 66 ps, past 3.5 ns
# (runs/route-trials-13.rst). The antennas of the clock nets are mended with the others' after detailed
# routing.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] } }
detailed_route -output_drc $flow_dir/clock_route_drc.rpt -droute_end_iter 64 -verbose 1 -skip_antennas \
  -first_nets $clock_nets
set cut 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr cut
}
puts "route: [llength $clock_nets] clock nets keep their wires, $cut signal nets are routed again"
write_db $flow_dir/groute.odb
write_def $flow_dir/groute.def
