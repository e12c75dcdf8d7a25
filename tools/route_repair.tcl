# ============================================================================
# route_repair.tcl : laypnr repair on extracted parasitics after routing
# ============================================================================
# Hold found its margin at global route but lost most of it to the real
# wires; laypnr's own routed repair extracts, repairs, routes again and
# undoes rounds that make things worse. It aims at the level's margins,
# which tools.mk passes under names that the routing step keeps.
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The placement ECO for the router's last violations follows the repair.
source $::env(ROUTE_ECO_TCL)
