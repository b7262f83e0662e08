# RELEASE 1.3
set prefix eco2_
set start_def build/eco/final/barrow_acq.def
set start_name "release 1.2's final layout"
set frozen_target eco2-frozen
set added_reason "new reset flags, each a new sink of its clock's tree"
set frozen_reason "release 1.3 sends the status word and the trim again after an APB or a sleep reset that the core clock may not have seen: the changed registers take new cones, the new flags hang on leaves of the core clock, and the gates that only the replaced cones used are removed"
set route_overflow_allowed 0

# New cells stay out of the gap arms that the release held to a low density (flow/floorplan.tcl). Left
# free, the legalizer put five of them into the west gap's north arm, and their nets took the arm's
# mouth beside lane 0's macro 3 tracks over capacity.
set gap_arm_depth 200
