set flow_dir $::env(FLOW_DIR)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/placed.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
proc miss {text} { lappend ::misses $text }
proc um {value} { expr {double($value) / $::dbu} }

set figures [open $flow_dir/floorplan.txt]
while {[gets $figures line] >= 0} { dict set target {*}$line }
close $figures

# LIMITS
set limits [open signoff/barrow_acq.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(\w+)"} $text -> top_layer
regexp {top_supply_layer = "(\w+)"} $text -> top_supply_layer
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $text -> die_limit]} { error "the limits give no die area" }

# OUTLINE AND UTILIZATION
# The core is the formula's area rounded down to whole rows and sites, so starting utilization lies at the
# target or up to one row step above it.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![regexp {tapvpwrvgnd} [$master getName]]} { set cell_area [expr {$cell_area + $area}] }
  }
}
set target_utilization [dict get $target target_utilization]
set planned [expr {[dict get $target macro_area] + [dict get $target cell_area] / $target_utilization}]
set start [expr {[dict get $target cell_area] / ($core_area - $macro_area)}]
set placed [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "check: core %.0f um2 for the formula's %.0f, die %.0f um2 (limit %.0f)" $core_area $planned $die_area $die_limit]
puts [format "check: starting utilization %.2f %%, placed %.1f %%" [expr {100 * $start}] [expr {100 * $placed}]]
if {$die_area > $die_limit} { miss "die area [format %.0f $die_area] um2 is over the limit of $die_limit" }
if {$core_area > $planned} { miss "core area [format %.0f $core_area] um2 is grown over the formula's [format %.0f $planned]" }
if {abs([um [$core dx]] / [um [$core dy]] - 1.5) > 0.01} { miss "core is not 3:2" }
if {$start < $target_utilization || $start > $target_utilization + 0.002} {
  miss "starting utilization [format %.4f $start] is not the target within one row step"
}
# The room for the tree and repair is judged on the placement alone; a filled database leaves none by design.
set filled [llength [lmap inst $cells { expr {[regexp {__fill_} [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$filled} {
  puts "check: placed utilization not judged on a filled database ($filled fill cells)"
} elseif {$placed > 0.60} {
  miss "placed utilization [format %.3f $placed] leaves no room for the tree and repair"
}
foreach side {xMin yMin} far {xMax yMax} {
  if {[um [$core $side]] - [um [$die $side]] < 12.0 || [um [$die $far]] - [um [$core $far]] < 12.0} {
    miss "the pin ring is narrower than 12 um"
  }
}

# MACRO RING
# Three columns and three rows with the centre slot free: the west and east columns flush with the core's
# edges, the outer rows within one grid step of its bottom and top, every top edge on the 6.9 um grid, and
# every macro in its slot and orientation, so that its port-0 corner (clock pin) faces the centre slot.
set halo [expr {round([dict get $target halo] * $dbu)}]
set grid [expr {round(6.9 * $dbu)}]
set xs {}
set ys {}
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend xs [$box xMin] $inst
  dict lappend ys [$box yMin] $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "[$inst getName] is not fixed" }
  set top_miss [expr {([$box yMax] - round(0.8 * $dbu)) % $grid}]
  if {min($top_miss, $grid - $top_miss) > 0.05 * $dbu} { miss "[$inst getName] top edge is off the 6.9 um grid" }
}
# Slot (column, row from the south-west) and orientation of each macro
set slots {
  cap0 {0 0 R180}  cap1 {0 1 MY}  cap2 {0 2 MY}
  lane0 {1 2 R0}  lane1 {2 2 R0}  lane2 {2 1 MX}  lane3 {2 0 MX}  lane4 {1 0 MX}
}
set columns [lsort -integer [dict keys $xs]]
set rows [lsort -integer [dict keys $ys]]
if {[llength $macros] != 8 || [llength $columns] != 3 || [llength $rows] != 3} {
  miss "the macros do not stand in a ring of three columns and three rows"
} else {
  set macro_width [[[lindex $macros 0] getMaster] getWidth]
  set macro_height [[[lindex $macros 0] getMaster] getHeight]
  if {[lindex $columns 0] != [$core xMin]} { miss "the west column is not flush with the core" }
  if {[lindex $columns 2] + $macro_width != [$core xMax]} { miss "the east column is not flush with the core" }
  if {[lindex $rows 0] - [$core yMin] >= $grid} { miss "the bottom row is a grid step or more above the core's edge" }
  if {[$core yMax] - [lindex $rows 2] - $macro_height >= $grid} { miss "the top row is a grid step or more below the core's edge" }
  set inner [list [expr {[lindex $columns 0] + $macro_width}] [expr {[lindex $rows 0] + $macro_height}] \
               [lindex $columns 2] [lindex $rows 2]]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $centre_x && $centre_x < [$box xMax] && [$box yMin] < $centre_y && $centre_y < [$box yMax]} {
      miss "[$inst getName] fills the centre slot"
    }
    set slot [list [lsearch -exact $columns [$box xMin]] [lsearch -exact $rows [$box yMin]]]
    regexp {^u_(cap|lane)\\?\[?(\d+)} [$inst getName] -> kind index
    set planned [dict get $slots "$kind$index"]
    if {$slot ne [lrange $planned 0 1] || [$inst getOrient] ne [lindex $planned 2]} {
      miss "[$inst getName] stands in slot $slot as [$inst getOrient], where the plan has slot [lrange $planned 0 1] as [lindex $planned 2]"
    }
    set pin [[$inst findITerm clk0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set corner_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    set corner_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] : [$box yMax]}]
    lassign $inner x0 y0 x1 y1
    if {$corner_x < $x0 || $corner_x > $x1 || $corner_y < $y0 || $corner_y > $y1} {
      miss "[$inst getName] ([$inst getOrient]) turns its port-0 corner away from the centre slot"
    }
  }
}

# KEEP-OUTS
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set b [$cell getBBox]
    if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} {
      miss "[$cell getName] stands in the halo of [$inst getName]"
    }
  }
}

# PINS
# Every pin faces the mouth of a gap or a channel, never a macro along its edge, since the macros block
# every signal layer.
set die [$block getDieArea]
set edge_reach [expr {$grid + $halo}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^fe_} { set side west }
    {^(dm_|apb_|clk_apb|rst_apb_n)} { set side north }
    {^(slp_|clk_sleep|rst_sleep_n)} { set side east }
    default { set side south }
  }
  if {![llength [$bterm getBPins]]} { miss "$name has no pin" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met2 met3}} { miss "$name pin is on $layer" }
      set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                       [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      if {$found ne $side} { miss "$name is on the $found edge, not $side" }
      foreach inst $macros {
        set m [$inst getBBox]
        set blocked [switch $side {
          west  { expr {[$m xMin] - [$core xMin] < $edge_reach && [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} }
          east  { expr {[$core xMax] - [$m xMax] < $edge_reach && [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} }
          north { expr {[$core yMax] - [$m yMax] < $edge_reach && [$box xMin] < [$m xMax] && [$m xMin] < [$box xMax]} }
          south { expr {[$m yMin] - [$core yMin] < $edge_reach && [$box xMin] < [$m xMax] && [$m xMin] < [$box xMax]} }
        }]
        if {$blocked} { miss "$name faces [$inst getName]" }
      }
    }
  }
}

# CORE CLOCK PIN
# clk_core enters at the south mouth nearest the centre of its register and SRAM clock pins.
proc domain_of {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] in {clk_core clk_apb clk_sleep}} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    set input [expr {[regexp {dlclkp} $master] ? "CLK" : [regexp {mux2} $master] ? "A0" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach cell [concat $cells $macros] {
  set iterm [$cell findITerm [expr {[[$cell getMaster] isBlock] ? "clk0" : "CLK"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[regexp {dlclkp} [[$cell getMaster] getName]]} continue
  if {[domain_of [$iterm getNet]] ne "clk_core"} continue
  set b [$cell getBBox]
  set sum_x [expr {$sum_x + ([$b xMin] + [$b xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$b yMin] + [$b yMax]) / 2.0}]
  incr sinks
}
if {!$sinks} {
  miss "clk_core has no sinks"
} else {
  set sink_x [expr {$sum_x / $sinks}]
  set sink_y [expr {$sum_y / $sinks}]
  set mouths {}
  foreach column [lrange $columns 0 1] next [lrange $columns 1 2] {
    lappend mouths [expr {($column + $macro_width + $next) / 2.0}]
  }
  set pin [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  puts [format "check: %d clk_core sinks centred at (%.0f, %.0f) um, clk_core pin at x %.0f um" $sinks \
          [um $sink_x] [um $sink_y] [um $pin_x]]
  # The two south mouths lie symmetric about the core's middle, where the sinks centre within a few um, so
  # a mouth counts as nearest when it is within 5% of the nearer one's distance.
  set half_gap [expr {0.5 * ([lindex $columns 1] - [lindex $columns 0] - $macro_width)}]
  set nearest [tcl::mathfunc::min {*}[lmap x $mouths { expr {abs($x - $sink_x)} }]]
  set found ""
  foreach x $mouths { if {abs($pin_x - $x) <= $half_gap} { set found $x } }
  if {$found eq ""} {
    miss "clk_core stands in no south mouth"
  } elseif {abs($found - $sink_x) > 1.05 * $nearest} {
    miss "clk_core is not in the south mouth nearest its sinks' centre"
  }

  # TEST PORTS
  # The other south ports stand in clk_core's mouth, beside the test mux that takes clk_scan.
  if {$found ne ""} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(clk_scan|rst_core_n|test_mode|scan_en|scan_in|scan_out)} $name]} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {abs(([$box xMin] + [$box xMax]) / 2.0 - $found) > $half_gap} { miss "$name is not in clk_core's mouth" }
        }
      }
    }
  }
}

# ROUTING LAYERS
set place_script [open flow/place.tcl]
set text [read $place_script]
close $place_script
if {![regexp {set_routing_layers -signal met1-(\w+)} $text -> signal_top] || $signal_top ne $top_layer} {
  miss "signals do not stop at $top_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      # Via stacks leave small landing patches on the layers in between
      if {[$box getDX] < 4 * $dbu && [$box getDY] < 4 * $dbu} continue
      if {$layer ni [list met1 met4 $top_supply_layer]} { miss "supply [$net getName] has a wire on $layer"; break }
      if {$layer eq $top_supply_layer} continue
      foreach inst $macros {
        set m [$inst getBBox]
        if {[$box xMin] < [$m xMax] && [$m xMin] < [$box xMax] && [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} {
          miss "supply [$net getName] crosses [$inst getName] on $layer"
        }
      }
    }
  }
}

# SCAN CHAINS
set scan_flops {}
foreach cell $cells {
  if {[regexp {__sdf} [[$cell getMaster] getName]]} { dict set scan_flops [$cell getName] 0 }
}
# Repair may have put buffers or inverter pairs on the shift path, so each step follows them to the next
# SCD or scan_out, and an odd number of inverters on the way is a miss.
proc shift_loads {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out} [$bterm getName]]} { lappend found [list [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {__[a-z0-9]*(buf|dlygate|inv)[a-z0-9]*_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {[regexp {inv} $master] ? !$inverted : $inverted}]
          }
        }
      }
    }
  }
  return $found
}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set last ""
  set length 0
  while 1 {
    set loads [shift_loads $net]
    set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
    if {[llength $loads] != 1} { miss "chain $chain forks or breaks after $where: [llength $loads] loads"; break }
    lassign [lindex $loads 0] next inverted
    if {$inverted} { miss "chain $chain is inverted after $where" }
    if {$next eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $next]} { miss "chain $chain ends on $next"; break }
    set name [$next getName]
    if {[dict exists $scan_flops $name] && [dict get $scan_flops $name]} { miss "$name is in two chains"; break }
    dict set scan_flops $name 1
    if {$last ne "" && [regexp {^(.*)stage1_q} [$last getName] -> prefix] && ![string match "${prefix}stage2_q*" $name]} {
      miss "[$last getName] feeds $name, not its second stage"
    }
    dict set domains [domain_of [[$next findITerm CLK] getNet]] 1
    set last $next
    set net [[$next findITerm Q] getNet]
    incr length
  }
  if {$last ne "" && [regexp {stage1_q} [$last getName]]} { miss "chain $chain ends on a synchronizer's first stage" }
  if {[dict size $domains] != 1} { miss "chain $chain spans the domains [dict keys $domains]" }
  puts "check: chain $chain has $length flops in [dict keys $domains]"
}
dict for {name used} $scan_flops { if {!$used} { miss "$name is in no chain" } }

foreach text $misses { puts "MISS: $text" }
if {[llength $misses]} { exit 1 }
puts "check: floorplan, pins, layers and scan chains hold"
