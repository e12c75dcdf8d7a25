# ============================================================================
# grt_post.tcl : limits and timing repair on global routes
# ============================================================================
# The buses to the tiles are known only roughly before global routing, so
# the Liberty limits are checked again on the global routes' parasitics, and
# repaired there if broken. Only the nets that the repair changes are routed
# again. The repair runs without margins, because with a margin of 10% it
# buffered 14,900 nets that broke no limit and global routing then failed.

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
puts "Limits on global routes: $slew_count slew, $capacitance_count capacitance"

# A tool hook (GRT_LIMITS_TCL) may take the repair's place.
if {$slew_count + $capacitance_count > 0} {
  if {[info exists ::env(GRT_LIMITS_TCL)]} {
    source $::env(GRT_LIMITS_TCL)
  } else {
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  }
  estimate_parasitics -global_routing
  puts "Limits after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# A few broadcast paths to the far tiles miss setup on global routes. The
# repair here sizes cells on them, and only the nets that it touches are
# routed again before detailed routing.
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
puts "Limits after timing repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
report_worst_slack -max
report_worst_slack -min
report_tns
