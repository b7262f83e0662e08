source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/routed.odb
set ::clock_tree_built 1
read_scenes

set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EXTRACTION
# Each scene reads its own extraction: the kit's maximum rules at the slow corner, the minimum ones at the
# fast corner.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_scenes {stem} {
  global rules flow_dir
  foreach {scene corner} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$corner.calibre
    write_spef $flow_dir/$stem.$scene.spef
  }
  foreach scene {slow fast} { read_spef -corner $scene $flow_dir/$stem.$scene.spef }
}
proc report_stage {stem} {
  global flow_dir
  report_worst_slack -max > $flow_dir/$stem.rpt
  report_tns -max >> $flow_dir/$stem.rpt
  report_worst_slack -min >> $flow_dir/$stem.rpt
  report_tns -min >> $flow_dir/$stem.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/$stem.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $flow_dir/$stem.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $flow_dir/$stem.rpt
}
extract_scenes eco_before
report_stage eco_before

# ECO
# Repairs on the extracted routes, then new and resized cells are placed and routed incrementally. Cells
# that were not touched stay locked, so that only the new ones move.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
foreach inst $standing { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64

# FILL
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/eco_antenna.rpt

# The database and DEF are written before the last extraction, which drops the router's patches.
write_db $flow_dir/final/barrow_acq.odb
write_def $flow_dir/final/barrow_acq.def

extract_scenes eco_after
report_stage eco_after
report_clock_latency -scenes slow > $flow_dir/eco_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/eco_latency.rpt
report_design_area >> $flow_dir/eco_after.rpt
