set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set out $flow_dir/views_out
set corner $::env(SIGNOFF_CORNER)
set_thread_count $::env(NUM_THREADS)

# CORNER
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $flow_dir/final/barrow_acq.odb
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

# MODE VIEWS
# A session with VIEW_MODE set writes that mode's constraints as the timer holds them on the final layout.
if {[info exists ::env(VIEW_MODE)]} {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc $out/barrow_acq_$::env(VIEW_MODE).sdc
  exit
}

# PARASITICS
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $out/barrow_acq_$corner.spef
read_spef $out/barrow_acq_$corner.spef

# A model written on unextracted nets would look fast, so a session stops where more than a tenth of the
# drivers have no parasitics.
sta::with_output_to_variable annotation { report_parasitic_annotation }
set drivers [llength [get_nets *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.1 * $drivers} {
  puts "views: parasitics missing at $corner on [expr {[info exists unannotated] ? $unannotated : {all}}] of $drivers nets"
  exit 1
}

# TIMING MODEL
set ::SIGNOFF_MODE func
read_sdc $out/constraints/func.sdc
write_timing_model -library_name barrow_acq_$corner $out/barrow_acq_$corner.lib

# Corner-free views are written once, with the slow corner.
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/barrow_acq.lef
  write_verilog $out/barrow_acq.v
}
