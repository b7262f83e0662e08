source flow/libraries.tcl
read_db $flow_dir/floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FLOP SWAP
# Each functional flop becomes its scan twin of the same drive, under the same name and on the same nets.
set twins {dfrtp sdfrtp dfstp sdfstp dfxtp sdfxtp dfrtn sdfrtn}
set scan_en [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> kind drive]} continue
  if {![dict exists $twins $kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
  if {$twin eq "NULL"} { error "no scan twin for $master_name" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_en
  lappend swapped $inst
}
puts "scan: [llength $swapped] flops swapped"
global_connect

# FIRST PLACEMENT
# A quick placement gives the flop locations that order the chains, and the chains then hold each lane where
# it put it. It sees the pins, as the real placement does. With the pins left to float, the chains held the
# lanes in an arrangement that the real placement fought, and global route overflowed the channels.
global_placement -density 0.5

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches backwards through buffers, clock gates and
# the functional input of the test clock mux.
proc clock_port {net} {
  global block
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk_core clk_apb clk_sleep}} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {mux2} $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[regexp {(buf|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set domain_of {clk_core core clk_apb apb clk_sleep sleep}
foreach domain {core apb sleep} { set flops($domain) {} }
foreach inst $swapped {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan: no functional clock port behind [$inst getName]" }
  lappend flops([dict get $domain_of $port]) $inst
}

# CHAIN ORDER
# Flops are ordered along a serpentine of 50 um bands. A synchronizer's first stage is always followed by
# its own second stage, so that it feeds nothing but that flop and never ends a chain.
proc location_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 50000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
proc keep_stages_together {insts} {
  set later {}
  foreach inst $insts {
    if {[regexp {^(.*)stage2_q} [$inst getName] -> prefix]} { dict set later $prefix $inst }
  }
  set ordered {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {^(.*)stage2_q} $name]} continue
    lappend ordered $inst
    if {[regexp {^(.*)stage1_q} $name -> prefix] && [dict exists $later $prefix]} {
      lappend ordered [dict get $later $prefix]
      dict unset later $prefix
    }
  }
  return [concat $ordered [dict values $later]]
}

# Six core chains of near equal length, then one for APB and one for the sleep unit.
# The stages are paired before the split, and a cut never falls between a first stage and its second.
set core_flops [keep_stages_together [location_order $flops(core)]]
set core_chains 6
set chains {}
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {$chain == $core_chains - 1 ? [llength $core_flops] - 1 : $first + $length - 1}]
  if {[regexp {stage1_q} [[lindex $core_flops $last] getName]]} { incr last }
  lappend chains [lrange $core_flops $first $last]
  set first [expr {$last + 1}]
}
lappend chains [location_order $flops(apb)] [location_order $flops(sleep)]

# STITCH
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set index 0
foreach chain $chains {
  set chain [keep_stages_together $chain]
  if {![llength $chain]} { error "scan: chain $index is empty" }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  if {[regexp {stage1_q} [[lindex $chain end] getName]]} { error "scan: chain $index ends on a synchronizer" }

  # scan_out starts out tied low; it now takes the last flop's output
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
