# Wire values for estimates

# Take the platform's values for each layer and for signal wires
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, which holds the trunks with the least resistance
# of the layers that clocks may use, in place of the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
