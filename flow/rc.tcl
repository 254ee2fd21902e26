# ----------------------------------------------------------------------------
# rc.tcl  Wire and layer parasitics for estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated with the values of M5 (19 ohm/um) in place of
# the platform's 51 ohm/um, which overstate the tree's insertion delay.
set_wire_rc -clock -layer M5

# The platform gives the power mesh layers no resistance, which stops the
# grid analysis of the final report. The values are those of the extraction
# rules for the narrowest wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
