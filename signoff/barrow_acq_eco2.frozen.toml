# Written by the ECO stage (eco/layout.tcl) from release 1.2's final layout; make eco2-frozen compares it.
[frozen]
start = "build/eco/final/barrow_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # start cells of the changed registers' old cones that drove nothing once those registers took their new cones
  "_46390_",
  "_46433_",
  "_46434_",
  "_46436_",
  "_46437_",
  "_46438_",
  "_46439_",
  "_46440_",
  "eco1_28",
  "eco1_29",
  "eco1_30",
  "eco1_31",
  "hold9204",
  "load_slew9892",
  "load_slew9973",
  "load_slew9981",
  "load_slew9982",
  "load_slew9994",
  # new reset flags, each a new sink of its clock's tree
  "u_fll.u_sleep_flag.stage1_q$_DFF_PN0_",
  "u_fll.u_sleep_flag.stage2_q$_DFF_PN0_",
  "u_seq.u_apb_flag.stage1_q$_DFF_PN0_",
  "u_seq.u_apb_flag.stage2_q$_DFF_PN0_",
]
reason = "release 1.3 sends the status word and the trim again after an APB or a sleep reset that the core clock may not have seen: the changed registers take new cones, the new flags hang on leaves of the core clock, and the gates that only the replaced cones used are removed"
