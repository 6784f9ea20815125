# ============================================================================
# rc.tcl : layer and wire parasitics for estimates
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform takes clock wires at 51 ohm/um, a figure for the lower layers.
# Clock trunks go on M5, so the clock estimate uses that layer.
set_wire_rc -clock -layer M5
