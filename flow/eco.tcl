source flow/libraries.tcl
read_fast_libraries
read_db $flow_dir/routed.odb
set ::clock_tree_built 1
read_scenes {func shift}

set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EXTRACTION
# Each scene reads its own extraction: the kit's maximum rules at the slow corner, the minimum ones at the
# fast corner. The shift scenes share them.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_scenes {stem} {
  global rules flow_dir
  foreach {role corner} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$corner.calibre
    write_spef $flow_dir/$stem.$role.spef
  }
  foreach {scene role} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene $flow_dir/$stem.$role.spef
  }
}
proc report_stage {stem} {
  global flow_dir
  set report [open $flow_dir/$stem.rpt w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      sta::with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end]
      set slacks [lmap {line slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
      puts $report [format "%-10s %-4s worst slack %.3f ns" $scene $delay [tcl::mathfunc::min {*}$slacks]]
    }
  }
  close $report
  report_tns -max >> $flow_dir/$stem.rpt
  report_tns -min >> $flow_dir/$stem.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/$stem.rpt
  foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $flow_dir/$stem.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $flow_dir/$stem.rpt
  }
}
extract_scenes eco_before
report_stage eco_before

# ECO
# Repairs on the extracted routes, then new and resized cells are placed and routed incrementally. Cells
# that were not touched stay locked, so that only the new ones move. Sign-off read slews up to 0.97 ns
# against the 0.75 ns limit on nets that this extraction had within it, so slew and load keep 30% and 20%
# in hand, except on the SRAM pins, whose limit is already far tighter.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
}
global_route -start_incremental
source flow/test_clock.tcl
set balance [balance_test_clock]
source flow/clock_leaves.tcl
split_slow_leaves 0.21
# test_mode and scan_en are held constant in every mode, so the timer gives their nets no slew at all,
# while sign-off holds them to the slew limit too (0.97 ns on the scan_en tree of the layout of f52e012).
# Their case analysis is lifted for the repair of slew and load only.
set test_controls [get_ports {test_mode scan_en}]
foreach scene {slow fast shift_slow shift_fast} {
  set_mode $scene
  unset_case_analysis $test_controls
}
set_mode slow
repair_design -case_ports -slew_margin 30 -cap_margin 20 -spare_tight_limits
foreach {scene value} {slow 0 fast 0 shift_slow 1 shift_fast 1} {
  set_mode $scene
  set_case_analysis $value $test_controls
}
set_mode slow
source flow/slow_loads.tcl
set resized [size_up_slow_drivers 0.6]
puts "eco: [llength $resized] drivers of slow loads sized up"
set standing [lmap inst $standing { expr {[lsearch -exact $resized $inst] < 0 ? $inst : [continue]} }]
repair_timing -setup
repair_timing -hold -hold_margin 0.05
foreach inst $standing { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64

# FURTHER ROUNDS
# The new routes of the repaired nets can take back part of the gain: on release 1.1's placement with the
# clock nets routed first, the repair reached +0.085 ns on its own estimate and the extraction after it
# read -0.14 ns. On the extraction of the new routes, setup and hold are repaired again while the slow
# corner's setup is still missed, up to two more rounds, and again only new and resized cells move.
for {set round 1} {$round <= 2} {incr round} {
  extract_scenes eco_round
  set_mode slow
  sta::with_output_to_variable text { report_worst_slack -max -digits 3 }
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> worst]} { error "no worst slack after ECO round $round" }
  puts "eco: worst setup slack at ss $worst ns after round $round"
  if {$worst >= 0} { break }
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
  }
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
  foreach inst $standing { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64
}

# ANTENNAS
# Sign-off checks the antenna rules on the final wires, which rerouted long nets can break again after the
# check of the route stage. Each round repairs and routes again until the check is clean.
set round 0
while {[set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]] > 0} {
  if {[incr round] > 3} { error "$antennas nets still break the antenna rules after three rounds of repair" }
  puts "eco: $antennas nets break the antenna rules, repair round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]
if {$antennas > 0} { error "$antennas nets break the antenna rules after fill" }

# The database and DEF are written before the last extraction, which drops the router's patches.
write_db $flow_dir/final/barrow_acq.odb
write_def $flow_dir/final/barrow_acq.def

extract_scenes eco_after
report_stage eco_after
report_clock_latency -scenes slow > $flow_dir/eco_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/eco_latency.rpt
report_design_area >> $flow_dir/eco_after.rpt
set report [open $flow_dir/eco_after.rpt a]
puts $report [join $balance \n]
close $report
