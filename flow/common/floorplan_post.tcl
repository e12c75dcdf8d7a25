# ============================================================================
# floorplan_post.tcl : level floorplan, then scan flops
# ============================================================================
source $::env(LEVEL_FLOORPLAN_TCL)
source [file join [file dirname [info script]] scan_swap.tcl]
