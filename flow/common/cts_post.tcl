# ============================================================================
# cts_post.tcl : port budgets on the built tree, then repair
# ============================================================================
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. The SDC is therefore read again here, and the
# flow's own repair after the tree is skipped in its favour.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Slack after the repair; the flow's own stage report comes before it.
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
