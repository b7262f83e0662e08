# CLOCK PATH
# report_clock_path prints the latest path of a clock from its port to a register or SRAM clock pin, stage
# by stage, in one scene: each cell on the way, its kind, the arrival at its input and its stage delay (the
# cell with the wire behind it). It uses the timing of the session as it stands, derates included. A pattern
# narrows the search to the clock pins whose full names match it. An empty scene is the session's only one.
proc report_clock_path {clock scene {pattern *}} {
  set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
  foreach pin [get_pins -hierarchical */clk0] { lappend pins $pin }
  foreach pin [get_pins -hierarchical */clk1] { lappend pins $pin }
  set pins [lmap pin $pins { expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]} }]
  set arrival_of [list apply {{clock scene pin} {
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    sta::with_output_to_variable text [list report_arrival {*}$scene_option -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return $late }
    return ""
  }} $clock $scene]
  set latest ""
  set late -1.0
  foreach pin $pins {
    set arrival [{*}$arrival_of $pin]
    if {$arrival ne "" && $arrival > $late} {
      set late $arrival
      set latest $pin
    }
  }
  if {$latest eq ""} {
    return "FAIL: no sink of $clock matching $pattern has an arrival in $scene"
  }
  set lines [list [format "clock path %s %s: latest sink %s at %.3f ns" $scene $clock [get_full_name $latest] $late]]

  # Walk back from the sink through each driver to the port.
  set stages {}
  set pin $latest
  while {1} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate direction] eq "input" && [{*}$arrival_of $candidate] ne ""} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    set stages [linsert $stages 0 [list $input [get_property $inst ref_name]]]
    set pin $input
  }
  set previous ""
  foreach stage [concat $stages [list [list $latest sink]]] {
    lassign $stage pin cell
    set arrival [{*}$arrival_of $pin]
    if {$previous ne ""} {
      lassign $previous name kind at
      lappend lines [format "  %-58s %-28s arr %6.3f  stage %5.3f" $name $kind $at [expr {$arrival - $at}]]
    }
    set previous [list [get_full_name $pin] $cell $arrival]
  }
  lassign $previous name kind at
  lappend lines [format "  %-58s %-28s arr %6.3f" $name $kind $at]
  lappend lines "clock path: [llength $stages] cells from the port"
  return [join $lines \n]
}
