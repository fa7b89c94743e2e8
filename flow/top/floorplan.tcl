source $::env(TOP_SCRIPTS)/load.tcl

read_verilog $::env(TOP_NETLIST)
link_design xcf_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SCAN FLOPS
# Synthesis leaves scan to layout. Each DFFHQN becomes the SDFH of the same
# drive and Vt, rebuilt under its own name because the pins differ, with its
# scan enable on scan_en. The chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} { continue }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    puts "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    exit 1
  }
}
puts "scan swap: $swapped flops now SDFH"

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(TOP_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc up_to {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

set partition [[ord::get_db] findMaster xcf_partition]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set channel $::env(TOP_CHANNEL_UM)
set strip [up_to $::env(TOP_STRIP_UM) $row_height]

set lower_y $strip
set upper_y [up_to [expr {$lower_y + $part_height + $::env(TOP_SPINE_UM)}] $row_height]
set die_width [up_to [expr {4 * $part_width + 3 * $channel}] $site_width]
set die_height [up_to [expr {$upper_y + $part_height + $::env(TOP_STRIP_UM)}] $row_height]

# The slice pins reach 0.3 um into the die on M5, where the via stacks of an
# outermost rail would touch them and be dropped, so the rows start two rows
# in from the north and south edges.
set edge_inset [expr {2 * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $edge_inset $die_width [expr {$die_height - $edge_inset}]" -site $::env(TOP_SITE)
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Upper row u_partition_0..3 in R0 with slice pins north, lower row
# u_partition_4..7 mirrored so that their slice pins face south.
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k % 4}]
  set x [expr {$column * ($part_width + $channel)}]
  if {$k < 4} {
    place_macro -macro_name u_partition_$k -location "$x $upper_y" -orientation R0
  } else {
    place_macro -macro_name u_partition_$k -location "$x $lower_y" -orientation MX
  }
  [$block findInst u_partition_$k] setPlacementStatus FIRM
}

# TSV KEEP-OUT
# The keep-out covers the stacking team's field and its ring of via drivers,
# and holds no cells, no wires on any layer and no straps.
set keepout $::env(TOP_KEEPOUT_UM)
set spine_bottom [expr {$lower_y + $part_height}]
set spine_top $upper_y
set keepout_x [expr {$die_width * $::env(TOP_KEEPOUT_X_PCT) / 100.0 - $keepout / 2.0}]
set keepout_y [expr {($spine_bottom + $spine_top) / 2.0 - $keepout / 2.0}]
set keepout_box [list [um $keepout_x] [um $keepout_y] [um [expr {$keepout_x + $keepout}]] [um [expr {$keepout_y + $keepout}]]]

set blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# ROWS
# Rows stay in the strips and the spine, one row clear of the partitions so
# that no rail touches a partition's obstruction. The channels between
# partitions are plain routing, so their short rows are removed.
cut_rows -halo_width_x 0 -halo_width_y $row_height -row_min_width [expr {$channel + 2 * $site_width}]

# The row cutter sees macros only, so rows through the keep-out are split
# here. Rows stop a micron short of it, because a rail any closer is cut by
# the obstruction's spacing and left without a strap.
set row_halo [um 1.0]
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set keep_x0 [expr {$keep_x0 - $row_halo}]
set keep_y0 [expr {$keep_y0 - $row_halo}]
set keep_x1 [expr {$keep_x1 + $row_halo}]
set keep_y1 [expr {$keep_y1 + $row_halo}]
set step [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} { continue }
  if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} { continue }
  set name [$row getName]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set orient [$row getOrient]
  set west_sites [expr {($keep_x0 - $row_x) / $step}]
  set east_x [expr {$row_x + (($keep_x1 - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}
# The tap inserter cuts rows again around macros, by its own halo of 2 um
# unless told, which would leave only half of each strip.
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x 0 -halo_width_y $row_height

# SLICE PINS
# Each slice port sits on the die edge right over the partition pin that it
# feeds, so that its buffer lands in the strip between them.
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^slice([0-7])_} $name -> k]} { continue }
  set target ""
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_partition_$k"} { set target $iterm }
  }
  if {$target eq ""} {
    puts "port $name does not reach u_partition_$k"
    exit 1
  }
  set pin_box [$target getBBox]
  set pin_layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {$k < 4 ? $die_height : 0.0}]
  place_pin -pin_name $name -layer [$pin_layer getName] -location "$x $y" \
    -pin_size "[expr {[$pin_box dx] / double($dbu)}] $::env(TOP_PIN_LENGTH_UM)" -force_to_die_boundary
}

# WEST PINS
# Hub, ring, clocks, resets and scan enter the spine from the west, in the
# order in which they reach the crossbar, the tracker and the ring node.
set west_order {clk rst_n hub_open_* hub_done_* ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_mode scan_in* scan_out*}
set west_pins {}
foreach pattern $west_order {
  foreach term [lsort -dictionary [get_ports $pattern]] {
    lappend west_pins [get_full_name $term]
  }
}
set pitch [expr {$::env(TOP_WEST_PIN_PITCH_UM)}]
set y [expr {($spine_bottom + $spine_top) / 2.0 + ([llength $west_pins] - 1) * $pitch / 2.0}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $::env(TOP_PIN_LAYER_HOR) -location "0 $y" \
    -pin_size "$::env(TOP_PIN_LENGTH_UM) 0.024" -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    puts "port [$term getName] is not placed"
    exit 1
  }
}

puts [format "die %.3f x %.3f um, spine %.3f um, strip %.3f um, keep-out at %.3f %.3f" \
  $die_width $die_height [expr {$spine_top - $spine_bottom}] $strip $keepout_x $keepout_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xcf_partition"} { continue }
  set box [$inst getBBox]
  puts [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_stage 1_floorplan
