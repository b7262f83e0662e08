# RELEASE 1.3
set prefix eco2_
set start_def build/eco/final/barrow_acq.def
set start_name "release 1.2's final layout"
set frozen_target eco2-frozen
set added_reason "new registers, each a new sink of its clock's tree"
set frozen_reason "release 1.3 sends the snapshots again after an APB reset and arms a reset receiver only after its sender has dropped the link: the changed registers take new cones, and the gates that only the replaced cones used are removed"
set route_overflow_allowed 0
