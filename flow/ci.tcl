source flow/libraries.tcl
read_db $flow_dir/placed.odb
set mode $env(MODE)
read_constraints $mode
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# In sleep mode the core and APB clocks are held at 0, so their registers are unclocked by intent and only
# the sleep domain's endpoints are judged.
set checks {-multiple_clock -loops -generated_clocks}
if {$mode ne "sleep"} { lappend checks -no_clock -unconstrained_endpoints }
sta::with_output_to_variable setup [list check_setup -verbose {*}$checks]
if {[string trim $setup] ne ""} {
  puts $setup
  lappend failures "check_setup is not clean"
}

# An output without a delay passes only where a maximum delay bounds it, as scan_out in functional mode.
sta::with_output_to_variable missing [list check_setup -verbose -no_output_delay]
foreach line [split $missing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning} $name]} continue
  sta::with_output_to_variable path [list report_checks -to [get_ports $name] -path_delay max -format end]
  if {![regexp {max_delay|slack} $path] || [regexp {unconstrained|No paths} $path]} {
    lappend failures "$name has neither an output delay nor a maximum delay"
  }
}
# An input without a delay passes only where a maximum delay bounds it, as the asynchronous resets, whose
# delay no clock times. In sleep mode the inputs of the stopped core and APB domains reach only registers
# whose clock is held, and have no delay.
sta::with_output_to_variable missing [list check_setup -verbose -no_input_delay]
foreach line [split $missing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning} $name]} continue
  if {$mode eq "sleep" && ([string match fe_* $name] || [string match dm_* $name] || [string match apb_* $name])} continue
  sta::with_output_to_variable path [list report_checks -from [get_ports $name] -path_delay max -format end]
  if {![regexp {max_delay} $path] || [regexp {unconstrained|No paths} $path]} {
    lappend failures "$name has neither an input delay nor a maximum delay"
  }
}
if {$mode eq "sleep"} {
  sta::with_output_to_variable listed [list check_setup -verbose -unconstrained_endpoints]
  set listed [lmap line [split $listed "\n"] { string trim $line }]
  # Synchronizers of levels and transfers from the stopped domains have no running startpoint in this mode
  foreach pin [concat [all_registers -clock clk_sleep -data_pins] [get_ports {slp_trim* slp_ack}]] {
    set name [get_full_name $pin]
    if {$name in $listed && ![string match *stage1_q*/D $name]} { lappend failures "$name is unconstrained" }
  }
} else {
  sta::with_output_to_variable unconstrained \
    [list report_checks -unconstrained -path_delay max -format end -group_path_count 20]
  if {[regexp {unconstrained} $unconstrained]} {
    puts $unconstrained
    lappend failures "unconstrained endpoints"
  }
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "$name is off the manufacturing grid" }
  foreach {other other_box} $boxes {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "flow-ci: $mode constraints, placement, macros and supplies pass"
