# DENSITY BY REGION
# The regions follow the macros: the west strip, the two channels between the macro rows, and the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [$core xMax]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  dict set rows [$box yMin] [$box yMax]
}
set bottoms [lsort -integer [dict keys $rows]]
set regions [list west [list [$core xMin] [$core yMin] $west [$core yMax]]]
set names {B A}
for {set row 0} {$row < [llength $bottoms] - 1} {incr row} {
  set top [dict get $rows [lindex $bottoms $row]]
  lappend regions "channel [lindex $names $row]" [list $west $top [$core xMax] [lindex $bottoms $row+1]]
}
lappend regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}
set row_boxes [lmap row [$block getRows] { set b [$row getBBox]; list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }]
set report [open $flow_dir/place_density.rpt w]
foreach {name box} $regions {
  set free 0.0
  foreach row $row_boxes { set free [expr {$free + [overlap $box $row]}] }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set used [expr {$used + [overlap $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]}]
  }
  set line [format "%-10s %6.1f %%  of %8.0f um2 of rows" $name [expr {$free > 0 ? 100 * $used / $free : 0}] \
              [expr {$free / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]]
  puts "density: $line"
  puts $report $line
}
close $report
