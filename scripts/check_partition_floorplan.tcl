# TARGETS
set target(utilization)    53.0   ;# percent of the core at the start: cells, taps and macros
set target(utilization_tolerance) 2.0
set target(placed_utilization_max) 62.0   ;# room left for the tree and hold buffers
set target(aspect)         1.5    ;# core width over height
set target(aspect_tolerance) 0.1
set target(clock_offset)   1.0    ;# clk pin from the south edge's centre, um
set target(spine_offset)   3.0    ;# centre of the spine buses from the edge's centre, um

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# a missing or unreadable input fails the check, as a failed rule does
foreach name {DEF STAGE TECH_LEF CELL_LEFS FLOW_SETTINGS LIMITS} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment has no $name"
    exit 1
  }
}
if {$::env(STAGE) ni {floorplan placed}} {
  puts "FAIL STAGE is $::env(STAGE), not floorplan or placed"
  exit 1
}
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  source $::env(FLOW_SETTINGS)/floorplan.tcl
  set limits [read [open $::env(LIMITS)]]
} message]} {
  puts "FAIL cannot read the inputs: $message"
  exit 1
}
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  puts "FAIL the limits file names no top_layer and top_supply_layer"
  exit 1
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $::env(DEF) as $::env(STAGE)"

# UTILIZATION AND ASPECT
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$::env(STAGE) eq "floorplan"} {
  if {abs($utilization - $target(utilization)) > $target(utilization_tolerance)} {
    fail [format "start utilization %.1f%%, target %.1f +- %.1f" $utilization $target(utilization) $target(utilization_tolerance)]
  } else {
    pass [format "start utilization %.1f%%" $utilization]
  }
} else {
  if {$utilization > $target(placed_utilization_max)} {
    fail [format "placed utilization %.1f%% over %.1f%%" $utilization $target(placed_utilization_max)]
  } else {
    pass [format "placed utilization %.1f%%" $utilization]
  }
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  } else {
    pass "every instance placed"
  }
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target(aspect)) > $target(aspect_tolerance)} {
  fail [format "core aspect %.2f, target %.2f +- %.2f" $aspect $target(aspect) $target(aspect_tolerance)]
} else {
  pass [format "core aspect %.2f (%.3f x %.3f um)" $aspect [um [$core dx]] [um [$core dy]]]
}

# PIN SIDES
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set signal_pins 0
set bus_x {}
set spine_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  incr signal_pins
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set wanted [expr {[string match slice_* $name] ? "north" : "south"}]
  if {$edge ne $wanted} {
    fail "port $name is on the $edge side, not $wanted"
  }
  if {$layer ne $floorplan(pin_layer)} {
    fail "port $name is on $layer, not $floorplan(pin_layer)"
  }
  if {$name eq "clk" && abs($x - $centre_x) > $target(clock_offset) * $dbu} {
    fail [format "clk is %.2f um from the south edge's centre" [um [expr {$x - $centre_x}]]]
  }
  if {[regexp {^(xbar_out_data|xbar_in_data|slice_in_data|slice_out_data)\[(\d+)\]$} $name -> bus bit]} {
    dict set bus_x $bus $bit $x
  }
  if {[string match xbar_* $name]} {
    lappend spine_x $x
  }
}
pass "$signal_pins signal ports checked for side and layer"
dict for {bus bits} $bus_x {
  set last -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if {$x <= $last} {
      fail "$bus\[$bit\] is not east of the bit before it"
    }
    set last $x
  }
}
pass "bus order of [join [dict keys $bus_x] {, }]"
set spine_centre [expr {([tcl::mathfunc::min {*}$spine_x] + [tcl::mathfunc::max {*}$spine_x]) / 2.0}]
if {abs($spine_centre - $centre_x) > $target(spine_offset) * $dbu} {
  fail [format "spine buses centred %.2f um from the south edge's centre" [um [expr {$spine_centre - $centre_x}]]]
} else {
  pass [format "spine buses centred within %.2f um" [um [expr {abs($spine_centre - $centre_x)}]]]
}

# MACROS
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
if {$m4_grid eq "NULL"} {
  puts "FAIL the DEF has no M4 tracks"
  exit 1
}
set m4_tracks [$m4_grid getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, not 6"
}

# pin edge of each macro, from where its signal pins lie
set faces {}
foreach macro $macros {
  set box [$macro getBBox]
  set west 0
  set east 0
  set off_track 0
  set under_m5 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
    if {[lsearch -sorted -integer $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
      incr off_track
    }
    # an M5 track over a pin draws the router's access via onto the pin
    foreach track $m5_tracks {
      if {$track > [$pin xMax]} break
      if {$track >= [$pin xMin]} {
        incr under_m5
        break
      }
    }
  }
  set name [$macro getName]
  if {$west > 0 && $east == 0} {
    dict set faces $name west
  } elseif {$east > 0 && $west == 0} {
    dict set faces $name east
  } else {
    fail "$name has pins on no single side edge ($west west, $east east, orientation [$macro getOrient])"
    continue
  }
  if {$off_track > 0} {
    fail "$name has $off_track pins off the M4 tracks"
  }
  if {$under_m5 > 0} {
    fail "$name has $under_m5 pins under an M5 track"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name is not inside the core"
  }
}

# Each pin edge needs the stated channel up to the next obstacle: the core
# edge, or a macro's back. Where the other macro's pins face this one, the
# channel is shared and needs twice that.
set channel [expr {$floorplan(pin_channel) * $dbu}]
dict for {name face} $faces {
  set box [[$block findInst $name] getBBox]
  if {$face eq "west"} {
    set free [expr {[$box xMin] - [$core xMin]}]
  } else {
    set free [expr {[$core xMax] - [$box xMax]}]
  }
  set needed $channel
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] eq $name} continue
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$face eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
      set facing [expr {[dict get $faces [$other getName]] eq "east"}]
    } elseif {$face eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      set facing [expr {[dict get $faces [$other getName]] eq "west"}]
    } elseif {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
      fail "$name overlaps [$other getName]"
      continue
    } else {
      continue
    }
    if {$gap < $free} {
      set free $gap
      set needed [expr {$facing ? 2 * $channel : $channel}]
    }
  }
  if {$free < $needed} {
    fail [format "%s faces %s across %.2f um, less than %.2f" $name $face [um $free] [um $needed]]
    continue
  }

  # the channel must hold cells once placed
  if {$::env(STAGE) eq "placed"} {
    set x0 [expr {$face eq "west" ? [$box xMin] - $channel : [$box xMax]}]
    set x1 [expr {$x0 + $channel}]
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= [$box yMin] && $y < [$box yMax]} {
        incr cells
      }
    }
    if {$cells == 0} {
      fail "no cells in the channel before $name"
    }
    pass [format "%s faces %s across %.2f um, %d cells in its first %.1f um" $name $face [um $free] $cells [um $channel]]
  } else {
    pass [format "%s faces %s across %.2f um" $name $face [um $free]]
  }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
if {[lindex [split $floorplan(signal_layers) -] end] ne $top_layer} {
  fail "signal routing ends on [lindex [split $floorplan(signal_layers) -] end], the limit is $top_layer"
}
if {[lindex [split $floorplan(clock_layers) -] end] ne $top_layer} {
  fail "clock routing ends on [lindex [split $floorplan(clock_layers) -] end], the limit is $top_layer"
}
if {$floorplan(supply_pin_layer) ne $top_supply_layer} {
  fail "supply pins set on $floorplan(supply_pin_layer), the limit is $top_supply_layer"
}
if {[[$tech findLayer $floorplan(pin_layer)] getRoutingLevel] > $top_level} {
  fail "signal pins on $floorplan(pin_layer), above $top_layer"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        incr pins
        if {[[$pin_box getTechLayer] getName] ne $top_supply_layer} {
          fail "$net_name pin on [[$pin_box getTechLayer] getName], not $top_supply_layer"
        }
      }
    }
  }
  if {$pins == 0} {
    fail "$net_name has no pins"
  }
  set high 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} continue
      if {[$layer getRoutingLevel] > $supply_level} {
        incr high
      }
    }
  }
  if {$high > 0} {
    fail "$net_name has $high wires above $top_supply_layer"
  }
  pass "$net_name: $pins pins on $top_supply_layer, grid within $top_supply_layer"
}

# SCAN CHAINS
# Traced from scan_in[k] through SI and QN to scan_out[k]. Chains 0 to 2 hold
# clk flops and chain 3 ring_clk flops, as found by tracing each CLK net back
# through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        return $driver
      }
      if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# scan inputs and the scan output port reached from a net, through the
# buffers and inverters that repair puts on the way
proc chain_step {net port} {
  set inputs {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list {} 1]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $inputs 0]
}

if {$::env(STAGE) eq "placed"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set on_chains 0
  set lengths {}
  foreach chain {0 1 2 3} {
    set wanted [expr {$chain < 3 ? "clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain has no scan_in net"
      continue
    }
    set net [$port getNet]
    set length 0
    set last "NULL"
    set ended 0
    while {$length <= $scan_flops} {
      lassign [chain_step $net "scan_out\[$chain\]"] next ended
      if {$ended} break
      if {[llength $next] > 1} {
        fail "chain $chain forks after [$net getName]"
      }
      set next [lindex $next 0]
      if {$next eq ""} break
      set domain [clock_port [[$next findITerm CLK] getNet]]
      if {$domain ne $wanted} {
        fail "chain $chain holds [$next getName] on '$domain', not $wanted"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\] (broken after $length flops)"
      continue
    }
    set source [driving_flop [[$last findITerm D] getNet]]
    if {$source ne "NULL" && [clock_port [[$source findITerm CLK] getNet]] ne $wanted} {
      fail "chain $chain ends on [$last getName], a first stage fed from the other clock"
    }
    incr on_chains $length
    lappend lengths $length
    pass "chain $chain: $length flops on $wanted, ends at [$last getName]"
  }
  if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops scan flops are on the chains"
  }
  set core_lengths [lrange $lengths 0 2]
  if {[llength $core_lengths] == 3 &&
      [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    fail "core chains are unequal: $core_lengths"
  }
}

# OUTPUT DRIVERS
# Each output port has one driver, and no other net carries a port's name,
# because a DEF reader takes such a net for the port, which then has two
# drivers.
if {$::env(STAGE) eq "placed"} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set net [$bterm getNet]
    set drivers 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
    }
    if {$drivers != 1} {
      fail "output $name has $drivers drivers"
    }
    set namesake [$block findNet $name]
    if {$namesake ne "NULL" && $namesake ne $net} {
      fail "net $name is not the port's net [$net getName]"
    }
  }
  pass "$ports outputs with one driver each"
}

if {$failures > 0} {
  puts "partition floorplan check: $failures failed"
  exit 1
}
puts "partition floorplan check: passed"
exit 0
