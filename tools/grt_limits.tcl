# ============================================================================
# grt_limits.tcl : laypnr limit repair on global routes, as a trial
# ============================================================================
# laypnr's repair_design also buffers for aims of its own (long wires, sharper
# edges): at the top it once added 21,477 buffers for two slew misses, and the
# incremental global route then failed on congestion. The repair therefore
# runs as a trial that is taken back if routing fails; limits still broken
# go to the routed repair (route_repair.tcl), which undoes its bad rounds.
begin_trial
set before [llength [get_cells -hierarchical *]]
global_route -start_incremental
repair_design
detailed_placement
set failed [catch {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
} message]
set added [expr {[llength [get_cells -hierarchical *]] - $before}]
if {$failed} {
  puts "Limit repair undone: global route failed after $added cells were added ($message)"
  end_trial -undo
} else {
  puts "Limit repair kept: $added cells added"
  end_trial -keep
}
