source $::env(FLOW_SETTINGS)/place.tcl

estimate_parasitics -placement

# PORT BUFFERS
# every switching port gets its own buffer at the pin, and the clocks keep their trees
buffer_ports -inputs -outputs
repair_design
global_connect
