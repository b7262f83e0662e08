set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set corner $::env(SIGNOFF_CORNER)
set mode $::env(REPORT_MODE)
set out $::env(REPORTS)
set_thread_count $::env(NUM_THREADS)

# DESIGN AND CORNER
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $flow_dir/final/barrow_acq.odb

# PARASITICS
# The timer sees the extraction only once it is read back from a SPEF. The scratch file is deleted first,
# so that a failed write never leaves an older layout's wires to be read.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set spef $flow_dir/handoff_$corner.spef
file delete -force $spef
write_spef $spef
read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
set drivers [llength [get_nets *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { set unannotated unknown }

set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set ::SIGNOFF_MODE $mode
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc ns {value} { format %.3f $value }
proc header {file title} {
  global mode corner flow_dir drivers unannotated
  puts $file "$title"
  puts $file "design barrow_acq"
  puts $file "mode $mode"
  puts $file "corner $corner"
  puts $file "layout $flow_dir/final/barrow_acq.odb"
  puts $file "parasitics $drivers nets, $unannotated drivers unannotated"
  puts $file "slack in ns, with the derates of the mode's constraints"
}
proc table {file name columns rows} {
  puts $file ""
  puts $file $name
  puts $file [join $columns "  "]
  foreach row $rows { puts $file [join $row "  "] }
  puts $file "rows [llength $rows]"
}
proc worst {values} {
  if {![llength $values]} { return none }
  ns [tcl::mathfunc::min {*}$values]
}

# ENDS
# {pin {max|min {role slack start start_clock path_delay}}} of the worst path to each of the pins
proc path_ends {pins} {
  set found {}
  if {![llength $pins]} { return $found }
  foreach side {max min} {
    foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [get_property $end startpoint_clock]
      dict set found [get_full_name [get_property $end endpoint]] $side [list [$end check_role] \
        [get_property $end slack] [get_property $end startpoint] \
        [expr {[llength $clock] ? [get_name $clock] : "none"}] [$end is_path_delay]]
    }
  }
  return $found
}

# ASYNCHRONOUS PINS
# Pins of every instance whose cell has a recovery check on them
set async_names {}
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "recovery"} { dict set async_names [get_name $cell] [[$arcs to] name] 1 }
  }
}
set async_pins {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $async_names $cell]} continue
  foreach name [dict keys [dict get $async_names $cell]] {
    lappend async_pins [get_pins -of_objects $inst -filter "name == $name"]
  }
}

# The reset port behind a pin, from the start points of its fan-in. A register among them stands for the
# ports behind its own asynchronous pin, which is how a synchronizer's output is traced to its port.
set reset_ports [lmap port [get_ports rst_*] { get_name $port }]
set reset_of_inst {}
proc reset_of {pin} {
  global reset_ports
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      if {$name in $reset_ports} { lappend names $name }
    } elseif {[get_property $start is_register_clock]} {
      set behind [reset_of_start $start]
      if {$behind ne "none"} { lappend names {*}[split $behind +] }
    }
  }
  if {![llength $names]} { return none }
  join [lsort -unique $names] +
}
proc reset_of_start {start} {
  global reset_of_inst async_names
  if {[get_property $start is_port]} { return [get_full_name $start] }
  set inst [get_property $start instance]
  set key [get_full_name $inst]
  if {![dict exists $reset_of_inst $key]} {
    dict set reset_of_inst $key none
    set cell [get_property $inst ref_name]
    if {[dict exists $async_names $cell]} {
      set name [lindex [dict keys [dict get $async_names $cell]] 0]
      dict set reset_of_inst $key [reset_of [get_pins -of_objects $inst -filter "name == $name"]]
    }
  }
  dict get $reset_of_inst $key
}

# RESET REPORT
set ends [path_ends $async_pins]
set groups {}
set recovery_slack {}
set removal_slack {}
set port_rows {}
set untimed {}
foreach pin $async_pins {
  set name [get_full_name $pin]
  set recovery [expr {[dict exists $ends $name max] ? [dict get $ends $name max] : {}}]
  set removal [expr {[dict exists $ends $name min] ? [dict get $ends $name min] : {}}]
  if {[lindex $recovery 0] ne "recovery" && [lindex $removal 0] ne "removal"} {
    # A pin without a recovery or removal check is either bounded from its port by a maximum delay, or its
    # clock is stopped in this mode
    if {[llength $recovery] && [lindex $recovery 4]} {
      lassign $recovery role slack start
      lappend port_rows [list [reset_of_start $start] [get_full_name $start] $name [ns $slack]]
    } else {
      dict lappend untimed [reset_of $pin] $name
    }
    continue
  }
  set source [expr {[llength $recovery] ? $recovery : $removal}]
  lassign $source role slack start clock
  set reset [reset_of_start $start]
  if {[get_property $start is_port]} {
    set kind [expr {$clock eq "none" ? "port" : "bypass"}]
    set from [get_full_name $start]
  } else {
    set kind synchronizer
    set from [get_full_name [get_property $start instance]]
  }
  set key [list $reset $kind $from $clock]
  dict lappend groups $key $name
  if {[lindex $recovery 0] eq "recovery"} { dict lappend recovery_slack $key [lindex $recovery 1] }
  if {[lindex $removal 0] eq "removal"} { dict lappend removal_slack $key [lindex $removal 1] }
}

# Maximum-delay bounds on the reset ports that end elsewhere, such as at a bypass mux held by test_mode
set pin_names [lmap pin $async_pins { get_full_name $pin }]
foreach end [find_timing_paths -from [get_ports rst_*] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$endpoint in $pin_names || ![$end is_path_delay]} continue
  set start [get_property $end startpoint]
  lappend port_rows [list [get_full_name $start] [get_full_name $start] $endpoint [ns [get_property $end slack]]]
}

set file [open $out/resets_${mode}_$corner.rpt w]
header $file "RESETS"
set rows {}
set totals {}
set total_recovery {}
set total_removal {}
foreach key [lsort [dict keys $groups]] {
  lassign $key reset kind from clock
  set recovery [expr {[dict exists $recovery_slack $key] ? [dict get $recovery_slack $key] : {}}]
  set removal [expr {[dict exists $removal_slack $key] ? [dict get $removal_slack $key] : {}}]
  lappend rows [list $reset $kind $from $clock [llength [dict get $groups $key]] [worst $recovery] [worst $removal]]
  dict lappend total_recovery [list $reset $kind] {*}$recovery
  dict lappend total_removal [list $reset $kind] {*}$removal
  dict incr totals [list $reset $kind] [llength [dict get $groups $key]]
}
table $file "RESET ARCS" {reset path from clock arcs recovery removal} $rows
set rows {}
dict for {key count} $totals {
  lappend rows [list {*}$key $count [worst [dict get $total_recovery $key]] [worst [dict get $total_removal $key]]]
}
table $file "RESET GROUPS" {reset path arcs recovery removal} [lsort $rows]
table $file "PORT BOUNDS" {reset from to max_delay} [lsort $port_rows]
set rows {}
dict for {reset names} $untimed { lappend rows [list $reset [llength $names] "no clock in $mode"] }
table $file "UNTIMED" {reset pins reason} [lsort $rows]

# The project's reset-arc check, quoted as it ran
puts $file ""
puts $file "RESET ARC CHECK"
set check_report [expr {[info exists ::env(RESET_ARCS_REPORT)] ? $::env(RESET_ARCS_REPORT) : ""}]
if {$check_report ne "" && [file readable $check_report]} {
  set check [open $check_report]
  set quoted [regexp -all -inline -line {^(?:check-reset-arcs: .*|\d+ reset synchronizers.*|\s*(?:func|sleep|shift)\s+\d+ reset pins.*)$} [read $check]]
  close $check
  puts $file "source $check_report"
  foreach line $quoted { puts $file "> $line" }
  puts $file "rows [expr {[llength $quoted] + 1}]"
} else {
  puts $file "source none"
  puts $file "rows 0"
}
puts $file "END"
close $file

# CLOCK GATES AND TEST MUXES
# Gates are cells that the library marks as clock gates. A test mux is a multiplexer that drives register
# clock pins, directly or through buffers and gates.
set gates {}
set muxes {}
foreach inst [get_cells *] {
  if {[get_property $inst is_clock_gate]} {
    lappend gates $inst
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} continue
  set function [get_property [get_property [lindex $outputs 0] liberty_port] function]
  if {![regexp {S} $function] || ![regexp {A1} $function]} continue
  foreach sink [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
    if {[get_property $sink is_register_clock] || [get_property [get_property $sink instance] is_clock_gate]} {
      lappend muxes $inst
      break
    }
  }
}

# Pulse-width slack of every clock pin that has a check, worst of high and low
sta::with_output_to_variable text { report_check_types -min_pulse_width -max_count 1000000 -digits 4 }
set pulse {}
foreach {line pin slack} [regexp -all -inline -line {^(\S+) \((?:high|low)\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
  if {![dict exists $pulse $pin] || $slack < [dict get $pulse $pin]} { dict set pulse $pin $slack }
}

set inputs {}
foreach inst [concat $gates $muxes] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend inputs $pin }
  }
}
set gate_ends [path_ends $inputs]

proc gated_row {inst kind} {
  global gate_ends pulse
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set clocks [lsort -unique [lmap clock [get_property $output clocks] { get_name $clock }]]
  set setup {}
  set hold {}
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $gate_ends $name max] && [lindex [dict get $gate_ends $name max] 0] eq "setup"} {
      lappend setup [lindex [dict get $gate_ends $name max] 1]
      lappend pins [get_name $pin]
    }
    if {[dict exists $gate_ends $name min] && [lindex [dict get $gate_ends $name min] 0] eq "hold"} {
      lappend hold [lindex [dict get $gate_ends $name min] 1]
    }
  }
  set held {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} { lappend held "[get_name $pin]=$value" }
  }
  set sinks 0
  set widths {}
  foreach sink [get_fanout -from $output -endpoints_only -flat] {
    set name [get_full_name $sink]
    if {![get_property $sink is_register_clock] && ![dict exists $pulse $name]} continue
    incr sinks
    if {[dict exists $pulse $name]} { lappend widths [dict get $pulse $name] }
  }
  list [get_full_name $inst] $kind [get_property $inst ref_name] [expr {[llength $clocks] ? [join $clocks +] : "none"}] \
    [expr {[llength $pins] ? [join [lsort -unique $pins] +] : "none"}] [worst $setup] [worst $hold] \
    [expr {[llength $held] ? [join $held +] : "none"}] $sinks [llength $widths] [worst $widths]
}

set file [open $out/clock_stops_${mode}_$corner.rpt w]
header $file "CLOCK STOPS"
set rows {}
foreach inst $gates { lappend rows [gated_row $inst gate] }
foreach inst $muxes { lappend rows [gated_row $inst mux] }
table $file "GATING CHECKS" {instance kind cell clock checked setup hold held sinks widths pulse_width} [lsort $rows]

# CROSSINGS
# Every maximum-delay bound between two clocks, by receiving register with its bits together
set crossings {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay]} continue
  set from [get_property $end startpoint_clock]
  set to [get_property $end endpoint_clock]
  if {![llength $from] || ![llength $to] || [get_name $from] eq [get_name $to]} continue
  set endpoint [get_property $end endpoint]
  if {[get_property $endpoint is_port]} continue
  set register [regsub -all {\[\d+\]$} [regsub {\$\S*$} [get_full_name [get_property $endpoint instance]] ""] ""]
  set parts [split $register .]
  set signal [lindex $parts end]
  set owner [join [lrange $parts 0 end-1] .]
  if {[regexp {^u_(\w+)_sync$} [lindex $parts end-1] -> level]} {
    set signal $level
    set owner [join [lrange $parts 0 end-2] .]
  }
  set key [list [get_name $from] [get_name $to] $owner $signal]
  dict lappend crossings $key [get_property $end slack]
}
set rows {}
dict for {key slacks} $crossings { lappend rows [list {*}$key [llength $slacks] [worst $slacks]] }
table $file "CROSSINGS" {from to receiver signal bits max_delay} [lsort $rows]
puts $file "END"
close $file
puts "handoff reports: $mode at $corner written"
