# ============================================================================
# gsf_fitter.func.sdc : top constraints, functional mode
# ============================================================================
set sdc_mode func
source [file join [file dirname [info script]] gsf_fitter.common.sdc]
