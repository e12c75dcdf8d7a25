# ============================================================================
# gsf_tile.views.sdc : tile constraints for timing views
# ============================================================================
set sdc_mode views
source [file join [file dirname [info script]] gsf_tile.common.sdc]
