source $::env(FLOW_SETTINGS)/clock_tree.tcl

# PORT-ENABLED CLOCK GATES
# A gate whose enable comes from an input port sits near the root, well ahead
# of the registers that the port budget counts from, and its enable setup is
# long at RVT. Those gates take the faster Vt of the same drive, which keeps
# their footprint.
set swapped {}
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
  set from_port 0
  foreach source [get_fanin -to [get_pins [get_full_name $gate]/ENA] -flat -startpoints_only] {
    set name [get_full_name $source]
    if {[string first / $name] < 0 && [get_ports -quiet $name] ne ""} {
      set from_port 1
    }
  }
  if {!$from_port} continue
  set master [get_property $gate ref_name]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$clock_tree(port_gate_vt)" faster
  if {$faster ne $master} {
    replace_cell $gate $faster
    lappend swapped [get_full_name $gate]
  }
}
puts "clock gates on port enables: [llength $swapped] to $clock_tree(port_gate_vt) ([join $swapped {, }])"

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_tree(buffers) \
  -root_buf $clock_tree(root) \
  -max_skew $clock_tree(max_skew)
detailed_placement
source [file dirname $::env(PARTITION_SCRIPTS)]/scan_order.tcl
set ::clock_tree_built 1
source $::env(PARTITION_SCRIPTS)/constraints.tcl

# SETUP AND HOLD
estimate_parasitics -placement
repair_timing -setup
repair_hold -hold_margin $clock_tree(hold_margin)
detailed_placement
check_placement -verbose
global_connect
