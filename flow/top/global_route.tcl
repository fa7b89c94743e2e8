source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/6_shift_hold.odb
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The top routes on M2 to M7. Clock nets stay on M4 and above.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_ROUTE_ADJUSTMENT)
set reports $::env(TOP_BUILD)/reports
global_route -allow_congestion

# REPAIR ON ROUTED WIRES
# Setup and hold are repaired once more on the global routes' wires, and the
# design is routed again.
estimate_parasitics -global_routing

# The SDC is read again on these wires, so that the port delays count from
# the register nearest the mean clock arrival on them, as in the shift hold
# stage.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -skip_buffer_removal

# Hold is padded only where an end misses the margin (TOP_HOLD_OPTIONS).
# Padding the ends that already meet it adds far more buffers than the misses
# need, and those on the slice*_in_ready outputs take their setup in flat
# timing.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) {*}$::env(TOP_HOLD_OPTIONS)
detailed_placement
check_placement -verbose
global_route -guide_file $::env(TOP_BUILD)/7_global_route.guide \
  -congestion_report_file $reports/7_global_route.congestion.rpt -allow_congestion -verbose

# CONGESTION MAP
# Usage and capacity of the routed gcells, summed by direction over tiles of
# ten by ten gcells, with the outlines that the map is drawn against.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set horizontal {}
set vertical {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} { continue }
  if {[$layer getDirection] eq "HORIZONTAL"} { lappend horizontal $layer } else { lappend vertical $layer }
}
proc tile_sum {layers i0 i1 j0 j1} {
  set use 0.0
  set cap 0.0
  foreach layer $layers {
    for {set i $i0} {$i < $i1} {incr i} {
      for {set j $j0} {$j < $j1} {incr j} {
        set use [expr {$use + [$::grid getUsage $layer $i $j]}]
        set cap [expr {$cap + [$::grid getCapacity $layer $i $j]}]
      }
    }
  }
  return [list $use $cap]
}

set map [open $reports/7_global_route.congestion.csv w]
set die [$block getDieArea]
puts $map "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  puts $map "block,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
puts $map "keepout,[$keepout xMin],[$keepout yMin],[$keepout xMax],[$keepout yMax]"
set tile 10
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
for {set i 0} {$i < $columns} {incr i $tile} {
  set i1 [expr {min($i + $tile, $columns)}]
  for {set j 0} {$j < $rows} {incr j $tile} {
    set j1 [expr {min($j + $tile, $rows)}]
    lassign [tile_sum $horizontal $i $i1 $j $j1] h_use h_cap
    lassign [tile_sum $vertical $i $i1 $j $j1] v_use v_cap
    puts $map [format "tile,%d,%d,%d,%d,%.0f,%.0f,%.0f,%.0f" [lindex $grid_x $i] [lindex $grid_y $j] \
      [lindex $grid_x $i1] [lindex $grid_y $j1] $h_use $h_cap $v_use $v_cap]
  }
}
close $map

# KEEP-OUT GAPS
# Nets that pass the keep-out through the gaps above and below it. A net
# counts on a layer where one of its guides on that layer crosses the
# keep-out's centre line within the gap. Tracks are those of the layer
# across the gap.
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] <= [$keepout yMin]} { set spine_bottom [expr {max($spine_bottom, [$box yMax])}] }
  if {[$box yMin] >= [$keepout yMax]} { set spine_top [expr {min($spine_top, [$box yMin])}] }
}
set centre_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set gap_bounds [list above [$keepout yMax] $spine_top below $spine_bottom [$keepout yMin]]
set crossing [dict create]
set guides [open $::env(TOP_BUILD)/7_global_route.guide]
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $fields] != 5} { continue }
  lassign $fields x0 y0 x1 y1 layer
  if {$x0 > $centre_x || $x1 <= $centre_x || $x1 - $x0 <= $y1 - $y0} { continue }
  foreach {gap low high} $gap_bounds {
    if {$y1 > $low && $y0 < $high} { dict set crossing $gap $layer $net 1 }
  }
}
close $guides

set gaps [open $reports/7_global_route.gaps.rpt w]
puts $gaps [format "%-6s %-6s %6s %7s %9s %8s" gap layer nets tracks height_um use_pct]
foreach {gap low high} $gap_bounds {
  set total_nets 0
  set total_tracks 0
  foreach layer $horizontal {
    set name [$layer getName]
    set nets [expr {[dict exists $crossing $gap $name] ? [dict size [dict get $crossing $gap $name]] : 0}]
    set tracks [expr {($high - $low) / [$layer getPitch]}]
    incr total_nets $nets
    incr total_tracks $tracks
    puts $gaps [format "%-6s %-6s %6d %7d %9.1f %8.1f" $gap $name $nets $tracks \
      [expr {($high - $low) / double($dbu)}] [expr {100.0 * $nets / $tracks}]]
  }
  puts $gaps [format "%-6s %-6s %6d %7d %9s %8.1f" $gap all $total_nets $total_tracks "" \
    [expr {100.0 * $total_nets / $total_tracks}]]
}
close $gaps

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $reports/7_global_route.max.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -corner fast > $reports/7_global_route.min.rpt
report_spine_hops $reports/7_global_route.hops.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 7_global_route
