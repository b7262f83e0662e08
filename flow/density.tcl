# DENSITY BY REGION
# The regions follow the macro ring: the centre between the west and east columns and the outer rows, the
# channels' west and east arms, the gaps north and south of the centre, and the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set xs [$box xMin] [$box xMax]
  dict set ys [$box yMin] [$box yMax]
}
lassign [lsort -integer [dict keys $xs]] west middle east
lassign [lsort -integer [dict keys $ys]] south center north
set west_edge [dict get $xs $west]
set south_edge [dict get $ys $south]
set regions [list \
  centre [list $west_edge $south_edge $east $north] \
  "west arms" [list [$core xMin] $south_edge $west_edge $north] \
  "east arms" [list $east $south_edge [$core xMax] $north] \
  "north gaps" [list $west_edge $north $east [$core yMax]] \
  "south gaps" [list $west_edge [$core yMin] $east $south_edge] \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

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
