# ============================================================================
# gsf_fitter.shift.sdc : top constraints, scan shift mode
# ============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] gsf_fitter.common.sdc]
