# TEST CLOCK BALANCE
# In shift mode clk_scan reaches all three trees through the test muxes, and the APB and sleep trees are some
# 3 ns shorter than the core's at ss. Paths between the domains then missed hold, and the APB and sleep port
# registers stood far from the mean arrival that the shift budgets count from. Delay cells on the test input
# of the APB and sleep muxes bring the mean arrival of their registers to the core's. The functional clocks
# never pass them.
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk_scan \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} { error "test clock: no clk_scan arrival in $scene" }
  return [expr {$sum / $count}]
}

# clkdlybuf4s50_2 scales from ff to ss as the core tree does (2.7 times), so a chain matched at ss also
# matches at ff. clkdlybuf4s25_2 takes up a remainder of over half its own delay. The tree builder copies
# the muxes into the leaves of their trees, so a chain drives the test input of every copy.
proc balance_test_clock {} {
  set_mode slow
  foreach clock {clk_core clk_apb clk_sleep} {
    set pins($clock) [all_registers -clock $clock -rise_clock $clock -clock_pins]
  }
  set report {}
  foreach {clock mux} {clk_apb u_apb_mux clk_sleep u_sleep_mux} {
    set muxes [get_cells "*u_clkctl?${mux}?u_cell"]
    set x 0.0
    set y 0.0
    foreach cell $muxes {
      lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
      set x [expr {$x + $cell_x / 1000.0 / [llength $muxes]}]
      set y [expr {$y + $cell_y / 1000.0 / [llength $muxes]}]
    }
    set inputs [get_pins [lmap cell $muxes { string cat [get_full_name $cell] /A1 }]]

    # The builder copies a mux into each leaf, 13 for APB on one build, and a delay cell alone on their
    # test inputs left 0.98 ns of slew there. A clkbuf_8 at their centre drives them, once.
    if {[llength $muxes] > 1} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction == output"]]
      if {![string match "test_drive*" [get_full_name $driver]]} {
        insert_buffer -load_pins $inputs -load_pins_on_diff_nets -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
          -location [list $x $y] -buffer_name test_drive -net_name test_drive
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction == output"]]
      }
      unset_dont_touch $driver
      set inputs [get_pins [get_full_name $driver]/A]
    }
    set added 0
    foreach {cell least} {sky130_fd_sc_hd__clkdlybuf4s50_2 0.45 sky130_fd_sc_hd__clkdlybuf4s25_2 0.25} {
      while {[mean_arrival $pins(clk_core) shift_slow] - [mean_arrival $pins($clock) shift_slow] > $least} {
        set buffer [insert_buffer -load_pins $inputs -load_pins_on_diff_nets \
                      -buffer_cell $cell -location [list $x $y] -buffer_name test_delay -net_name test_delay]
        set_dont_touch $buffer
        incr added
        if {$added > 16} { error "test clock: $clock still early after $added delay cells" }
      }
    }
    if {[llength $muxes] > 1} { set_dont_touch $driver }
    foreach scene {shift_slow shift_fast} {
      lappend report [format "%-10s %-9s %2d delay cells, %d muxes  core %.3f ns  own %.3f ns" $scene $clock $added \
                        [llength $muxes] [mean_arrival $pins(clk_core) $scene] [mean_arrival $pins($clock) $scene]]
    }
  }
  foreach line $report { puts "test clock: $line" }
  return $report
}
