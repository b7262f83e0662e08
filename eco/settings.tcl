# RELEASE 1.2
set prefix eco1_
set start_def build/flow/final/barrow_acq.def
set start_name "release 1.1's final layout"
set frozen_target eco-frozen
set added_reason "new registers of the threshold, each a new sink of its clock's tree"
set frozen_reason "release 1.2 adds the detection threshold: its new registers hang on the nearest leaves of their clocks, and the gates that only the replaced cones used are removed"

# The first incremental route left one gcell edge over by one track, which detailed routing laid clean.
# Release 1.2 was signed off so, and is rebuilt as it was.
set route_overflow_allowed 1

# Depth of the gap arms kept free of new cells, from the macro rows' inner edges: none.
set gap_arm_depth 0
