# ============================================================================
# wire_rc.tcl : wire parasitics for estimates, twelve tiles
# ============================================================================
# The released values, then the tool hook that has estimates foretell
# extraction from the extraction rules.
source [file join [file dirname [info script]] .. common wire_rc.tcl]
source $::env(ESTIMATE_RULES_TCL)
