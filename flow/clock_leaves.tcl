# SLOW LEAVES
# Sign-off holds clock pins to 150 ps of slew at tt. On extracted wires the pins that went over read 0.22 to
# 0.25 ns here at ss, so a leaf whose registers see more than 0.21 ns gets a twin beside the farther half
# of them, on the same input net, and those registers keep their level in the tree.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach buffer [$block getInsts] {
    if {![regexp {clkbuf} [[$buffer getMaster] getName]]} continue
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} continue
    set registers [lmap iterm [$output getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}
    }]
    if {[llength $registers] < 2} continue
    set worst 0.0
    foreach iterm $registers {
      set slew [get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit} continue
    lassign [$buffer getLocation] bx by
    set far [lsort -integer -decreasing -index 0 [lmap iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $bx) + abs($y - $by)}] $iterm
    }]]
    set half [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach entry $half {
      set inst [[lindex $entry 1] getInst]
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix / 1000.0 / [llength $half]}]
      set y [expr {$y + $iy / 1000.0 / [llength $half]}]
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    }
    set twin [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                                     -location [list $x $y] -buffer_name leaf_twin -net_name leaf_twin]]
    set input [$twin findITerm A]
    $input disconnect
    $input connect [[$buffer findITerm A] getNet]
    puts [format "eco: %s (%.3f ns at its registers) split, %d registers to %s" [$buffer getName] $worst \
            [llength $half] [$twin getName]]
    incr split
  }
  puts "eco: $split slow leaves split"
}
