source $::env(FLOW_SETTINGS)/floorplan.tcl
source $::env(FLOW_SETTINGS)/clock_tree.tcl
source $::env(FLOW_SETTINGS)/route.tcl

# TIMING ECO
# Detailed routes move the port paths and the deepest logic against the global
# routes. The routed database is repaired on its extracted wires, and only the
# nets whose pins changed are routed again.
set block [ord::get_db_block]
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # a cell swapped to another Vt keeps its pin shapes
      regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $footprint"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
# The extraction is not read back, so the repair times the routed database on
# wires that the timer estimates from the placement, and the report after the
# new routes judges it on extracted wires. Read back, the extraction left the
# repair only sizing cells and the partition 30 ps short, and an explicit
# placement estimate ended 4 ps worse than this (run 020).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set before [net_pins $block]
# In the shift session only hold is repaired, on the shift SDC.
if {![info exists ::env(SHIFT_MODE)]} {
  # Cells on paths that meet keep their size and Vt, because the repair would
  # otherwise give their slack away for area and leakage, down to the margin,
  # and the new routes then take more than that.
  #
  # The hold buffers stand untouched. Those of the shift stage pad the ring
  # node's paths between its two clocks, which the functional SDC leaves
  # without a hold check, so the setup repair would take them out as dead
  # delay.
  set hold_buffers [get_cells hold*]
  set_dont_touch $hold_buffers
  repair_timing -setup -setup_margin $route(eco_setup_margin) -skip_size_down -skip_vt_swap
  unset_dont_touch $hold_buffers
}
set hold_options [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : ""}]
repair_hold -hold_margin $clock_tree(hold_margin) {*}$hold_options
detailed_placement
check_placement -verbose
global_connect

# nets whose pins changed, moved or were resized lose their wires
set changed 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "timing eco: $changed nets to route again"

# Guides are made only once the repair is done, which is then timed on the
# extracted wires alone. The router keeps the wires that are left.
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(adjustment)
global_route

# DETAILED ROUTE OF THE CHANGED NETS
lassign [split $floorplan(signal_layers) -] bottom top
detailed_route -output_drc reports/$::env(OUTPUT).drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
