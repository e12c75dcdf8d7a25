# ============================================================================
# place_repair.tcl : setup repair before legalization
# ============================================================================
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL), with ideal
# clocks, as a place-and-optimize step. Without it, the top's frame beat
# register, drawn towards the six tiles it drives, missed by 93 ps, and the
# tile's ripple-carry sums in the child update by 58 ps. The detailed
# placement that follows legalizes the repaired cells, and its report gives
# the placed slack. PLACE_SETUP_MARGIN is the level's own variable, since the
# flow hides the tree's margins at this stage.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
