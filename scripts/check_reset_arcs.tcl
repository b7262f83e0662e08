set script [file normalize [info script]]
set netlist [expr {[info exists ::env(RESET_ARCS_NETLIST)] ? $::env(RESET_ARCS_NETLIST) : "build/flow/synth.v"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set modes {func sleep shift}
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

# CLEAR ROOT
# The net ahead of any buffers that drive a clear pin.
proc clear_root {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$} [get_property $cell ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
  }
  return [get_full_name $net]
}

# SYNCHRONIZER STAGE
# A flop whose output, through buffers, feeds the data input of exactly one other flop and nothing else but
# scan inputs: the first stage of a two-flop synchronizer.
proc first_stage {inst sequential} {
  set q [get_pins -quiet -of_objects $inst -filter "lib_pin_name == Q"]
  if {[llength $q] != 1} { return 0 }
  set front [list [get_nets -of_objects $q]]
  set data 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$} $ref]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $load lib_pin_name] eq "SCD"} {
          continue
        } elseif {[dict exists $sequential $ref] && [get_property $load lib_pin_name] eq "D"} {
          incr data
        } else {
          return 0
        }
      }
    }
    set front $next
  }
  return [expr {$data == 1}]
}

# SESSION
# Each mode is timed in a session of its own, once as written and once with its timing exceptions
# dropped. OpenSTA keeps only the first of several modes read into one session.
proc session {mode variant} {
  global netlist flow_dir exceptions
  set pdk $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_verilog $netlist
  link_design barrow_acq

  # library roles
  set async {}
  set sequential {}
  foreach cell [get_lib_cells */*] {
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role eq "recovery"} { dict set async [get_name $cell] [[$arcs to] name] 1 }
      if {$role in {setup recovery "Reg Clk to Q" "Latch En to Q"}} { dict set sequential [get_name $cell] 1 }
    }
  }
  set ports {}
  dict for {cell names} $async { foreach name [dict keys $names] { dict set ports $name 1 } }
  set async_pins {}
  foreach port [dict keys $ports] {
    foreach pin [get_pins -quiet -hierarchical */$port] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[dict exists $async $cell $port]} { dict set async_pins [get_full_name $pin] $pin }
    }
  }

  # RESET SYNCHRONIZERS
  # A synchronizer is two flops on one clear, the first with its D tied high and the second fed by it. The
  # clear is traced back through buffers, since repair may give the two flops different branches of it.
  set by_clear {}
  dict for {name pin} $async_pins {
    set inst [get_cells -of_objects $pin]
    set d [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
    set q [get_pins -quiet -of_objects $inst -filter "lib_pin_name == Q"]
    if {![llength $d] || ![llength $q]} continue
    dict lappend by_clear [clear_root $pin] [list $inst $d $q]
  }
  set outputs {}
  dict for {clear flops} $by_clear {
    foreach first $flops {
      lassign $first first_inst first_d first_q
      if {[sta::pin_sim_logic_value $first_d] ne "1"} continue
      set first_net [get_full_name [get_nets -of_objects $first_q]]
      foreach second $flops {
        lassign $second inst d q
        if {[get_full_name [get_nets -of_objects $d]] eq $first_net} { dict set outputs [get_full_name $inst] $q }
      }
    }
  }

  # RESET ARCS
  # Forward from each synchronizer output through combinational cells, the test bypass mux among them. Any
  # other load of a flop, and any output port, takes the asserted reset as data, which is allowed only into
  # the first stage of a synchronizer, since the assertion belongs to no clock.
  set reached {}
  set data_uses {}
  dict for {sync q} $outputs {
    set front [list [get_nets -of_objects $q]]
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "output"} { dict set data_uses [get_full_name $port] $sync }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set name [get_full_name $load]
          if {[dict exists $async_pins $name]} {
            dict set reached $name $sync
            continue
          }
          set inst [get_cells -of_objects $load]
          if {[dict exists $sequential [get_property $inst ref_name]]} {
            set pin [get_property $load lib_pin_name]
            if {$pin ni {SCD CLK} && !($pin eq "D" && [first_stage $inst $sequential])} {
              dict set data_uses $name $sync
            }
            continue
          }
          foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} { lappend next $out_net }
          }
        }
      }
      set front $next
    }
  }

  # CONSTRAINTS
  set ::SIGNOFF_ROLE slow
  set ::SIGNOFF_MODE $mode
  if {$variant eq "bare"} {
    foreach command $exceptions { rename $command {}; proc $command {args} {} }
  }
  read_sdc constraints/$mode.sdc

  # CHECKS
  set pins [lmap name [dict keys $reached] { dict get $async_pins $name }]
  set found {}
  foreach side {max min} {
    foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      dict set found [get_full_name [$end pin]] $side [list [$end check_role] [$end is_path_delay] \
        [format %.4f [expr {[$end data_required_time] * 1e9}]]]
    }
  }
  puts "SYNCHRONIZERS [llength [dict keys $outputs]] [expr {[dict size $async_pins] - [dict size $reached]}]"
  foreach sync [dict keys $outputs] {
    puts "SYNC [regsub {\.[^.]*$} [regsub {\$.*$} $sync {}] {}]"
  }
  dict for {name sync} $data_uses {
    puts "DATA $name [regsub {\.[^.]*$} [regsub {\$.*$} $sync {}] {}]"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    set clocked [expr {[llength $clock_pins] && [llength [get_property [lindex $clock_pins 0] clocks]]}]
    set row [list $name [dict get $reached $name] $clocked]
    foreach side {max min} {
      lappend row [expr {[dict exists $found $name $side] ? [dict get $found $name $side] : {}}]
    }
    puts "ARC $row"
  }
}

# SESSIONS
proc run_sessions {mode} {
  global script
  set pipes {}
  foreach variant {real bare} {
    set ::env(RESET_ARCS_SESSION) [list $mode $variant]
    dict set pipes $variant [open "|[list [info nameofexecutable] -no_init -exit $script] 2>@1" r]
  }
  unset ::env(RESET_ARCS_SESSION)
  set result {}
  dict for {variant pipe} $pipes {
    set rows {}
    while {[gets $pipe line] >= 0} {
      if {[string match "ARC *" $line]} {
        set row [lrange $line 1 end]
        dict set rows [lindex $row 0] [lrange $row 1 end]
      } elseif {[string match "SYNCHRONIZERS *" $line]} {
        lassign $line - ::synchronizers ::others
      } elseif {[string match "SYNC *" $line]} {
        dict set ::found_syncs $mode $variant [lindex $line 1] 1
      } elseif {[string match "DATA *" $line]} {
        dict set ::data_uses [lindex $line 1] [lindex $line 2]
      } elseif {[regexp {^(Error|Warning)} $line]} {
        puts "  $mode $variant: $line"
      }
    }
    if {[catch {close $pipe} message]} {
      puts "check-reset-arcs: FAIL (the $mode $variant session failed: [lindex [split $message \n] 0])"
      exit 1
    }
    dict set result $variant $rows
  }
  return $result
}

# COMPARISON
proc compare {} {
  global modes
  set failures {}
  set failed 0
  foreach mode $modes {
    set result [run_sessions $mode]
    set real [dict get $result real]
    set bare [dict get $result bare]
    if {![dict size $real]} {
      puts "check-reset-arcs: FAIL ($mode finds no reset arc after a synchronizer)"
      exit 1
    }
    foreach variant {real bare} {
      set found [expr {[dict exists $::found_syncs $mode $variant] ? [lsort [dict keys [dict get $::found_syncs $mode $variant]]] : {}}]
      if {$found ne $::expected_syncs} {
        puts "  found:    $found"
        puts "  expected: $::expected_syncs"
        puts "check-reset-arcs: FAIL (the netlist's reset synchronizers differ from the design's in $mode)"
        exit 1
      }
    }
    foreach count {timed stopped missing excepted} { set $count 0 }
    dict for {name row} $real {
      lassign $row sync clocked real_max real_min
      lassign [dict get $bare $name] - - bare_max bare_min
      set problem ""
      if {[lindex $bare_max 0] ne "recovery" || [lindex $bare_min 0] ne "removal"} {
        if {!$clocked} {
          incr stopped
          continue
        }
        set problem "no recovery or removal check"
        incr missing
      } elseif {[lindex $real_max 0] ne "recovery" || [lindex $real_min 0] ne "removal"} {
        set problem "false path"
      } elseif {[lindex $real_max 1] || [lindex $real_min 1]} {
        set problem "max or min delay"
      } elseif {[lindex $real_max 2] != [lindex $bare_max 2] || [lindex $real_min 2] != [lindex $bare_min 2]} {
        set problem "multicycle path (required [lindex $real_max 2] and [lindex $real_min 2] ns against [lindex $bare_max 2] and [lindex $bare_min 2] ns)"
      }
      if {$problem eq ""} {
        incr timed
        continue
      }
      if {$problem ne "no recovery or removal check"} { incr excepted }
      incr failed
      if {[llength $failures] < 20} { lappend failures "$mode: $name (from $sync): $problem" }
    }
    if {$mode eq [lindex $modes 0]} {
      puts "$::synchronizers reset synchronizers, [dict size $real] asynchronous pins behind them and $::others others"
      puts "[dict size $::data_uses] loads that take a reset synchronizer's output as data"
    }
    puts [format "%-6s %5d reset pins: %5d timed, %5d with the clock off, %3d without a check, %3d excepted" \
      $mode [dict size $real] $timed $stopped $missing $excepted]
    dict set summary $mode "$timed timed"
    if {$stopped} { dict append summary $mode " and $stopped with the clock off" }
  }
  foreach line $failures { puts "  $line" }
  set shown 0
  set by_sync {}
  dict for {name sync} $::data_uses {
    dict incr by_sync $sync
    if {[incr shown] <= 20} { puts "  data: $name (from $sync)" }
  }
  dict for {sync count} $by_sync { puts "  $count data loads behind $sync" }
  if {[dict size $::data_uses]} {
    puts "check-reset-arcs: FAIL ([dict size $::data_uses] loads take a reset synchronizer's output as data without a synchronizer of their own)"
    exit 1
  }
  if {$failed} {
    puts "check-reset-arcs: FAIL ($failed reset arcs without a clean recovery and removal check)"
    exit 1
  }
  puts "check-reset-arcs: PASS ([dict size $real] pins behind $::synchronizers synchronizers: [join [lmap mode $modes { string cat "$mode " [dict get $summary $mode] }] {, }])"
}

if {[info exists ::env(RESET_ARCS_SESSION)]} {
  session {*}$::env(RESET_ARCS_SESSION)
} elseif {![file exists $netlist]} {
  puts "check-reset-arcs: FAIL (no netlist $netlist)"
  exit 1
} else {
  # The design's synchronizers, by instance, as elaboration of the RTL lists them
  set list [expr {[info exists ::env(RESET_SYNCS)] ? $::env(RESET_SYNCS) : ""}]
  if {$list eq "" || ![file exists $list]} {
    puts "check-reset-arcs: FAIL (no list of the design's reset synchronizers)"
    exit 1
  }
  set file [open $list]
  set ::expected_syncs [lsort [lmap line [split [string trim [read $file]] \n] { regsub {^[^/]*/} [string trim $line] {} }]]
  close $file
  if {![llength $::expected_syncs]} {
    puts "check-reset-arcs: FAIL (the design lists no reset synchronizer)"
    exit 1
  }
  set ::found_syncs {}
  set ::data_uses {}
  compare
}
