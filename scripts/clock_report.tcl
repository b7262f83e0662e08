set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set corner $::env(SIGNOFF_CORNER)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8  ;# the constraints set sram to a cell of their own

# TARGETS
# Skew and insertion delay in ns; TARGETS="clock skew insertion ..." overrides them.
set targets {clk_core {0.6 3.5} clk_apb {0.8 4.0} clk_sleep {0.8 4.0}}
if {[info exists ::env(TARGETS)]} {
  foreach {clock skew insertion} $::env(TARGETS) { dict set targets $clock [list $skew $insertion] }
}

# DESIGN AND CORNER
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $flow_dir/views/$sram_master.lef
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $flow_dir/views/${sram_master}_TT_1p8V_25C.lib
read_def $::env(DEF)

set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

# The timer sees the extracted wires only through a SPEF. Without them the tree reads over a nanosecond
# early at ss, so the report stops where most nets are left without parasitics. An unrouted DEF writes no
# SPEF at all, so the last one is removed first rather than read again.
set spef $flow_dir/clock_report_$corner.spef
file delete -force $spef
write_spef $spef
if {![file exists $spef]} {
  puts "FAIL: no parasitics were extracted from $::env(DEF)"
  exit 1
}
read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
set drivers [llength [get_nets *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.1 * $drivers} {
  puts "FAIL: parasitics missing on [expr {[info exists unannotated] ? $unannotated : {all}}] of $drivers nets"
  exit 1
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# STARTING UTILIZATION
# Standard-cell area of the synthesized netlist over the core area that the macros leave free
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist [open $flow_dir/synth.v]
set cell_area 0.0
foreach {line master} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s} [read $netlist]] {
  set cell_area [expr {$cell_area + [get_property [lindex [get_lib_cells */$master] 0] area]}]
}
close $netlist
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY]}]
  }
}
set free [expr {$free / $dbu / $dbu}]
puts [format "utilization %s: %.0f um2 of cells over %.0f um2 free, %.1f %%" $corner $cell_area $free \
        [expr {100 * $cell_area / $free}]]

# CLOCK SINKS
# Every register clock pin and SRAM clock pin of the clock, at the late arrival of its rising edge
proc late_arrivals {clock pins} {
  set arrivals {}
  foreach pin $pins {
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { lappend arrivals $late }
  }
  return $arrivals
}
set sinks {}
foreach clock [dict keys $targets] {
  set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
  foreach pin [get_pins -hierarchical */clk*] {
    if {[get_property [$pin instance] ref_name] eq $sram_master} { lappend pins $pin }
  }
  dict set sinks $clock $pins
}

# DERATE
# Skew, insertion and the targets are judged at the late derate that the constraints set on cells and wires.
# The insertion is printed once more without it, for a top that balances its tree on nominal delays.
set derates {}
set common [open constraints/common.tcl]
foreach {line kind value} [regexp -all -inline -line {^set_timing_derate -late -(cell|net)_delay ([0-9.]+)\s*$} [read $common]] {
  dict set derates $kind $value
}
close $common
if {![dict exists $derates cell] || ![dict exists $derates net]} {
  puts "FAIL: the late derate of the constraints cannot be read from constraints/common.tcl"
  exit 1
}
set late {}
foreach clock [dict keys $targets] { dict set late $clock [late_arrivals $clock [dict get $sinks $clock]] }
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal {}
foreach clock [dict keys $targets] { dict set nominal $clock [late_arrivals $clock [dict get $sinks $clock]] }

set misses 0
puts [format "clock %-14s derate: skew and insert at late %s on cells and %s on nets, nominal without derate" $corner \
        [dict get $derates cell] [dict get $derates net]]
puts [format "clock %-14s %-9s %6s %6s %8s %6s %6s %7s  %s" $corner name sinks skew "(max)" insert "(max)" nominal result]
foreach clock [dict keys $targets] {
  lassign [dict get $targets $clock] skew_limit insertion_limit
  set arrivals [dict get $late $clock]
  if {![llength $arrivals] || ![llength [dict get $nominal $clock]]} {
    puts "FAIL: $clock has no sinks"
    incr misses
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set result miss
    incr misses
  }
  puts [format "clock %-14s %-9s %6d %6.3f %8.3f %6.3f %6.3f %7.3f  %s" $corner $clock [llength $arrivals] $skew $skew_limit \
          $latest $insertion_limit [tcl::mathfunc::max {*}[dict get $nominal $clock]] $result]
}

# The latest path of the core clock, stage by stage, without the derate.
source flow/clock_path.tcl
puts [report_clock_path clk_core ""]

if {$misses} {
  puts "FAIL: $misses clock(s) miss their targets at $corner"
  exit 1
}
puts "clock report: pass at $corner"
