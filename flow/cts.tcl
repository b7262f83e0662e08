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

# CLOCK GATES AND MUXES
# The placer puts the test muxes and clock gates beside their enable logic. Each is moved to the centre of
# the register and SRAM clock pins behind it, through later gates, so that its tree starts there.
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
proc clock_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [[$iterm getMTerm] getName]
      if {[$master isBlock] || [regexp {^CLK$} $name] && ![regexp {dlclkp} [$master getName]]} {
        lappend pins $iterm
      } elseif {[regexp {(clkbuf|clkinv|buf|inv|dlclkp|mux2)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {!([regexp {dlclkp} $master] || [regexp {u_clkctl\.u_\w+_mux\.} $name])} continue
  set output [expr {[regexp {dlclkp} $master] ? "GCLK" : "X"}]
  set sinks [clock_sinks [[$inst findITerm $output] getNet]]
  if {![llength $sinks]} continue
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($x / [llength $sinks])}]
  set y [expr {round($y / [llength $sinks])}]
  puts [format "cts: %s to (%.0f, %.0f) for %d sinks" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $sinks]]
  $inst setLocation $x $y
}
detailed_placement

# CLOCK TREE
# No -max_skew: bounding it makes the builder balance the sleep gate's own clock pin against the registers,
# which put 0.3 ns on every sink of clk_core.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -apply_ndr none

# The tree builder leaves slow edges at some registers. A round of repair evens them and takes about 30 ps
# off the worst register slew of clk_core.
repair_clock_tree
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again,
# and the shift mode with them.
set ::clock_tree_built 1
read_scenes {func shift}
estimate_parasitics -placement

# TEST CLOCK
source flow/test_clock.tcl
set balance [balance_test_clock]
estimate_parasitics -placement

# REPAIR
# Setup and hold are repaired in all four scenes, with 0.1 ns of hold kept in hand for the difference between
# these estimates and extracted wires. The functional scenes bind setup, and the shift scenes add the hold of
# the scan paths, which the functional constraints never time.
repair_design -case_ports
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
set endpoints [open $flow_dir/cts_endpoints.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    sta::with_output_to_variable text \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format end]
    puts $endpoints "$scene $delay\n$text"
  }
}
close $endpoints
report_worst_slack -max > $flow_dir/cts_slack.rpt
report_tns -max >> $flow_dir/cts_slack.rpt
report_worst_slack -min >> $flow_dir/cts_slack.rpt
report_tns -min >> $flow_dir/cts_slack.rpt
report_design_area >> $flow_dir/cts_slack.rpt
source flow/clock_spread.tcl
report_clock_spread {slow fast} $flow_dir/cts_clock.rpt
set report [open $flow_dir/cts_clock.rpt a]
puts $report [join $balance \n]
close $report

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
