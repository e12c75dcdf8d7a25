# ============================================================================
# gsf_tile.func.sdc : tile constraints, functional mode
# ============================================================================
set sdc_mode func
source [file join [file dirname [info script]] gsf_tile.common.sdc]
