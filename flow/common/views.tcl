# ============================================================================
# views.tcl : hand-off views of one corner
# ============================================================================
# One session a corner, because with several corners loaded the fast view
# gets the slow clock-to-output. The slow session also writes the abstract
# and copies the netlist, parasitics, constraints and GDS.

set design $::env(DESIGN_NAME)
set view_corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
set constraints [file dirname $::env(FLOW_SDC_FILE)]
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb

set ::clock_tree_built 1
read_sdc $constraints/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The source latency belongs to the top's tree, not to the model's arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $views/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force $results/6_final.v $views/$design.v
  file copy -force $results/6_final.spef $views/$design.spef
  file copy -force $results/6_final.gds $views/$design.gds
  foreach sdc [glob $constraints/$design.*.sdc] {
    file copy -force $sdc $views
  }
}
