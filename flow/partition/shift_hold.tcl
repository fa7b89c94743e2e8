source $::env(FLOW_SETTINGS)/clock_tree.tcl

# SHIFT-MODE HOLD
# In scan shift both clock pins carry the shift clock, so the paths between
# ring_clk and clk registers, which the functional SDC bounds only for setup,
# are timed for hold across trees of different insertion. So are the ring
# outputs, whose hold counts from the shift clock's mean arrival, which the
# longer clk tree sets. This session reads the shift SDC alone.
estimate_parasitics -global_routing
repair_hold -hold_margin $clock_tree(hold_margin) {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement -verbose
global_connect
