# ============================================================================
# gsf_fitter.views.sdc : top constraints for timing views
# ============================================================================
set sdc_mode views
source [file join [file dirname [info script]] gsf_fitter.common.sdc]
