set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF)
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}] $::env(PNG)
