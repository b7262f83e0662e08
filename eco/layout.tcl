source flow/libraries.tcl
source flow/scan_chains.tcl
source $::env(ECO_SETTINGS)
read_fast_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_scenes {func shift}

set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $flow_dir/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# EXTRACTION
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
proc worst_slacks {} {
  set result {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      sta::with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end]
      set slacks [lmap {line slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
      lappend result $scene $delay [tcl::mathfunc::min {*}$slacks]
    }
  }
  return $result
}
proc report_stage {stem} {
  global flow_dir
  set report [open $flow_dir/$stem.rpt w]
  foreach {scene delay slack} [worst_slacks] {
    puts $report [format "%-10s %-4s worst slack %.3f ns" $scene $delay $slack]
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

# LEAF SLEWS
# The worst clock slew that each leaf's registers see at ss before the patch, which a new register must
# leave room under.
set_mode slow
set leaf_slews [dict create]
foreach buffer [$block getInsts] {
  if {![regexp {clkbuf} [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm X] getNet]
  if {$output eq "NULL"} continue
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  dict set leaf_slews [$output getName] $worst
}

# NETS OF THE PATCH
# A name from the cone file is a new net, a constant, or a signal that the layout already carries on one or
# more nets (a register output and its buffered copies). Such a signal takes the copy nearest to the pin.
set matches [dict create]
foreach {token candidates} $eco_matches { dict set matches $token $candidates }

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
proc pin_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
      }
    }
  }
  return $best
}
set tie_count 0
set unread_ports {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  if {[$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} { lappend unread_ports [$port getName] }
}
proc resolve {token x y} {
  if {[string match const:* $token]} {
    set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] "${::prefix}tie_$::tie_count"]
    incr ::tie_count
    $tie setLocation $x $y
    set net [new_net "[$tie getName]_net"]
    [$tie findITerm [expr {[string index $token end] eq "1" ? "HI" : "LO"}]] connect $net
    return $net
  }
  if {[string match match:* $token]} {
    set best ""
    set distance 1e12
    foreach name [dict get $::matches $token] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        # an input port that nothing read in the start layout has no net yet
        set port [$::block findBTerm $name]
        if {$port eq "NULL"} { error "eco: net $name of the cone file is not in the layout" }
        set net [odb::dbNet_create $::block $name]
        $port connect $net
      }
      set here [pin_distance $net $x $y]
      if {$here < $distance} { set distance $here; set best $net }
    }
    return $best
  }
  return [new_net $token]
}
proc connect_pin {inst pin token} {
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [resolve $token $x $y]
}

# ROUTE OVERFLOW
# Each incremental global route is held to the settings' allowance of gcell edges over capacity. The router
# marks such edges in the database, so the markers of earlier routes are cleared at each session's start.
proc start_routes {} {
  set category [$::block findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  global_route -start_incremental
}
proc end_routes {} {
  global_route -end_incremental
  set category [$::block findMarkerCategory "Global route"]
  set over [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "eco: incremental global route left $over gcell edges over capacity, $::route_overflow_allowed allowed"
  if {$over} {
    foreach marker [$category getAllMarkers] {
      set box [$marker getBBox]
      puts [format "eco: over capacity at (%.1f, %.1f) to (%.1f, %.1f) um" [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {$over > $::route_overflow_allowed} { error "eco: incremental global route left $over gcell edges over capacity" }
}

# INCREMENTAL EDIT
remove_fillers
start_routes

# New cells of the cones, and the new registers as their scan twins
set twins {dfrtp sdfrtp dfstp sdfstp dfxtp sdfxtp dfrtn sdfrtn}
set added {}
set connections [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  dict set connections $inst $pins
}
set new_flops {}
foreach flop $eco_added {
  lassign $flop name master pins clock
  set peers [dict get $eco_clock_peers $clock]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master -> kind drive]} { error "eco: $master is no register" }
  set twin [$db findMaster "sky130_fd_sc_hd__[dict get $twins $kind]_$drive"]
  set inst [odb::dbInst_create $block $twin $name]
  lappend added $inst
  lappend new_flops [list $inst $peers]
  dict set connections $inst $pins
}

# Changed registers move to their new cones, and what they leave behind may fall dead
set released {}
set changed {}
foreach {name pin token} $eco_changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  lappend released [$iterm getNet]
  lappend changed [list $inst $pin $token]
}

# First places: each new cell at the centre of the placed pins on its nets, repeated so that chains of new
# cells settle between their fixed ends.
proc anchor_points {inst pins} {
  set points {}
  foreach {pin token} $pins {
    if {[string match const:* $token]} continue
    if {[string match match:* $token]} {
      foreach name [lrange [dict get $::matches $token] 0 0] {
        set net [$::block findNet $name]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { lappend points [[$iterm getInst] getLocation] }
        }
      }
      continue
    }
    foreach other [dict keys $::connections] {
      if {$other eq $inst} continue
      if {[lsearch -exact [dict values [dict get $::connections $other]] $token] >= 0} {
        if {[dict exists $::places $other]} { lappend points [dict get $::places $other] }
      }
    }
    foreach item $::changed {
      lassign $item changed_inst changed_pin changed_token
      if {$changed_token eq $token} { lappend points [$changed_inst getLocation] }
    }
  }
  return $points
}
set core [$block getCoreArea]
set places [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set points [anchor_points $inst [dict get $connections $inst]]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points { lassign $point px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
    dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added {
  if {![dict exists $places $inst]} { error "eco: no place found for [$inst getName]" }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Connections, each matched signal from its copy nearest to the pin
foreach inst $added {
  foreach {pin token} [dict get $connections $inst] { connect_pin $inst $pin $token }
}
foreach item $changed {
  lassign $item inst pin token
  connect_pin $inst $pin $token
}
# Inputs that the start layout left unread get a buffer at the port, as every other input has.
set core [$block getCoreArea]
foreach name $unread_ports {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set name "${prefix}input_[string map {[ _ ] {}} $name]"
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_1] $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lappend added $buffer
}

foreach {alias token} $eco_assigns {
  error "eco: the cone file joins $alias to $token, which this script does not handle"
}

# DEAD GATES
# A start cell whose outputs drive nothing any more is removed, and then whatever only it loaded.
set removed {}
set work $released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net getBTerms] ne ""} continue
  set diodes {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__diode} [[[$iterm getInst] getMaster] getName]]} { lappend diodes [$iterm getInst] } else { lappend loads $iterm }
  }
  if {[llength $loads]} continue
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set busy 1 } }
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "eco: [llength $added] cells added, [llength $removed] start cells removed"

# Of the leaves of the nearest registers, the one whose buffer is nearest takes a new register, if its
# registers see at most 0.18 ns of slew at ss and it has fewer than 32 sinks and two new ones. Sign-off holds
# clock pins to 150 ps at tt, which the release's tree kept at 0.21 ns at ss. Leaves chosen by distance alone
# gave 155 to 172 ps at tt where one leaf took four to nine new registers.
set leaf_added [dict create]
proc choose_leaf {inst peers {sinks 1}} {
  lassign [$inst getLocation] x y
  set ranked [lsort -real -index 0 [lmap peer $peers {
    lassign [$peer getLocation] px py
    list [expr {abs($px - $x) + abs($py - $y)}] $peer
  }]]
  set leaves {}
  foreach entry [lrange $ranked 0 999] {
    set leaf [[[lindex $entry 1] findITerm CLK] getNet]
    set name [$leaf getName]
    if {[dict exists $leaves $leaf] || ![dict exists $::leaf_slews $name]} continue
    if {[dict get $::leaf_slews $name] > 0.18} continue
    if {[dict exists $::leaf_added $name] && [dict get $::leaf_added $name] + $sinks > 2} continue
    if {[llength [$leaf getITerms]] - 1 >= 32} continue
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] bx by
        dict set leaves $leaf [expr {abs($bx - $x) + abs($by - $y)}]
      }
    }
  }
  if {![dict size $leaves]} { error "eco: no leaf of the clock of [$inst getName] has room" }
  set leaf [lindex [lsort -real -stride 2 -index 1 $leaves] 0]
  dict incr ::leaf_added [$leaf getName]
  return $leaf
}

# CLOCK LEAVES
# Each new register takes a leaf near its first place, and then moves beside that leaf's registers: the
# slew that sign-off allows leaves no room for a long stub (a register 150 um from its leaf's buffer read
# 149.5 ps at tt, and stubs of 100 to 300 um up to 165 ps).
# The first stage of a new synchronizer goes with its second stage, on the same leaf and in front of it
# in the chain, so that its output drives nothing else.
set first_stages [dict create]
foreach item $new_flops {
  set inst [lindex $item 0]
  if {![regexp {^(.*)\.stage1_q} [$inst getName] -> owner]} continue
  foreach other $new_flops {
    set second [lindex $other 0]
    if {[regexp {^(.*)\.stage2_q} [$second getName] -> other_owner] && $other_owner eq $owner} {
      dict set first_stages $inst $second
    }
  }
}
set flop_leaves [dict create]
foreach item [concat [lmap item $new_flops { expr {[dict exists $first_stages [lindex $item 0]] ? [continue] : $item} }] \
  [lmap item $new_flops { expr {[dict exists $first_stages [lindex $item 0]] ? $item : [continue]} }]] {
  lassign $item inst peers
  if {[dict exists $first_stages $inst]} {
    set leaf [dict get $flop_leaves [dict get $first_stages $inst]]
    dict incr leaf_added [$leaf getName]
  } else {
    set peer_insts [lmap name $peers { set peer [$block findInst $name]; expr {$peer eq "NULL" ? [continue] : $peer} }]
    if {![llength $peer_insts]} { error "eco: no register shares the clock of [$inst getName]" }
    set pair [expr {[lsearch -exact [dict values $first_stages] $inst] >= 0 ? 2 : 1}]
    set leaf [choose_leaf $inst $peer_insts $pair]
  }
  dict set flop_leaves $inst $leaf
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr sinks
  }
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
}

# A tie cell of the cones serves only new registers' constant inputs, which have moved to their leaves, so
# each of its loads takes a tie of its own beside it.
foreach inst $added {
  if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    foreach load [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block [$inst getMaster] "${prefix}tie_$tie_count"]
      incr tie_count
      set net [new_net "[$tie getName]_net"]
      [$tie findITerm [[$iterm getMTerm] getName]] connect $net
      $load disconnect
      $load connect $net
      $tie setLocation {*}[[$load getInst] getLocation]
      $tie setPlacementStatus PLACED
      lappend added $tie
    }
    if {[llength $loads]} { $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation] }
  }
}

# GAP ARMS
# The release held the inner part of each gap between macro columns, north and south of the centre, to a
# low density, since the side pins of two macros and the mouths' routes need its tracks. The settings give
# the arms' depth from the macro row's edge, and new cells are kept out of them while they are legalized.
set arms {}
if {$gap_arm_depth > 0} {
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
  set columns [lsort -integer -unique [lmap box $macros { $box xMin }]]
  set south_top [tcl::mathfunc::min {*}[lmap box $macros { $box yMax }]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box $macros { $box yMin }]]
  set depth [expr {round($gap_arm_depth * [$block getDbUnitsPerMicron])}]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set x0 [tcl::mathfunc::max {*}[lmap box $macros { expr {[$box xMin] == $left ? [$box xMax] : [continue]} }]]
    foreach {y0 y1} [list [expr {$south_top - $depth}] $south_top $north_bottom [expr {$north_bottom + $depth}]] {
      lappend arms [list $x0 $y0 $right $y1]
    }
  }
}
proc legalize {} {
  set blockages [lmap box $::arms { odb::dbBlockage_create $::block {*}$box }]
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# LEGAL PLACES
# Start cells are locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }

# CLOCKS AND SCAN
# A new register takes the leaf chosen for it, and joins a scan chain of its domain in front of the nearest
# flop of that domain that is no synchronizer's second stage.
set scan_flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL" && [lsearch -exact $added $inst] < 0} { lappend scan_flops $inst }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e12
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set here [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$here < $distance} { set distance $here; set best $other }
  }
  return $best
}
set stitched {}
foreach item [concat [lmap item $new_flops { expr {[dict exists $first_stages [lindex $item 0]] ? [continue] : $item} }] \
  [lmap item $new_flops { expr {[dict exists $first_stages [lindex $item 0]] ? $item : [continue]} }]] {
  lassign $item inst peers
  set leaf [dict get $flop_leaves $inst]
  [$inst findITerm CLK] connect $leaf
  set port [clock_port $leaf]
  if {[dict exists $first_stages $inst]} {
    set next [dict get $first_stages $inst]
  } else {
    set domain_flops [lmap flop $scan_flops {
      expr {[regexp {stage2_q} [$flop getName]] || [clock_port [[$flop findITerm CLK] getNet]] ne $port ? [continue] : $flop}
    }]
    set next [nearest $inst $domain_flops]
  }
  set link [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  lassign [$inst getLocation] x y
  set buffer [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  lassign [$buffer getLocation] bx by
  lappend stitched [format "%s before %s (%s), clock from %s at %.0f um, %.3f ns at ss before" [$inst getName] \
    [$next getName] $port [$leaf getName] [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}] [dict get $leaf_slews [$leaf getName]]]
}
foreach line $stitched { puts "eco: scan $line" }

# A synchronizer's first stage may drive its second stage alone, through D and the scan input.
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.stage1_q} [$inst getName] -> owner]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string equal -length [string length $owner.stage2_q] $owner.stage2_q [[$iterm getInst] getName]]} {
      error "eco: [$inst getName] drives [[$iterm getInst] getName] as well as its second stage"
    }
  }
}

# ROUTES OF THE PATCH
end_routes
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64
extract_scenes eco_patch
report_stage eco_patch

# REPAIR
# Slew, setup and hold are repaired on the extraction of the new routes, in rounds while any is missed.
# Start cells are neither sized nor moved, and only the nets of the patch may take buffers: left free,
# the repair also buffered about 150 nets of release 1.1 that its own margins caught and sign-off had
# passed.
set held_cells {}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set patch 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_places [[$iterm getInst] getName]]} { set patch 1; break }
  }
  if {!$patch} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets of the start layout held from repair"
for {set round 1} {$round <= 3} {incr round} {
  set missed 0
  foreach {scene delay slack} [worst_slacks] { if {$slack < 0} { set missed 1 } }
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  if {[regexp {VIOLATED} $text]} { set missed 1 }
  if {!$missed} break
  puts "eco: repair round $round"
  set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
  start_routes
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
  foreach inst $standing { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  legalize
  foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  end_routes
  detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64
  extract_scenes eco_round
}

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# ANTENNAS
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

# START CELLS KEPT
# Every start cell that is still there stands where it stood, with its master; the removed ones are
# listed for the sign-off configuration.
set moved 0
set gone {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[regexp {^FILLER_} $name] || [lsearch -exact $removed $name] >= 0} { lappend gone $name; continue }
    error "eco: start cell $name vanished"
  }
  lassign $place x y master
  if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [list $x $y $master]} {
    puts "eco: start cell $name moved or changed"
    incr moved
  }
}
if {$moved} { error "eco: $moved start cells moved or changed" }
set listing [open $flow_dir/eco_removed.txt w]
foreach name [lsort $removed] { puts $listing $name }
close $listing
set listing [open $flow_dir/eco_added_flops.txt w]
foreach item $new_flops { puts $listing [[lindex $item 0] getName] }
close $listing

write_db $flow_dir/final/barrow_acq.odb
write_def $flow_dir/final/barrow_acq.def

extract_scenes eco_after
report_stage eco_after
report_clock_latency -scenes slow > $flow_dir/eco_latency.rpt
report_clock_latency -scenes fast >> $flow_dir/eco_latency.rpt
report_design_area >> $flow_dir/eco_after.rpt

# FROZEN EXCEPTIONS
# The sign-off configuration's [frozen] table, for comparison with the committed one.
set listing [open $flow_dir/frozen.toml w]
puts $listing "# Written by the ECO stage (eco/layout.tcl) from $start_name; make $frozen_target compares it."
puts $listing {[frozen]}
puts $listing "start = \"$start_def\""
puts $listing {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $listing "except = \["
puts $listing "  # start cells of the changed registers' old cones that drove nothing once those registers took their new cones"
foreach name [lsort $removed] { puts $listing "  \"[string map {\\ \\\\} $name]\"," }
if {[llength $new_flops]} {
  puts $listing "  # $added_reason"
  foreach item $new_flops { puts $listing "  \"[string map {\\ \\\\} [[lindex $item 0] getName]]\"," }
}
puts $listing "\]"
puts $listing "reason = \"$frozen_reason\""
close $listing
