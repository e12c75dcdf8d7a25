# ============================================================================
# place_post.tcl : placed design as DEF for the early checks
# ============================================================================
# The floorplan check and sign-off's early run read DEF, since only the
# layout tool reads its own database.
write_def $::env(RESULTS_DIR)/3_place.def
