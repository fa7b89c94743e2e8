# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um, a mix of low layers. The tree is
# routed on M5 and above, so its estimate takes M5's values.
set_wire_rc -clock -layer M5

# CELLS
# Thin cells crowd the pins, and SDFL and the plain flops have no place after
# the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFHQNx* ICG*}

# SCAN
# The functional SDC holds scan_en at 0, which hides the chains' QN to SI hops.
# The flow leaves it free so that hold repair pads them, while sign-off times
# each mode with its own case analysis. The shift SDC already holds it at 1.
if {![info exists ::env(SHIFT_MODE)]} {
  unset_case_analysis [get_ports scan_en]
}
