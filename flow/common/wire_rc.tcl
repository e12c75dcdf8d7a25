# ============================================================================
# wire_rc.tcl : wire parasitics for estimates before extraction
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure (51 ohm/um) is that of the lowest layers, while
# clock nets route on M4 and above, so clocks take M5's figure (19 ohm/um).
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a grid that reaches them; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
