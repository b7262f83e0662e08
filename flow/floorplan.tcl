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
}
set lanes [lsort -integer -index 0 $lanes]
set captures [lsort -integer -index 0 $captures]
set lane_count [llength $lanes]
set macro_count [expr {$lane_count + [llength $captures]}]
# OUTLINE
# The core is the formula's area at 3:2, rounded down to whole rows and sites, so starting utilization is
# 45% within those steps. The die adds the pin ring, and the core's corner stands on the site and row grid,
# where the floorplan would otherwise snap it and lose a row.
set macro [[lindex $lanes 0 1] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set target_utilization 0.45
set core_area [expr {$macro_area + $cell_area / $target_utilization}]
set site_width 0.46
set row_height 2.72
set pin_ring 12.4
set core_x [expr {$site_width * ceil($pin_ring / $site_width)}]
set core_y [expr {$row_height * ceil($pin_ring / $row_height)}]
proc outline {area} {
  set rows [expr {int(sqrt($area / 1.5) / $::row_height)}]
  set core_height [expr {$rows * $::row_height}]
  set sites [expr {int($area / $core_height / $::site_width)}]
  set core_width [expr {$sites * $::site_width}]
  set die_width [expr {$core_width + 2 * $::core_x}]
  set die_height [expr {$::core_y + $core_height + $::pin_ring}]
  return [list $core_width $core_height $die_width $die_height]
}
# The die stays within the specification's limit. Where the formula's core would take it past, the core
# shrinks in steps of 100 um2 until the die fits, and starting utilization rises above the target by less
# than one row step.
set limits [open signoff/barrow_acq.limits.toml]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_limit]} { error "the limits give no die area" }
close $limits
set fitted_area $core_area
lassign [outline $fitted_area] core_width core_height die_width die_height
while {$die_width * $die_height > $die_limit} {
  set fitted_area [expr {$fitted_area - 100.0}]
  lassign [outline $fitted_area] core_width core_height die_width die_height
}
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set halo 5.0

initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_tracks

# MACRO RING
# Three columns and three rows with the centre slot free. Each macro's port-0 corner (clock, select, write
# enable and upper address on its west edge, data and lower address on its bottom edge, in R0) faces one
# of the four corners of the centre slot. The captures take the west column, next to the intake.
if {[llength $captures] != 3 || $lane_count != 5} {
  error "the ring has slots for 3 capture and 5 lane macros, found [llength $captures] and $lane_count"
}

# A macro's top edge sits 0.8 um above a multiple of 6.9 um, which the router needs over SRAM columns, so
# each row moves inside the core by less than one grid step. The bottom row takes the lowest such place,
# the top row the highest, and the middle row the lower of the two that split the rest most evenly: the
# north channel also takes the APB and demodulator wires from the north pins, and its crossings were the
# ones over capacity.
set grid 6.9
set grid_offset 0.8
proc grid_top {y direction} {
  set steps [expr {($y - $::grid_offset) / $::grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$steps * $::grid + $::grid_offset}]
}
set south_top [grid_top [expr {$core_y + $macro_height}] up]
set north_top [grid_top $core_top down]
set north_y [expr {$north_top - $macro_height}]
set middle_top [grid_top [expr {($south_top + $north_y + $macro_height) / 2.0}] down]
set middle_y [expr {$middle_top - $macro_height}]
set south_y [expr {$south_top - $macro_height}]
set channel_south [expr {$middle_y - $south_top}]
set channel_north [expr {$north_y - $middle_top}]

proc on_site {x} { expr {$::core_x + $::site_width * round(($x - $::core_x) / $::site_width)} }
set west_x $core_x
set middle_x [on_site [expr {($core_x + $core_right - $macro_width) / 2.0}]]
set east_x [expr {$core_x + $site_width * floor(($core_right - $macro_width - $core_x) / $site_width)}]
set gap_west [expr {$middle_x - $west_x - $macro_width}]
set gap_east [expr {$east_x - $middle_x - $macro_width}]

set ring [list \
  [lindex $captures 0 1] $west_x $south_y R180 \
  [lindex $captures 1 1] $west_x $middle_y MY \
  [lindex $captures 2 1] $west_x $north_y MY \
  [lindex $lanes 0 1] $middle_x $north_y R0 \
  [lindex $lanes 1 1] $east_x $north_y R0 \
  [lindex $lanes 2 1] $east_x $middle_y MX \
  [lindex $lanes 3 1] $east_x $south_y MX \
  [lindex $lanes 4 1] $middle_x $south_y MX]
foreach {inst x y orientation} $ring {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

puts "floorplan: standard cells [format %.0f $cell_area] um2, macros $macro_count x [format %.0f [expr {$macro_width * $macro_height}]] um2"
puts "floorplan: core area [format %.0f $macro_area] + [format %.0f $cell_area] / $target_utilization = [format %.0f $core_area] um2, [format %.0f $fitted_area] um2 within the die limit"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($rows rows, $sites sites), ratio [format %.3f [expr {$core_width / $core_height}]]"
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f [expr {$die_width * $die_height}]] um2"
puts "floorplan: starting utilization [format %.2f [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]] %"
puts "floorplan: gaps [format %.2f $gap_west] and [format %.2f $gap_east] um, channels [format %.2f $channel_south] and [format %.2f $channel_north] um"
puts "floorplan: macro rows at [format %.2f $south_y], [format %.2f $middle_y] and [format %.2f $north_y] um"

set figures [open $flow_dir/floorplan.txt w]
foreach name {cell_area macro_area core_area target_utilization core_width core_height die_width die_height
              gap_west gap_east channel_south channel_north halo} {
  puts $figures "$name [set $name]"
}
close $figures

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 14

set west_gap_x0 [expr {$west_x + $macro_width + $halo}]
set west_gap_x1 [expr {$middle_x - $halo}]
set east_gap_x0 [expr {$middle_x + $macro_width + $halo}]
set east_gap_x1 [expr {$east_x - $halo}]
set south_channel_y0 [expr {$south_top + $halo}]
set south_channel_y1 [expr {$middle_y - $halo}]

# GAP ARMS
# The inner 200 um of each gap north and south of the centre hold the side pins of two macros, and lane
# logic that the placer spread there left the gaps over capacity at global route. The placer fills them to
# 15% at most.
set south_arm [list [expr {$south_top + $halo - 200.0}] [expr {$south_top + $halo}]]
set north_arm [list [expr {$north_y - $halo}] [expr {$north_y - $halo + 200.0}]]
foreach {x gap} [list $west_gap_x0 $gap_west $east_gap_x0 $gap_east] {
  set x1 [expr {$x + $gap - 2 * $halo}]
  foreach {y0 y1} [concat $south_arm $north_arm] {
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity 15
  }
}

# PINS
# Every pin stands at the mouth of a gap or a channel, since the macros block all signal layers.
set_io_pin_constraint -region left:$south_channel_y0-$south_channel_y1 -pin_names [get_ports {fe_*}]
set_io_pin_constraint -region top:$west_gap_x0-$west_gap_x1 -pin_names [get_ports {apb_* clk_apb rst_apb_n}]
set_io_pin_constraint -region top:$east_gap_x0-$east_gap_x1 -pin_names [get_ports {dm_*}]
set_io_pin_constraint -region right:$south_channel_y0-$south_channel_y1 -pin_names [get_ports {slp_* clk_sleep rst_sleep_n}]
set_io_pin_constraint -region bottom:$west_gap_x0-$west_gap_x1 \
  -pin_names [get_ports {clk_scan rst_core_n test_mode scan_en scan_in* scan_out*}]

# The core clock enters at the middle of the west gap's south mouth, the edge point nearest the centre of
# its sinks that a channel reaches: on release 1.1 they centre at x 1,131 um, 386 um from this mouth and
# 396 um from the east gap's.
set clock_x [expr {($west_gap_x0 + $west_gap_x1) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}] -pin_names [get_ports clk_core]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 15 -min_distance 1 -min_distance_in_tracks

# POWER
source flow/pdn.tcl

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
