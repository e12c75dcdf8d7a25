# ============================================================================
# fastroute.tcl : global routing layers and their reserve at the top
# ============================================================================
# Sourced at the floorplan (FASTROUTE_TCL); the layout keeps the settings for
# the later stages. The reserve on each layer is the share of its tracks that
# global routing leaves to the detailed router for pin access. At the top,
# the cells' pins lie on M1 and M2, and the macros' pins on M4 and M6 at the
# tile and SRAM edges. M5 and M7 carry no pins, so they keep 10% in place of
# the 25% of the other layers.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
