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
# From the clock tree on, ss_100C_1v60 and ff_n40C_1v95 are timed in one session, and setup and hold are
# repaired at both. Each scene has its own mode, because the SDC derates the SRAM by corner. The fast copy of the SRAM view differs from
# the slow one only in its library name, which the timer needs to keep the two apart.
set fast_libraries [list $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                      $flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib]

proc read_fast_libraries {} {
  foreach library $::fast_libraries { read_liberty $library }
}

# From the clock tree on, the shift mode is timed and repaired beside the functional one. Its scenes come in
# only behind the tree: the tree builder would otherwise take clk_scan for a clock of its own and balance all
# three domains through the test muxes. The scenes are defined before the constraints are read, because the
# port budgets look for the mean clock arrival in the scenes that exist; without them the ports of a fresh
# session counted from an ideal clock.
proc read_scenes {{modes func}} {
  set defined [lmap scene [sta::scenes] { $scene name }]
  set scenes {}
  foreach mode $modes {
    foreach role {slow fast} {
      set scene [expr {$mode eq "func" ? $role : "${mode}_$role"}]
      lappend scenes $mode $role $scene
      if {$scene ni $defined} {
        set_mode $scene
        define_scene $scene -mode $scene -liberty [set ::${role}_libraries]
      }
    }
  }
  foreach {mode role scene} $scenes {
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_ROLE $role
    read_sdc -mode $scene constraints/$mode.sdc
  }
  set_mode slow
}
