# ROOT GATE PADDING
# The tree builder balances the trees behind the core's root gates with buffers between the test mux and
# each gate, and on the routed layout those buffers overshoot: the latest branch of release 1.1 ran through
# two of them (0.60 ns). trim_root_padding times each gate's tree as it stands and takes the bound, the
# latest sink that no trim can make earlier (the deepest gate's tree hung on the mux itself, or the mux's
# own registers, whose padding goes first while they come later than every gate can). Each gate then keeps
# as many of the buffers in front of it as hold its latest sink within the bound, so the chains shrink only
# where they overshoot. The gates stand beside the mux, so a move takes no new wire, and buffers left
# without loads go.

# A gate keeps a buffer that puts its latest sink up to 20 ps past the bound, which costs that much
# insertion and spares a stage of skew.
set trim_tolerance 0.02

# No gate keeps a buffer that puts its latest sink past the ceiling, whatever the bound. The estimate here
# carries the sign-off derate, and on the routed layouts of releases 1.4 and 1.5 a tree's latest sink came
# out 0.10 to 0.33 ns later than it, against the insertion target of 3.5 ns.
set trim_ceiling 3.17

# Late arrival of the rising clock edge at a pin in a scene, or "" where none arrives.
proc trim_arrival {clock scene pin} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return $late }
  return ""
}

proc trim_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The register and SRAM clock pins behind a net, through buffers, inverters, gates and muxes.
proc trim_sinks {net {stop_at_gates 0}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![regexp {dlclkp} [$master getName]]} {
        lappend pins $iterm
      } elseif {[regexp {(clkbuf|clkinv|buf|inv|dlclkp|mux2)} [$master getName]]} {
        if {$stop_at_gates && [regexp {dlclkp} [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc trim_latest {clock scene net {stop_at_gates 0}} {
  set latest ""
  foreach iterm [trim_sinks $net $stop_at_gates] {
    set arrival [trim_arrival $clock $scene [trim_name $iterm]]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
  }
  return $latest
}

# Returns the lines of the trim's record.
proc trim_root_padding {clock scene mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set root [[$mux findITerm X] getNet]
  # Walk the mux's tree: each gate with its chain of nets from the mux, and the other sinks' latest arrival.
  set gates {}
  set others ""
  set walk [list [list $root [list $root]]]
  while {[llength $walk]} {
    set walk [lassign $walk entry]
    lassign $entry net chain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {dlclkp} $master]} {
        lappend gates [list $inst $chain]
      } elseif {[regexp {clkbuf} $master]} {
        set output [[$inst findITerm X] getNet]
        lappend walk [list $output [concat $chain [list $output]]]
      } else {
        set arrival [trim_arrival $clock $scene [trim_name $iterm]]
        if {$arrival ne "" && ($others eq "" || $arrival > $others)} { set others $arrival }
      }
    }
  }
  # Each gate's depth: its latest sink less the arrival at its clock pin. A net's arrival is that of the
  # input pin of the chain's next buffer, or of the gate.
  set bound $others
  set plans {}
  foreach entry $gates {
    lassign $entry gate chain
    set clock_pin [$gate findITerm CLK]
    set at_gate [trim_arrival $clock $scene [trim_name $clock_pin]]
    set latest [trim_latest $clock $scene [[$gate findITerm GCLK] getNet]]
    if {$at_gate eq "" || $latest eq ""} { error "clock trim: no arrival at [$gate getName]" }
    set depth [expr {$latest - $at_gate}]
    set arrivals {}
    for {set level 0} {$level < [llength $chain]} {incr level} {
      if {$level == [llength $chain] - 1} {
        lappend arrivals $at_gate
        continue
      }
      set input [[trim_driver [lindex $chain [expr {$level + 1}]]] findITerm A]
      lappend arrivals [trim_arrival $clock $scene [trim_name $input]]
    }
    set earliest [expr {[lindex $arrivals 0] + $depth}]
    if {$bound eq "" || $earliest > $bound} { set bound $earliest }
    lappend plans [list $gate $chain $arrivals $depth $latest]
  }
  set lines {}
  # The mux's own sinks sit behind a chain of the builder's, whose buffers that drive one other buffer and
  # nothing else pad the chain. While those sinks come later than every gate's tree can, such buffers go,
  # one at a time, the one nearest its load first.
  set gate_bound [expr {$others eq "" ? $bound : [tcl::mathfunc::max {*}[lmap plan $plans { expr {[lindex $plan 2 0] + [lindex $plan 3]} }]]}]
  while {$others ne "" && $others > $gate_bound + 0.005} {
    set padding {}
    set nets [list $root]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {clkbuf} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        lappend nets $output
        set next [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $next] == 1 && [regexp {clkbuf} [[[[lindex $next 0] getInst] getMaster] getName]]
            && ![trim_reaches_gate $output]} {
          lassign [$inst getLocation] x0 y0
          lassign [[[lindex $next 0] getInst] getLocation] x1 y1
          lappend padding [list $inst [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        }
      }
    }
    if {![llength $padding]} break
    set inst [lindex [lsort -integer -index 1 $padding] 0 0]
    lappend lines [format "clock trim: the mux's own sinks at %.3f ns, after the gates' %.3f ns: %s removed" \
                     $others $gate_bound [$inst getName]]
    remove_buffers [$inst getName]
    estimate_parasitics -placement
    set others [trim_latest $clock $scene $root 1]
  }
  set bound [expr {$others eq "" ? $gate_bound : max($gate_bound, $others)}]
  lappend lines [format "clock trim: %d gates on the tree of %s, bound %.3f ns (the mux's own sinks %s)" \
                     [llength $plans] $mux_name $bound [expr {$others eq "" ? "none" : [format %.3f $others]}]]
  set moved 0
  foreach plan $plans {
    lassign $plan gate chain arrivals depth latest
    set keep 0
    for {set level 0} {$level < [llength $chain]} {incr level} {
      if {[lindex $arrivals $level] + $depth <= min($bound + $::trim_tolerance, $::trim_ceiling)} { set keep $level }
    }
    set last [expr {[llength $chain] - 1}]
    lappend lines [format "  %-45s depth %.3f  latest %.3f -> %.3f  buffers %d -> %d" [$gate getName] $depth $latest \
                     [expr {[lindex $arrivals $keep] + $depth}] $last $keep]
    if {$keep < $last} {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex $chain $keep]
      incr moved
    }
  }
  # Buffers of the chains left without loads go, from the gates up.
  set buffers {}
  foreach plan $plans {
    foreach net [lrange [lindex $plan 1] 1 end] {
      set buffer [trim_driver $net]
      if {[lsearch -exact $buffers $buffer] < 0} { lappend buffers $buffer }
    }
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach buffer $buffers {
      if {$buffer eq ""} continue
      set output [[$buffer findITerm X] getNet]
      set loads 0
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads} continue
      set buffers [lmap other $buffers { expr {$other eq $buffer ? "" : $other} }]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  lappend lines "clock trim: $moved gates moved up their chains, $removed buffers removed"
  return $lines
}

# The instance that drives a net.
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock trim: [$net getName] has no driver"
}

# Whether a gate lies behind a net, through buffers.
proc trim_reaches_gate {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {dlclkp} $master]} { return 1 }
      if {[regexp {clkbuf} $master]} { lappend nets [[[$iterm getInst] findITerm X] getNet] }
    }
  }
  return 0
}
