set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The flow times the slow corner. The SRAM view is the run-time copy without its 0.04 ns pin limit.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

proc read_constraints {{mode func}} {
  global env
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $env(SIGNOFF_ROLE)
  read_sdc constraints/$mode.sdc
}
