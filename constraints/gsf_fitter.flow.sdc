# ============================================================================
# gsf_fitter.flow.sdc : top constraints for layout, scan controls free
# ============================================================================
# scan_en and test_mode stay free here, so that layout repairs the shift paths
# for hold together with the functional ones.
set sdc_mode flow
source [file join [file dirname [info script]] gsf_fitter.common.sdc]
