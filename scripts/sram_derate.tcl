set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "/tmp"}]
file mkdir $work

# PROBE NETLIST
set netlist [file join $work sram_derate_probe.v]
set out [open $netlist w]
puts $out {module probe (input clk, input d, output q);
  wire q0, n1, n2, n3, n4, n5;
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk), .D(d), .Q(q0));
  sky130_fd_sc_hd__buf_1 b1 (.A(q0), .X(n1));
  sky130_fd_sc_hd__buf_4 b2 (.A(n1), .X(n2));
  sky130_fd_sc_hd__inv_2 b3 (.A(n2), .Y(n3));
  sky130_fd_sc_hd__nand2_1 b4 (.A(n3), .B(n3), .Y(n4));
  sky130_fd_sc_hd__buf_2 b5 (.A(n4), .X(n5));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(n5), .Q(q));
endmodule}
close $out

# CORNERS
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} { read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib }
read_verilog $netlist
link_design probe
define_scene ss -mode default -liberty sky130_fd_sc_hd__ss_100C_1v60
define_scene tt -mode default -liberty sky130_fd_sc_hd__tt_025C_1v80
define_scene ff -mode default -liberty sky130_fd_sc_hd__ff_n40C_1v95

create_clock -name clk -period 10 [get_ports clk]
set_input_transition 0.1 [all_inputs]
set_load 0.005 [get_nets {n1 n2 n3 n4 n5}]

# RATIOS
# The SRAM has a typical view only, so the constraints derate it by the slow/typical and fast/typical ratios
# of this path, which is built from the kit's own flops and buffers.
proc arrival {corner edge} {
  sta::with_output_to_variable text [list report_checks -scenes $corner -${edge}_to capture/D -digits 4]
  regexp {(-?[0-9.]+)\s+data arrival time} $text -> time
  return $time
}
foreach edge {rise fall} {
  foreach corner {ss tt ff} { set delay($corner,$edge) [arrival $corner $edge] }
}
set typical [expr {($delay(tt,rise) + $delay(tt,fall)) / 2}]
set slow [expr {($delay(ss,rise) + $delay(ss,fall)) / 2}]
set fast [expr {($delay(ff,rise) + $delay(ff,fall)) / 2}]
puts [format "path delay ns: ss %.4f tt %.4f ff %.4f" $slow $typical $fast]
puts [format "slow/typical %.3f fast/typical %.3f" [expr {$slow / $typical}] [expr {$fast / $typical}]]
