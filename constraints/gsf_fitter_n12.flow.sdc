# ============================================================================
# gsf_fitter_n12.flow.sdc : derivative top constraints for layout
# ============================================================================
set sdc_mode flow
source [file join [file dirname [info script]] gsf_fitter.common.sdc]

# Scan controls
# scan_en and test_mode change only between shift and capture, with the
# clocks stopped. The bound between the two clocks would give their trees
# 709 ps, which the derivative's 472 um die does not allow, so layout times
# them at the shift period. Sign-off holds both at a constant in every mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
