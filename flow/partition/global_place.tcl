source $::env(FLOW_SETTINGS)/floorplan.tcl
source $::env(FLOW_SETTINGS)/place.tcl

set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# The spare cells go in between global and detailed placement, so legalizing
# waits for the placement stage.
global_placement -timing_driven -routability_driven -density $place(density)
