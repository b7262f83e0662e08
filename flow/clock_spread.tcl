# CLOCK SPREAD
# Earliest and latest rising edge over the register and SRAM clock pins of each functional clock, by scene
proc report_clock_spread {scenes file} {
  set report [open $file w]
  foreach scene $scenes {
    foreach clock {clk_core clk_apb clk_sleep} {
      set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
      foreach pin [get_pins -hierarchical */clk*] {
        if {[get_property [$pin instance] ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend pins $pin }
      }
      set arrivals {}
      foreach pin $pins {
        sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { lappend arrivals $late }
      }
      if {![llength $arrivals]} {
        puts $report "$scene $clock no sinks"
        continue
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-5s %-9s %6d sinks  %6.3f to %6.3f ns  skew %5.3f ns" $scene $clock [llength $arrivals] \
                      $earliest $latest [expr {$latest - $earliest}]]
    }
  }
  close $report
}
