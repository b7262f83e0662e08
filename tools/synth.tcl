lassign $argv out_dir sram_lib
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# The slow corner first, since the first library sets the units, and the SRAM view last.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan flops come in after the floorplan, and only flops with a scan twin may be used.
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__df?bp_* sky130_fd_sc_hd__dlx*
}

# REGISTERS
# Registers keep their names and values, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top barrow_acq {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
