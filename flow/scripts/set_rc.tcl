source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M4 and M5, so the estimate takes M5 rather than the platform's average
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops the drop analysis of the top's grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
