source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4
# and M5, which have about 20. Estimate the clock nets as M5 wires instead.
set_wire_rc -clock -layer M5
