# GLOBAL ROUTE FOR DETAILED ROUTING
# OpenROAD's global router routes the design of the route stage (its DEF, antenna diodes included) with the
# capacity of flow/route_layers.tcl, and writes the guides that detailed routing follows. The clock nets
# arrive routed in detail: the router counts their wires against the capacity and routes the signal nets
# alone. It spends its rounds until no gcell edge is over the adjusted capacity, or until the limit.
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $flow_dir/views/sky130_fd_sc_hd.lef
read_lef $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_def $flow_dir/groute.def

# TIMING
# The route is timing-driven, as the layout tool's own: the 30% of nets with the least slack at the slow
# corner, on the placement's wire estimate, keep their routes while the others make way. With 10% the worst
# path of release 1.1's placement ended 0.11 ns later after the ECO than with 30% (runs/route-trials-13.rst).
# The functional mode is timed, with the built tree.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement
report_worst_slack -max

source flow/route_layers.tcl
file delete -force $flow_dir/guides_congestion.rpt $flow_dir/route.guide
utl::teeStringBegin
global_route -critical_nets_percentage 30 -congestion_report_file $flow_dir/guides_congestion.rpt \
  -congestion_iterations 100 -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# Detailed routing starts only without overflow. ROUTE_OVERFLOW_ALLOWED lets a trial run go on past a few
# edges, and such a run is recorded as one. The congestion report lists the edges over capacity and is
# written only when there are some, so the Total row of the router's final congestion table, which counts
# the tracks over, must be zero exactly when the report is missing, and a missing table stops the flow.
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> tracks_over]} {
  error "global route printed no congestion total"
}
set overflow 0
if {[file exists $flow_dir/guides_congestion.rpt]} {
  set report [open $flow_dir/guides_congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
if {($tracks_over == 0) != ($overflow == 0) || $tracks_over < $overflow} {
  error "global route's table gives $tracks_over tracks over capacity, and its report lists $overflow edges"
}
set allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] ? $::env(ROUTE_OVERFLOW_ALLOWED) : 0}]
puts "route: $overflow gcell edges over capacity, $allowed allowed"
if {$overflow > $allowed} { error "global route left $overflow gcell edges over capacity" }
write_guides $flow_dir/route.guide
