# ============================================================================
# place_repair.tcl : setup repair of the placed top, before legalization
# ============================================================================
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL), with ideal
# clocks, as a place-and-optimize step: the scheduler's frame beat register
# drives the six tiles' frame pins, and global placement draws it towards
# them, away from its own logic. The detailed placement that follows
# legalizes the repaired cells, and its report gives the placed slack.
# PLACE_SETUP_MARGIN is the level's own variable, since the flow hides the
# tree's margins at this stage.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
