# LAYOUT TOOL HOOKS
# Commands of laypnr's own, which the layout scripts under flow/ call by the neutral names below. tools.mk
# passes this file to the stages as PNR_HOOKS.

# After the clock tree: one round of laypnr's tree repair evens the slow edges that the builder leaves at
# some registers, about 30 ps off the worst register slew of clk_core.
proc tree_hook_after {} {
  repair_clock_tree
}
