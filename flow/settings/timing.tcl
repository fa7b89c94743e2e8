# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um, a mix of low layers. The tree is
# routed on M5 and above, so its estimate takes M5's values.
set_wire_rc -clock -layer M5

# CELLS
# SDFL and the plain flops have no place after the scan swap. The logic cells
# of fractional drive are used: freed, they took 5% off the cell area with no
# router violation left and no pin access message (run 023). The delay cells
# (HB) serve only hold repair. INVxp has the footprint of INVx1 and only a
# weaker drive, and x1p5 was placed twice in a trial, so both stay out.
set_dont_use {*x1p5_ASAP7* INVxp*_ASAP7* HB*_ASAP7* SDFL* DFFHQx4* DFFHQNx* ICG*}

# SCAN
# The functional SDC holds scan_en at 0, which hides the chains' QN to SI hops.
# The flow leaves it free so that hold repair pads them, while sign-off times
# each mode with its own case analysis. The shift SDC already holds it at 1.
if {![info exists ::env(SHIFT_MODE)]} {
  unset_case_analysis [get_ports scan_en]
}

# RING NODE BOUND IN SHIFT
# The functional SDC bounds the ring node's held words to one core cycle
# between ring_clk and clk. The shift SDC times the same paths for hold on the
# shift clocks, so its sessions set the bound too. Without it their hold repair
# padded these paths past the bound with delay cells (run 023).
if {[info exists ::env(SHIFT_MODE)]} {
  set_max_delay 888 -ignore_clock_latency -from [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}] -to [get_clocks shift]
  set_max_delay 888 -ignore_clock_latency -from [get_cells {u_ring_node.u_access.status_q* u_ring_node.u_access.data_q*}] -to [get_clocks shift_ring]
}
