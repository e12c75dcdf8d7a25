# ============================================================================
# floorplan.tcl : tile outline record for the top's floorplan
# ============================================================================
set block [ord::get_db_block]
set die [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# The top's floorplan is drawn around this outline.
set stream [open $::env(RESULTS_DIR)/outline.txt w]
puts $stream [format "%.3f %.3f" $width $height]
close $stream
