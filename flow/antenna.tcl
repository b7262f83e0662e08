set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF)

# The report is kept only when the check is clean, so that make runs it again after a failure.
set report $::env(REPORT).new
set violations [check_antennas -report_file $report]
if {$violations != 0} {
  file delete -force $report
  puts "antenna: $violations nets break the antenna rules on the final wires"
  exit 1
}
close [open $report a]
file rename -force $report $::env(REPORT)
puts "antenna: the final wires meet the antenna rules"
