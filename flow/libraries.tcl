set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The flow times the slow corner. The SRAM view is the run-time copy without its 0.04 ns pin limit.
set slow_libraries [list $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                      $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach library $slow_libraries { read_liberty $library }

proc read_constraints {{mode func}} {
  global env
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $env(SIGNOFF_ROLE)
  read_sdc constraints/$mode.sdc
}

# SLOW AND FAST SCENES
# From the clock tree on, setup is timed at ss_100C_1v60 and hold at ff_n40C_1v95 in one session. Each scene
# has its own mode, because the SDC derates the SRAM by corner. The fast copy of the SRAM view differs from
# the slow one only in its library name, which the timer needs to keep the two apart.
set fast_libraries [list $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                      $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib]

proc read_fast_libraries {} {
  foreach library $::fast_libraries { read_liberty $library }
}

proc read_scenes {{mode func}} {
  set ::SIGNOFF_MODE $mode
  foreach role {slow fast} {
    set ::SIGNOFF_ROLE $role
    read_sdc -mode $role constraints/$mode.sdc
  }
  if {[lsearch [lmap scene [sta::scenes] { $scene name }] fast] < 0} {
    define_scene slow -mode slow -liberty $::slow_libraries
    define_scene fast -mode fast -liberty $::fast_libraries
  }
  set_mode slow
}
