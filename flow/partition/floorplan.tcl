source $::env(FLOW_SETTINGS)/floorplan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set margin $floorplan(core_margin)
set die_width [expr {$floorplan(core_width) + 2 * $margin}]
set die_height [expr {$floorplan(core_height) + 2 * $margin}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $floorplan(core_width)}] [expr {$margin + $floorplan(core_height)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# PIN SLOTS
# M5 tracks along the north and south edges at the pin step, less those that
# a grid strap pair covers, so that each pin runs straight up into the core
set pin_layer [$tech findLayer $floorplan(pin_layer)]
set pin_guard 0.036   ;# half a pin and a spacing
set strap_span [expr {2 * $floorplan(m5_width) + $floorplan(m5_spacing)}]
set slots {}
set track_index 0
foreach x_dbu [[$block findTrackGrid $pin_layer] getGridX] {
  set x [expr {$x_dbu / double($dbu)}]
  if {[incr track_index] % $floorplan(pin_track_step) != 0} continue
  if {$x < $core_x0 + 0.5 || $x > $core_x1 - 0.5} continue
  set phase [expr {fmod($x - $core_x0 - $floorplan(m5_offset) + $pin_guard, $floorplan(m5_pitch))}]
  if {$phase < 0} {
    set phase [expr {$phase + $floorplan(m5_pitch)}]
  }
  if {$phase < $strap_span + 2 * $pin_guard} continue
  lappend slots $x
}

# ports in bus order, where each name given is a port or a bus
proc bus_ports {block args} {
  set names {}
  foreach bus $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus || [string first "$bus\[" $name] == 0} {
        lappend bits $name
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_pin_group {ports slots first edge_y} {
  global floorplan
  set index $first
  foreach port $ports {
    place_pin -pin_name $port -layer $floorplan(pin_layer) \
      -location [list [lindex $slots $index] $edge_y] -force_to_die_boundary
    incr index
  }
  return $index
}

# SOUTH EDGE
# spine buses either side of clk at the centre, with this slice's egress
# lines to the west and the crossbar's beats for this slice to the east
set xbar_out [bus_ports $block xbar_out_valid xbar_out_dest xbar_out_data xbar_out_credit]
set xbar_in [bus_ports $block xbar_in_valid xbar_in_source xbar_in_data]
set spine_tail [bus_ports $block retire_valid retire_source retire_copy retire_drop retire_error \
  clear_valid clear_copy rst_n]
set centre 0
foreach x $slots {
  if {abs($x - $die_width / 2) < abs([lindex $slots $centre] - $die_width / 2)} {
    set centre [lsearch -exact $slots $x]
  }
}
place_pin_group clk $slots $centre 0
place_pin_group $xbar_out $slots [expr {$centre - [llength $xbar_out]}] 0
set next [place_pin_group $xbar_in $slots [expr {$centre + 1}] 0]
set next [place_pin_group $spine_tail $slots [expr {$next + $floorplan(pin_group_gap)}] 0]

# MACRO COLUMNS
# fakeregfile pins are all on the left edge in M4. Each column of two is
# placed with the lower macro flipped, so both read ports meet at the column's
# middle, and every pin lands on an M4 track.
proc macros_of {block master} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts [$inst getName]
    }
  }
  return [lsort -dictionary $insts]
}

# After a first placement the macro is moved up onto the M4 tracks, and
# sideways, away from its back, until its pins lie midway between two M5
# tracks. With an M5 track over a pin the router drops its access via on the
# pin, and the via's M4 reaches the macro's own supply stripes.
proc place_on_track {block name x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set pin_box [[$inst findITerm wen_in] getBBox]

  set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    if {$track >= $centre} break
  }
  set dy [expr {$track - $centre}]

  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set pins_west [expr {[$pin_box xMin] == [[$inst getBBox] xMin]}]
  set dx {}
  foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
    set middle [expr {($left + $right) / 2}]
    if {$pins_west && $middle <= $centre} {
      set dx [expr {$middle - $centre}]
    } elseif {!$pins_west && $middle >= $centre} {
      set dx [expr {$middle - $centre}]
      break
    }
  }

  $inst setPlacementStatus PLACED
  set x_new [expr {$x + $dx / double($dbu)}]
  set y_new [expr {$y + $dy / double($dbu)}]
  place_macro -macro_name $name -location [list $x_new $y_new] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # The M5 tracks just inside the pin edge stay free, because a via there
  # lands its M4 beside the macro's own supply stripes.
  set box [$inst getBBox]
  set depth [expr {round($::floorplan(pin_keepout) * $dbu)}]
  set pin_width [$pin_box dx]
  if {$pins_west} {
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {[$box xMin] + $pin_width}] [$box yMin] \
      [expr {[$box xMin] + $depth}] [$box yMax]
  } else {
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {[$box xMax] - $depth}] [$box yMin] \
      [expr {[$box xMax] - $pin_width}] [$box yMax]
  }
  return [expr {$y_new + [[$inst getMaster] getHeight] / double($dbu)}]
}

# data macros by lane, from the xbar_in bit that their write data holds
proc stored_bit {name} {
  set lowest 1000000
  set registers [get_cells -of_objects [get_fanin -to [get_pins $name/wdata_in*] -flat -startpoints_only]]
  foreach source [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -flat -startpoints_only] {
    if {[regexp {^xbar_in_data\[(\d+)\]$} [get_full_name $source] -> bit] && $bit < $lowest} {
      set lowest $bit
    }
  }
  return $lowest
}

set lanes {}
foreach name [macros_of $block $floorplan(data_master)] {
  dict lappend lanes [expr {[stored_bit $name] / 64}] $name
}
if {[dict keys $lanes] ne {0 1} || [llength [dict get $lanes 0]] != 2 || [llength [dict get $lanes 1]] != 2} {
  error "data macros do not split into two lanes of two by xbar_in_data: $lanes"
}

set data_height [expr {[[[ord::get_db] findMaster $floorplan(data_master)] getHeight] / double($dbu)}]
set data_width [expr {[[[ord::get_db] findMaster $floorplan(data_master)] getWidth] / double($dbu)}]
set side_height [expr {[[[ord::get_db] findMaster $floorplan(side_master)] getHeight] / double($dbu)}]
set side_width [expr {[[[ord::get_db] findMaster $floorplan(side_master)] getWidth] / double($dbu)}]
set site_width 0.054

# check-bit and header macros flush with the east edge, facing west
set side [macros_of $block $floorplan(side_master)]
set side_x [expr {$core_x1 - $side_width}]
set side_y [expr {$core_y0 + ($floorplan(core_height) - 2 * $side_height - $floorplan(stack_gap)) / 2}]
lassign $side lower upper
set top [place_on_track $block $lower $side_x $side_y MX]
place_on_track $block $upper $side_x [expr {$top + $floorplan(stack_gap)}] R0

# The data pair stands back to back as far east as the channel that lane 1
# shares with the side column allows, so the ingress logic and the scoreboard
# get the whole west of the core. Lane 0 faces west, lane 1 east.
set lane_x [expr {$side_x - $floorplan(shared_channel) - $data_width}]
set lane_x [expr {$core_x0 + floor(($lane_x - $core_x0) / $site_width) * $site_width}]
set column_y [expr {$core_y0 + ($floorplan(core_height) - 2 * $data_height - $floorplan(stack_gap)) / 2}]
lassign [dict get $lanes 0] lower upper
set top [place_on_track $block $lower [expr {$lane_x - $data_width}] $column_y MX]
place_on_track $block $upper [expr {$lane_x - $data_width}] [expr {$top + $floorplan(stack_gap)}] R0
lassign [dict get $lanes 1] lower upper
set top [place_on_track $block $lower $lane_x $column_y R180]
place_on_track $block $upper $lane_x [expr {$top + $floorplan(stack_gap)}] MY

# NORTH EDGE
# slice egress over the data macros and ingress west of it
set slice_out [bus_ports $block slice_out_valid slice_out_ready slice_out_data slice_out_check \
  slice_out_header slice_out_beat]
set slice_in [bus_ports $block slice_in_valid slice_in_ready slice_in_data slice_in_check \
  slice_in_header slice_in_beat slice_in_dest]

# slice_out bits 63 and 64 meet over the line where the two lanes stand back to back
set lane_slot 0
while {[lindex $slots $lane_slot] < $lane_x} {
  incr lane_slot
}
set slice_out_first [expr {$lane_slot - [lsearch -exact $slice_out {slice_out_data[64]}]}]
place_pin_group $slice_out $slots $slice_out_first $die_height
place_pin_group $slice_in $slots \
  [expr {$slice_out_first - $floorplan(pin_group_gap) - [llength $slice_in]}] $die_height

# ring, scan and anything not named above follow the spine tail
set rest {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend rest [$bterm getName]
  }
}
place_pin_group [lsort -dictionary $rest] $slots [expr {$next + $floorplan(pin_group_gap)}] 0

