source flow/libraries.tcl

read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $flow_dir/views/sky130_fd_sc_hd.lef
read_lef $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $flow_dir/synth.v
link_design barrow_acq
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS AND CELL AREA
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set cell_area 0.0
set lanes {}
set captures {}
set channel_a_area 0.0
set channel_b_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $macro_master} {
    if {[regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      lappend lanes [list $lane $inst]
    } elseif {[regexp {u_cap\[?(\d+)} $name -> index]} {
      lappend captures [list $index $inst]
    } else {
      error "macro $name is neither a lane nor a capture memory"
    }
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set lane_area($lane) [expr {[info exists lane_area($lane)] ? $lane_area($lane) + $area : $area}]
  } elseif {[regexp {^u_cap} $name]} {
    set channel_b_area [expr {$channel_b_area + $area}]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set captures [lsort -integer -index 0 $captures]
set lane_count [llength $lanes]
set macro_count [expr {$lane_count + [llength $captures]}]
if {[llength $captures] != 3 || $lane_count < 4 || $lane_count > 7} {
  error "expected 3 capture macros and 4 to 7 lane macros, found [llength $captures] and $lane_count"
}

# The north row takes the lower half of the lanes and leaves its free slots at the north-west corner, under
# the APB and demodulator pins. The south row takes the rest.
set north_count [expr {$lane_count / 2}]
set north_lanes [lrange $lanes 0 $north_count-1]
set south_lanes [lrange $lanes $north_count end]
foreach entry $lanes {
  set lane [lindex $entry 0]
  set area [expr {[info exists lane_area($lane)] ? $lane_area($lane) : 0.0}]
  if {$lane < $north_count} {
    set channel_a_area [expr {$channel_a_area + $area}]
  } else {
    set channel_b_area [expr {$channel_b_area + $area}]
  }
}

# OUTLINE
set macro [[lindex $lanes 0 1] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set target_utilization 0.45
set core_area [expr {$macro_area + $cell_area / $target_utilization}]

# Columns of macros leave a gap for the address and control pins on their west edges, and every macro keeps
# a halo free of rows. The west strip serves the west-edge pins of the first column as a gap does the others.
set column_gap 60.0
set halo 10.0
set west_strip_least $column_gap
set widest_row [tcl::mathfunc::max $north_count 3 [llength $south_lanes]]
set row_width [expr {$widest_row * $macro_width + ($widest_row - 1) * $column_gap}]

# The formula's outline (549 rows) left 65 to 840 gcell edges over capacity at global route, in channel A
# or B depending on where the placer put the lanes. The core is grown by one step of the row grid below,
# to 554 rows, which left the fewest (10). The next step, 559 rows, came out worse.
set growth 1.009
set core_area [expr {$growth * $core_area}]
puts "floorplan: core area grown by [format %.3f $growth] over the formula, since the formula's outline overflows at global route"
set core_width [expr {sqrt(1.5 * $core_area)}]
if {$core_width < $row_width + $west_strip_least} {
  puts "floorplan: the widest macro row sets the width, not the utilization"
  set core_width [expr {$row_width + $west_strip_least}]
  set core_area [expr {$core_width * $core_width / 1.5}]
}

# Macro top edges sit 0.8 um above a multiple of 6.9 um, which the router needs over SRAM columns. The
# south row stands on the core's bottom edge and the north row is flush with its top, so both the core's
# bottom row and its row count are picked: the height nearest to 3:2 at the core area, with the lowest
# bottom row that puts both top edges on that grid. The width then gives the area.
set site_width 0.46
set row_height 2.72
set grid 6.9
set grid_offset 0.8
set pin_margin 12.0
proc grid_miss {y} {
  set miss [expr {fmod($y - $::grid_offset, $::grid)}]
  return [expr {min(abs($miss), abs($::grid - abs($miss)))}]
}
set core_x [expr {$site_width * ceil($pin_margin / $site_width)}]
set wanted_rows [expr {sqrt($core_area / 1.5) / $row_height}]
set best {}
for {set bottom [expr {int(ceil($pin_margin / $row_height))}]} {$bottom * $row_height < $pin_margin + 10 * $grid} {incr bottom} {
  set y [expr {$bottom * $row_height}]
  if {[grid_miss [expr {$y + $macro_height}]] > 0.25} continue
  for {set rows [expr {int($wanted_rows) - 20}]} {$rows <= int($wanted_rows) + 20} {incr rows} {
    if {[grid_miss [expr {$y + $rows * $row_height}]] > 0.25} continue
    set miss [expr {abs($rows - $wanted_rows)}]
    if {![llength $best] || $miss < [lindex $best 0] - 1e-6} { set best [list $miss $y $rows] }
  }
}
if {![llength $best]} { error "no row count puts both macro rows on the 6.9 um grid" }
lassign $best -> core_y rows
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(max($core_area / $core_height, $row_width + $west_strip_least) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_right + $core_x}]
set die_height [expr {$core_top + $pin_margin}]

initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_tracks

# CHANNELS
# Channel B takes the port-0 pins of the capture row and the south row, channel A those of the north row,
# whose lanes can also spread into the free north-west corner. The height is split 2:1 to match. Channel B
# is rounded up so that the middle row's top edge also meets the 6.9 um grid.
set channels [expr {$core_height - 3 * $macro_height}]
set channel_b [expr {2.0 * $channels / 3}]
set channel_b [expr {$grid * ceil(($channel_b + fmod($macro_height, $grid)) / $grid) - fmod($macro_height, $grid)}]
set channel_a [expr {$channels - $channel_b}]
set south_top [expr {$core_y + $macro_height}]
set middle_y [expr {$south_top + $channel_b}]
set middle_top [expr {$middle_y + $macro_height}]
set north_y [expr {$core_top - $macro_height}]

puts "floorplan: standard cells [format %.0f $cell_area] um2, macros $macro_count x [format %.0f [expr {$macro_width * $macro_height}]] um2"
puts "floorplan: core area ([format %.0f $macro_area] + [format %.0f $cell_area] / $target_utilization) x $growth = [format %.0f $core_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "floorplan: starting utilization [format %.1f [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]] %"
puts "floorplan: channel A [format %.1f $channel_a] um for [format %.0f $channel_a_area] um2, channel B [format %.1f $channel_b] um for [format %.0f $channel_b_area] um2"

# MACRO PLACEMENT
# Each row is flush with the east core edge and runs west in name order. The north row and the capture row
# stand upright (R0), with port 0 on their south edges; the south row is mirrored (MX) to face north.
proc place_row {entries y orientation} {
  global core_right macro_width column_gap dbu
  set count [llength $entries]
  set column 0
  foreach entry $entries {
    set x [expr {$core_right - ($count - $column) * $macro_width - ($count - 1 - $column) * $column_gap}]
    set x [expr {0.005 * round($x / 0.005)}]
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr column
  }
  return [expr {$core_right - $count * $macro_width - ($count - 1) * $column_gap}]
}
set north_west [place_row $north_lanes $north_y R0]
set middle_west [place_row $captures $middle_y R0]
set south_west [place_row $south_lanes $core_y MX]
set west_strip [expr {min($north_west, $middle_west, $south_west) - $core_x}]
puts "floorplan: west strip [format %.1f $west_strip] um, column gaps $column_gap um, north-west corner [format %.1f [expr {$north_west - $core_x}]] um wide"

set figures [open $flow_dir/floorplan.txt w]
foreach name {cell_area macro_area core_area target_utilization growth core_width core_height west_strip column_gap
              channel_a channel_b halo} {
  puts $figures "$name [set $name]"
}
close $figures

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 14

# The gaps between macro columns carry the wires to the west-edge pins, so the placer keeps logic out of them.
foreach entries [list $north_lanes $captures $south_lanes] {
  foreach entry [lrange $entries 1 end] {
    set box [[lindex $entry 1] getBBox]
    set x1 [expr {[$box xMin] - round($halo * $dbu)}]
    set x0 [expr {$x1 - round(($column_gap - 2 * $halo) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
  }
}

# CHANNEL MOUTH
# The broadcast to the north lanes and their results to the peak unit pass the west end of channel A, where
# it opens into the free corner, so the placer keeps logic out of its first 200 um. At 100 um the edges
# over capacity gathered just past the blockage.
set mouth 200.0
set x0 [expr {round($north_west * $dbu)}]
set blockage [odb::dbBlockage_create $block $x0 [expr {round($middle_top * $dbu)}] \
                [expr {$x0 + round($mouth * $dbu)}] [expr {round($north_y * $dbu)}]]
$blockage setSoft

# PINS
set_io_pin_constraint -region left:* -pin_names [get_ports {fe_*}]
set_io_pin_constraint -region top:[expr {$core_x + 5}]-[expr {$north_west - $halo}] \
  -pin_names [get_ports {dm_* apb_* clk_apb rst_apb_n}]
set_io_pin_constraint -region bottom:[expr {$core_x + 5}]-[expr {$south_west - $halo}] \
  -pin_names [get_ports {clk_scan rst_core_n test_mode scan_en scan_in* scan_out*}]

# The core clock enters at the foot of the south row's column gap nearest the middle of the core, which
# takes about 700 um of wire, and a repeater, off the root of its tree.
set middle [expr {($core_x + $core_right) / 2}]
set gap_x {}
set edges [lsort -real [lmap entry $south_lanes { expr {[[[lindex $entry 1] getBBox] xMin] / double($dbu)} }]]
foreach edge [lrange $edges 1 end] {
  set x [expr {$edge - $column_gap / 2}]
  if {$gap_x eq "" || abs($x - $middle) < abs($gap_x - $middle)} { set gap_x $x }
}
set_io_pin_constraint -region bottom:[expr {$gap_x - 5}]-[expr {$gap_x + 5}] -pin_names [get_ports clk_core]
set_io_pin_constraint -region right:[expr {$middle_top + $halo}]-[expr {$north_y - $halo}] \
  -pin_names [get_ports {slp_* clk_sleep rst_sleep_n}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 15 -min_distance 1 -min_distance_in_tracks

# POWER
source flow/pdn.tcl

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
