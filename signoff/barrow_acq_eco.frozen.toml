# Written by the ECO stage (eco/layout.tcl) from release 1.1's final layout; make eco-frozen compares it.
[frozen]
start = "build/flow/final/barrow_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # start cells of the changed registers' old cones that drove nothing once those registers took their new cones
  "_26094_",
  "_26095_",
  "_26133_",
  "_26134_",
  "_26135_",
  "_26137_",
  "_26138_",
  "_26139_",
  "_26140_",
  "_26142_",
  "_26206_",
  "_26208_",
  "_26210_",
  "_26211_",
  "_26212_",
  "_26213_",
  "_26214_",
  "_26215_",
  "_26217_",
  "_26218_",
  "_26627_",
  "_26628_",
  "_26629_",
  "load_slew5107",
  "rebuffer4313",
  "rebuffer6852",
  "rebuffer6853",
  "rebuffer7957",
  "rebuffer7958",
  # new registers of the threshold, each a new sink of its clock's tree
  "u_apb.threshold_q\\[0\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[1\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[2\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[3\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[4\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[5\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[6\\]$_DFFE_PP0P_",
  "u_apb.threshold_q\\[7\\]$_DFFE_PP0P_",
  "u_apb.u_command.data_q\\[24\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[25\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[26\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[27\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[28\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[29\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[30\\]$_DFFE_PP_",
  "u_apb.u_command.data_q\\[31\\]$_DFFE_PP_",
  "u_seq.threshold_q\\[0\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[1\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[2\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[3\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[4\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[5\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[6\\]$_DFFE_PP0P_",
  "u_seq.threshold_q\\[7\\]$_DFFE_PP0P_",
  "u_seq.u_command.data_q\\[24\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[25\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[26\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[27\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[28\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[29\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[30\\]$_DFFE_PP_",
  "u_seq.u_command.data_q\\[31\\]$_DFFE_PP_",
]
reason = "release 1.2 adds the detection threshold: its new registers hang on the nearest leaves of their clocks, and the gates that only the replaced cones used are removed"
