source $::env(FLOW_SETTINGS)/floorplan.tcl
source $::env(FLOW_SETTINGS)/clock_tree.tcl
source $::env(FLOW_SETTINGS)/route.tcl

set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(adjustment)
global_route

# REPAIR ON ROUTED WIRES
# Hold estimated on placement reads better than after routing.
estimate_parasitics -global_routing
repair_timing -setup
repair_hold -hold_margin $clock_tree(hold_margin)
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file reports/$::env(OUTPUT).congestion.rpt -verbose

# CONGESTION MAP
# Use and capacity of the gcells on M2 to M6, summed by direction over tiles
# of four by four gcells, with the macro outlines, as the map script reads them
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set horizontal {}
set vertical {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 6} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}
proc tile_sum {grid layers i0 i1 j0 j1} {
  set use 0.0
  set capacity 0.0
  foreach layer $layers {
    for {set i $i0} {$i < $i1} {incr i} {
      for {set j $j0} {$j < $j1} {incr j} {
        set use [expr {$use + [$grid getUsage $layer $i $j]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      }
    }
  }
  return [list $use $capacity]
}

set map [open reports/$::env(OUTPUT).congestion.csv w]
set die [$block getDieArea]
puts $map "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $map "block,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
set tile 4
for {set i 0} {$i < [llength $grid_x] - 1} {incr i $tile} {
  set i1 [expr {min($i + $tile, [llength $grid_x] - 1)}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j $tile} {
    set j1 [expr {min($j + $tile, [llength $grid_y] - 1)}]
    lassign [tile_sum $grid $horizontal $i $i1 $j $j1] h_use h_capacity
    lassign [tile_sum $grid $vertical $i $i1 $j $j1] v_use v_capacity
    puts $map [format "tile,%d,%d,%d,%d,%.0f,%.0f,%.0f,%.0f" [lindex $grid_x $i] [lindex $grid_y $j] \
      [lindex $grid_x $i1] [lindex $grid_y $j1] $h_use $h_capacity $v_use $v_capacity]
  }
}
close $map
