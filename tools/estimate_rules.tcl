# ============================================================================
# estimate_rules.tcl : laypnr estimates that foretell extraction
# ============================================================================
# Sourced by a level's wire parasitics file where its config.mk names this
# hook (ESTIMATE_RULES_TCL). Without extraction rules, laypnr prices each wire
# by set_wire_rc and set_layer_rc alone; with them its estimate_parasitics
# foretells the extraction that the routed repair and sign-off make. -flow
# keeps the rules in force when the flow's scripts set wire values again.
set_extraction_rules_file -flow $::env(RCX_RULES)
