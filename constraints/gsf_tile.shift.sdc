# ============================================================================
# gsf_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] gsf_tile.common.sdc]
