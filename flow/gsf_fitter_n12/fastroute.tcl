# ============================================================================
# fastroute.tcl : global routing layers and their reserve, twelve tiles
# ============================================================================
# As the released top, but M6 keeps 15% in place of 25%. Over the input and
# result SRAMs, which block M1 to M4, M6 is the only horizontal layer, and
# most overflow of the first global routes (runs N0b to N3) lay on it at an
# SRAM's edge. M6 has pins only on the tiles' pin edges.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5    0.10
set_global_routing_layer_adjustment M6    0.15
set_global_routing_layer_adjustment M7    0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
