set flow_dir $::env(FLOW_DIR)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/placed.odb"}]
read_db $db_file

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have no signal pins, so they are left out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signal_pins] == 0} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
