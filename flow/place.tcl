source flow/libraries.tcl
read_db $flow_dir/scan.odb
read_constraints

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdly*}

# SRAM READ REGISTERS
# Read data settles only after the falling edge, so each dout0 register stands right beside its pin, in
# the first three rows past the halo, and is fixed before the placer and repair can move it or buffer the
# net. Port 0 faces down in R0 and MY, and up in MX and R180. The rows alternate so that neighbouring
# pins closer than a flop's width do not collide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(5.0 * $dbu)}]
set rows_at {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set edge [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [list [[$iterm getBBox] xMin] $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    set iterm [lindex $entry 1]
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { set register [$load getInst] }
    }
    if {$register eq ""} continue
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set step [expr {$index % 3 + 1}]
    if {[$macro getOrient] in {R0 MY}} {
      set candidates [lsort -integer -decreasing [dict keys $rows_at]]
      set limit [expr {[$edge yMin] - $halo}]
      set rows_past [lmap y $candidates { expr {$y + round(2.72 * $dbu) <= $limit ? $y : [continue]} }]
    } else {
      set candidates [lsort -integer [dict keys $rows_at]]
      set limit [expr {[$edge yMax] + $halo}]
      set rows_past [lmap y $candidates { expr {$y >= $limit ? $y : [continue]} }]
    }
    set y [lindex $rows_past [expr {$step - 1}]]
    set row [lindex [dict get $rows_at $y] 0]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + $site * round(double(([$pin xMin] + [$pin xMax]) / 2 - $width / 2 - $origin) / $site)}]
    set free 0
    while {!$free} {
      set free 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 && $x0 < $x + $width} { set free 0; set x [expr {$x + $site}]; break }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend read_registers $register
    incr index
  }
}
puts "place: [llength $read_registers] SRAM read registers fixed beside their pins"

# GLOBAL PLACEMENT
# The placer makes room for wires where global routes crowd, and aims them at 90% of capacity: at 100% the
# crossings of the macro ring ended one or two tracks over. The overflow that remains and the clock tree's
# depth move with each draw of the placer's seed: over seeds 1 to 6, 6 to 23 edges stay over capacity,
# and seed 1 keeps the core clock's insertion (run records route-7 and cts-6).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PLACE_SEED draws another placement for a trial; the flow's own is 1.
set seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -density 0.55 -routability_target_rc_metric 0.9 -random_seed $seed

# The blockages that held the gaps and crossings served global placement only. A DEF cannot state a soft
# blockage with a density limit, so they go before anything is written.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS AGAIN
# The chains from the quick placement of the scan stage leave links of 300 um and more where this placement
# moved their flops apart, and a band that meets a macro jumps across it; those links crossed the gaps
# beside the middle row's macros, where global route runs short. Stitched again here, before any repair,
# each chain takes its flops in nearest order (flow/scan_chains.tcl).
source flow/scan_chains.tcl
restitch_chains $block

# PORT BUFFERS
# buffer_ports leaves out the inputs that the functional constraints hold by case analysis, so the test
# controls, the scan inputs and the scan clock get a buffer each by hand.
buffer_ports
foreach port [get_ports {test_mode scan_en scan_in* clk_scan}] {
  set name [get_name $port]
  set cell [expr {$name eq "clk_scan" ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_4"}]
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $cell \
                -buffer_name [regsub -all {\W} "port_$name" _] -net_name [regsub -all {\W} "port_$name" _]]
  set_dont_touch $buffer
}

# The timing-driven placement buffers some input nets on its own and leaves its buffers deep in the core:
# on release 1.5's first release build all ten slp_temp buffers stood 480 to 960 um from their pins, and the
# constraints' driver reached slp_temp[8]'s buffer with a slew of 0.80 ns against the 0.75 ns limit. Each
# buffer that an input port drives alone is moved beside its pin, and the repair below splits the wire
# behind it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

# REPAIR
# Nets of ports under case analysis keep all their loads unless asked, which left scan_en without a tree.
estimate_parasitics -placement
repair_design -case_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt

# DETAILED PLACEMENT
detailed_placement
improve_placement
foreach register $read_registers { $register setPlacementStatus PLACED }
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > $flow_dir/place_paths.rpt
report_worst_slack -max > $flow_dir/place_slack.rpt
report_tns >> $flow_dir/place_slack.rpt
report_design_area >> $flow_dir/place_slack.rpt
source flow/density.tcl

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
