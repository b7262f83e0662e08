set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set corner $::env(SIGNOFF_CORNER)
set side $::env(COMPARE_SIDE)
set out $flow_dir/views_out
set figures $flow_dir/compare_layout_$corner.txt
set_thread_count $::env(NUM_THREADS)

# Both sides are timed on the same plain constraints: every data port at delay 0 against each functional
# clock, the clocks asynchronous to each other, no driving cell and the output load of the port budgets.
# The project's constraints would bring reference pins inside the block, which the model does not have.
set clocks {clk_core 13.333 clk_apb 40.0 clk_sleep 30517.578}
proc constrain {} {
  global clocks
  foreach {clock period} $clocks { create_clock -name $clock -period $period [get_ports $clock] }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk_core -group clk_apb -group clk_sleep
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in* clk_scan}]
  # No hold check applies to an asynchronous reset input, as in the project's constraints
  set_false_path -hold -from [get_ports rst_*]
  set_load 0.010 [all_outputs]
  foreach {clock period} $clocks {
    set_input_delay 0.0 -clock $clock -add_delay [ports input]
    set_output_delay 0.0 -clock $clock -add_delay [ports output]
  }
}
proc ports {direction} {
  set found {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_name $port]
    if {[string match clk_* $name] || [string match scan_* $name] || $name eq "test_mode"} continue
    lappend found $port
  }
  return $found
}

# FIGURES
# {name figure} of each port: worst setup and hold slack from an input, latest and earliest arrival at an
# output, and each clock's insertion
proc measure {} {
  set found {}
  foreach port [ports input] {
    set name [get_name $port]
    foreach {side figure} {max setup min hold} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends]} { dict set found "$figure $name" [get_property [lindex $ends 0] slack] }
    }
  }
  foreach port [ports output] {
    set name [get_name $port]
    foreach {side figure} {max late_output min early_output} {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends]} { dict set found "$figure $name" [get_property [lindex $ends 0] arrival] }
    }
  }
  return $found
}

if {$side eq "design"} {
  # DESIGN
  # The full layout with this corner's extraction and the mode's derates, as the model was written
  set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $flow_dir/final/barrow_acq.odb
  read_spef $out/barrow_acq_$corner.spef
  set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
  set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -late -cell_delay [dict get {slow 1.95 typical 1.10 fast 1.10} $role] $sram
  set_timing_derate -late -cell_check [dict get {slow 1.95 typical 1.10 fast 1.10} $role] $sram
  set_timing_derate -early -cell_delay [dict get {slow 0.90 typical 0.90 fast 0.64} $role] $sram
  constrain
  set found [measure]

  # Insertion: earliest and latest arrival of each clock's rising edge at its registers and macros
  foreach {clock period} $clocks {
    set early {}
    set late {}
    foreach pin [get_pins -hierarchical *] {
      if {![get_property $pin is_register_clock]} continue
      if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
      sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
        lappend early $min
        lappend late $max
      }
    }
    if {[llength $late]} {
      dict set found "min_insertion $clock" [tcl::mathfunc::min {*}$early]
      dict set found "max_insertion $clock" [tcl::mathfunc::max {*}$late]
    }
  }
  set file [open $figures w]
  dict for {key value} $found { puts $file "$key $value" }
  close $file
  puts "liberty compare: [dict size $found] figures of the layout at $corner"
  exit
}

# MODEL
# A wrapper joins every port of the model to a port of its own, from the routed netlist's port list
set netlist [open $out/barrow_acq.v]
set text [read $netlist]
close $netlist
set wrapper [open $flow_dir/compare_top.v w]
set names [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $text]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $text]
set ports [lmap {line name} $names { set name }]
puts $wrapper "module compare_top ([join $ports {, }]);"
foreach line $declarations { puts $wrapper $line }
puts $wrapper "  barrow_acq u_block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $out/barrow_acq_$corner.lib
read_verilog $flow_dir/compare_top.v
link_design compare_top
constrain
set model [measure]

# Insertion from the model's clock-tree arcs at an ideal clock edge (first index, rising)
set liberty [open $out/barrow_acq_$corner.lib]
set text [read $liberty]
close $liberty
foreach {clock period} $clocks {
  set at [string first "pin(\"$clock\")" $text]
  if {$at < 0} continue
  set body [string range $text $at [string first "pin(" $text [expr {$at + 5}]]]
  foreach type {min max} {
    set pattern [string cat {timing_type : } $type {_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {[regexp $pattern $body -> value]} {
      dict set model "${type}_insertion $clock" $value
    }
  }
}

# COMPARISON
if {![file readable $figures]} {
  puts "liberty-compare: FAIL (no figures of the layout at $corner in $figures)"
  exit 1
}
set design {}
set file [open $figures]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+) (-?[0-9.eE+-]+)$} $line -> figure name value] || ![string is double $value]} {
    puts "liberty-compare: FAIL (cannot read '$line' in $figures)"
    exit 1
  }
  dict set design "$figure $name" $value
}
close $file

set unread {}
set largest {}
foreach key [lsort [lsort -unique [concat [dict keys $design] [dict keys $model]]]] {
  if {![dict exists $design $key] || ![dict exists $model $key]} {
    lappend unread "$key ([expr {[dict exists $design $key] ? "model" : "layout"}] has none)"
    continue
  }
  set figure [lindex $key 0]
  set difference [expr {[dict get $model $key] - [dict get $design $key]}]
  puts [format "%-13s %-18s layout %9.3f  model %9.3f  difference %7.3f" $figure [lindex $key 1] \
          [dict get $design $key] [dict get $model $key] $difference]
  if {![dict exists $largest $figure] || abs($difference) > abs([lindex [dict get $largest $figure] 0])} {
    dict set largest $figure [list $difference [lindex $key 1]]
  }
}
foreach figure {setup hold late_output early_output min_insertion max_insertion} {
  if {![dict exists $largest $figure]} {
    lappend unread "$figure (no port has it)"
    continue
  }
  lassign [dict get $largest $figure] difference port
  puts [format "largest %-13s %s %7.3f ns at %s" $figure $corner $difference $port]
}
if {[llength $unread]} {
  foreach line [lrange $unread 0 19] { puts "  unread: $line" }
  puts "liberty-compare: FAIL ([llength $unread] figures cannot be read at $corner)"
  exit 1
}
set worst [lindex [lsort -real -decreasing [lmap {figure entry} $largest { expr {abs([lindex $entry 0])} }]] 0]
puts [format "liberty-compare: PASS (%s, largest difference %.3f ns)" $corner $worst]
