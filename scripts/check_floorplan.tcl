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

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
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
set planned [expr {[dict get $target macro_area] + [dict get $target cell_area] / [dict get $target target_utilization]}]
if {$core_area < 0.97 * $planned} { miss "core area [format %.0f $core_area] um2 is below the planned [format %.0f $planned]" }
if {abs([um [$core dx]] / [um [$core dy]] - 1.5) > 0.01} { miss "core is not 3:2" }
set start [expr {[dict get $target cell_area] / ($core_area - $macro_area)}]
set placed [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "check: starting utilization %.1f %%, placed %.1f %%" [expr {100 * $start}] [expr {100 * $placed}]]
if {$start > [dict get $target target_utilization] + 0.005} { miss "starting utilization [format %.3f $start] over the target" }
if {$placed > 0.60} { miss "placed utilization [format %.3f $placed] leaves no room for the tree and repair" }

# MACROS
# North row R0 flush with the core top, capture row R0, south row MX flush with the core bottom, all flush east.
set halo [expr {round([dict get $target halo] * $dbu)}]
set row_of {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {u_cap} $name]} {
    set row middle
  } elseif {[$box yMax] == [$core yMax]} {
    set row north
  } elseif {[$box yMin] == [$core yMin]} {
    set row south
  } else {
    miss "$name is flush with neither core edge"
    continue
  }
  dict lappend row_of $row $inst
  set wanted [dict get {north R0 middle R0 south MX} $row]
  if {$orientation ne $wanted} { miss "$name in the $row row is $orientation, not $wanted" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss "$name is not fixed" }
  set top_miss [expr {fmod([um [$box yMax]] - 0.8, 6.9)}]
  if {min(abs($top_miss), 6.9 - abs($top_miss)) > 0.3} { miss "$name top edge is off the 6.9 um grid" }
}
set gap [expr {round([dict get $target column_gap] * $dbu)}]
foreach row {north middle south} {
  if {![dict exists $row_of $row]} { miss "the $row macro row is empty"; continue }
  set boxes [lsort -integer -index 0 [lmap inst [dict get $row_of $row] { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  if {[lindex $boxes end 1] != [$core xMax]} { miss "the $row row is not flush with the east core edge" }
  for {set column 1} {$column < [llength $boxes]} {incr column} {
    set space [expr {[lindex $boxes $column 0] - [lindex $boxes $column-1 1]}]
    if {abs($space - $gap) > 10} { miss "the $row row has a gap of [format %.1f [um $space]] um, not [dict get $target column_gap]" }
  }
  if {[lindex $boxes 0 0] - [$core xMin] < $gap} { miss "the $row row leaves a west strip narrower than a column gap" }
}

# Lanes 0 up to half stand in the north row, the rest in the south row, so the free slots are north-west.
set lane_count 0
foreach inst $macros { if {[regexp {u_lane} [$inst getName]]} { incr lane_count } }
foreach inst $macros {
  if {![regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set wanted [expr {$lane < $lane_count / 2 ? "north" : "south"}]
  if {[dict exists $row_of $wanted] && $inst ni [dict get $row_of $wanted]} { miss "[$inst getName] is not in the $wanted row" }
}
if {[dict exists $row_of middle] && [dict exists $row_of north] && [dict exists $row_of south]} {
  set middle [[lindex [dict get $row_of middle] 0] getBBox]
  if {[$middle yMin] <= [[[lindex [dict get $row_of south] 0] getBBox] yMax]} { miss "no channel B" }
  if {[$middle yMax] >= [[[lindex [dict get $row_of north] 0] getBBox] yMin]} { miss "no channel A" }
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
# Pins on the north and south edges must face a strip, corner or column gap, never a macro along that edge.
set facing(north) {}
set facing(south) {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} { lappend facing(north) [list [$box xMin] [$box xMax]] }
  if {[$box yMin] == [$core yMin]} { lappend facing(south) [list [$box xMin] [$box xMax]] }
}
set die [$block getDieArea]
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
      if {$side in {north south}} {
        foreach span $facing($side) {
          if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} { miss "$name stands over a macro" }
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
