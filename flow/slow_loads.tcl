# SLOW LOADS ON ROUTED NETS
# The routes for detailed routing keep every gcell edge within its adjusted capacity, and a few long nets
# pay for it with a detour: on release 1.1's placement eleven nets grew by 0.9 to 1.5 mm, partly on met1,
# where the pin rings beside the outer columns were full. The ECO's repair_design mends slew by buffering
# and sizing, but it left a routed net of 1.8 mm whose far load read 0.72 ns on this extraction and 0.756 ns
# in sign-off, against the 0.75 ns limit. So the driver of every routed signal net whose slowest load is
# over the given slew at the slow corner takes the next drive strength of its kind, up to three steps, and
# the procedure returns the resized instances so that the legalizer may move them.
# A driver whose kind has no stronger size then hands its loads to a buffer of the given cell placed on it,
# and drives that buffer alone: on release 1.6's first layout an or2_4 left a routed net of 736 um whose far
# loads read 0.749 ns on this extraction and 0.774 ns in sign-off. The legalizer places the buffer, and the
# incremental routes wire the two nets.

proc buffer_after {inst net loads cell} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst slow_buffer$index] ne "NULL" || [$block findNet slow_net$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] slow_buffer$index]
  set output [odb::dbNet_create $block slow_net$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc size_up_slow_drivers {threshold {buffer_cell sky130_fd_sc_hd__buf_8}} {
  set block [ord::get_db_block]
  set resized {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || $loads eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} { continue }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} { continue }
    set pins [lmap iterm $loads { get_pins [$iterm getName] }]
    for {set step 0} {$step < 3} {incr step} {
      set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
      if {$worst <= $threshold} { break }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> kind drive]} { break }
      set stronger {}
      foreach cell [get_lib_cells */${kind}_*] {
        set name [get_name $cell]
        if {[lsearch -exact -index 1 $stronger $name] >= 0} { continue }
        if {[regexp "^[string map {. \\.} $kind]_(\\d+)\$" $name -> size] && $size > $drive && ![get_property $cell dont_use]} {
          lappend stronger [list $size $name]
        }
      }
      if {$stronger eq ""} {
        set buffer [buffer_after $inst $net $loads $buffer_cell]
        puts [format "eco: %s %s has no stronger size, %s %s takes its loads, slowest load %.3f ns" \
          [$inst getName] $master [$buffer getName] $buffer_cell $worst]
        break
      }
      set next [lindex [lsort -integer -index 0 $stronger] 0 1]
      puts [format "eco: %s %s -> %s, slowest load %.3f ns" [$inst getName] $master $next $worst]
      replace_cell [get_cells [$inst getName]] $next
      if {[lsearch -exact $resized $inst] < 0} { lappend resized $inst }
    }
  }
  return $resized
}
