set started [clock milliseconds]
source $::env(ECO_SCRIPTS)/load.tcl

# CHANGE FILE
set channel [open $::env(ECO_CHANGE)]
set text [read $channel]
close $channel
set commands {}
set number 0
foreach line [split $text "\n"] {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 0} {
    lappend commands [list $number {*}$words]
  }
}
if {[llength $commands] == 0} {
  refuse $number "the change holds no command"
}

# RULES
# A metal-only change rewires pins and adds nets, and never adds, removes,
# moves or resizes a cell. Only a spare may be put to use: a cell that is not
# a spare keeps its outputs, and its inputs may move only onto a net that a
# spare drives. No input is left open and no net gets a second driver.
# ECO_MODE=place is the incremental placement: it may also add cells
# (create_cell NAME MASTER) at a place given in um (place NAME X Y), which are
# legalized onto free sites with every cell of the start held where it is.
# It serves a change that the spares cannot carry, and is no metal-only change.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "metal"}]
if {$eco_mode ni {metal place}} { refuse {} "ECO_MODE is metal or place, not $eco_mode" }
set pin_net [dict create]
set created {}
set created_cells {}
set place_hint [dict create]
set touched_nets {}
set moved_inputs {}
foreach command $commands {
  set words [lassign $command line verb]
  switch -- $verb {
    create_net {
      if {[llength $words] != 1} { refuse $line "create_net takes NAME" }
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL" || $name in $created} { refuse $line "net $name exists already" }
      lappend created $name
      continue
    }
    create_cell {
      if {$eco_mode ne "place"} {
        refuse $line "'$verb' changes a cell, and a metal-only change adds, removes, moves or resizes none"
      }
      if {[llength $words] != 2} { refuse $line "create_cell takes NAME MASTER" }
      lassign $words name master_name
      if {[$block findInst $name] ne "NULL"} { refuse $line "instance $name exists already" }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { refuse $line "no cell $master_name in the libraries" }
      odb::dbInst_create $block $master $name
      lappend created_cells $name
      continue
    }
    place {
      if {$eco_mode ne "place"} {
        refuse $line "'$verb' changes a cell, and a metal-only change adds, removes, moves or resizes none"
      }
      if {[llength $words] != 3} { refuse $line "place takes NAME X Y" }
      lassign $words name x y
      if {$name ni $created_cells} { refuse $line "place names $name, which the change does not create" }
      if {![string is double -strict $x] || ![string is double -strict $y]} { refuse $line "place takes X and Y in um" }
      dict set place_hint $name [list $x $y]
      continue
    }
    connect {
      if {[llength $words] != 3} { refuse $line "connect takes INSTANCE PIN NET" }
    }
    disconnect {
      if {[llength $words] != 2} { refuse $line "disconnect takes INSTANCE PIN" }
    }
    add_cell - create_cell - create_instance - insert_buffer - delete_cell - remove_cell - delete_instance -
    remove_buffer - move - move_cell - place_cell - resize - resize_cell - size_cell - replace_cell - swap_cell {
      refuse $line "'$verb' changes a cell, and a metal-only change adds, removes, moves or resizes none"
    }
    default {
      refuse $line "unknown command '$verb': a change has only connect, disconnect and create_net"
    }
  }
  lassign $words inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { refuse $line "no instance $inst_name in the database" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { refuse $line "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
  if {[$iterm getSigType] in {POWER GROUND}} { refuse $line "$inst_name/$pin_name is a supply pin" }
  if {![is_spare $inst] && [is_driver $iterm]} {
    refuse $line "$inst_name is no spare, so its output $pin_name stays on its net; only a $spare_pattern cell is put to use"
  }
  if {$verb eq "connect"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" && $net_name ni $created} { refuse $line "no net $net_name in the database or the change" }
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { refuse $line "$net_name is a supply net: tie to a spare tie cell" }
  } else {
    set net_name ""
  }
  set key "$inst_name $pin_name"
  if {![dict exists $pin_net $key]} {
    set old [$iterm getNet]
    dict set pin_net $key [list [expr {$old eq "NULL" ? "" : [$old getName]}] $line]
  }
  lappend touched_nets [lindex [dict get $pin_net $key] 0] $net_name
  dict set pin_net $key [list $net_name $line]
}

# FINAL CONNECTIONS OF THE TOUCHED NETS
set touched_nets [lsort -unique [lsearch -all -inline -not $touched_nets {}]]
set members [dict create]
foreach name $touched_nets {
  dict set members $name {}
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {![dict exists $pin_net $key]} { dict lappend members $name $key }
  }
}
dict for {key state} $pin_net {
  lassign $state name line
  if {$name ne ""} { dict lappend members $name $key }
}

proc net_drivers {name} {
  set drivers {}
  foreach key [dict get $::members $name] {
    lassign $key inst_name pin_name
    if {[is_driver [[$::block findInst $inst_name] findITerm $pin_name]]} { lappend drivers $key }
  }
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers "port [$bterm getName]" }
    }
  }
  return $drivers
}

dict for {key state} $pin_net {
  lassign $state name line
  lassign $key inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[is_driver $iterm]} continue
  if {$name eq ""} { refuse $line "$inst_name/$pin_name would be left open" }
  if {![is_spare $inst]} {
    set drivers [net_drivers $name]
    set driver_inst [expr {[llength $drivers] == 1 ? [$block findInst [lindex $drivers 0 0]] : "NULL"}]
    if {$driver_inst eq "NULL" || ![is_spare $driver_inst]} {
      refuse $line "$inst_name is no spare, so its input $pin_name may move only onto a net that a spare drives, and $name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
    }
    lappend moved_inputs "$inst_name/$pin_name"
  }
}
foreach name $touched_nets {
  set drivers [net_drivers $name]
  if {[llength $drivers] > 1} {
    refuse {} "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {[llength $drivers] == 0 && [llength [dict get $members $name]] > 0} {
    refuse {} "net $name would have loads and no driver"
  }
}
foreach name $created {
  if {[llength [dict get $members $name]] == 0} { refuse {} "net $name is created but joins no pin" }
}
foreach name $created_cells {
  if {![dict exists $place_hint $name]} { refuse {} "cell $name is created but given no place" }
}
puts "eco: [llength $commands] commands pass the rules, [llength $touched_nets] nets change"

# TIMING BEFORE
# on the SPEF that the start's own flow extracted
read_spef $::env(ECO_START_SPEF)
set slack(setup_before) [worst_slack -max -corner slow]
set slack(hold_before) [worst_slack -min -corner fast]
foreach pin $moved_inputs {
  set pin_slack($pin) [list [get_property [timer_pin $pin] slack_max] [get_property [timer_pin $pin] slack_min]]
}

# INCREMENTAL PLACEMENT
# The fillers come out, every placed cell of the start is locked, the new
# cells are legalized from their given places onto free sites, the start's
# cells are unlocked, and the fillers go in again.
set placed_cells {}
if {$eco_mode eq "place"} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $created_cells {
    lassign [dict get $place_hint $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  filler_placement $::env(ECO_FILLERS)
  # the new cells and fillers onto the supply nets, by the database's own rules
  global_connect
  foreach name $created_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $place_hint $name] hx hy
    lappend placed_cells [list $name [[$inst getMaster] getName] [expr {abs($x / double($dbu) - $hx) + abs($y / double($dbu) - $hy)}]]
  }
  puts "eco: [llength $created_cells] cells placed"
}

# EDITS
# Spares and their tie nets are dont_touch, which forbids any new connection,
# so the mark is lifted for the edits and set again after them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $adjustment
global_route -start_incremental

set marked {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend marked $net
  }
}
dict for {key state} $pin_net {
  set inst [$block findInst [lindex $key 0]]
  if {[$inst isDoNotTouch] && $inst ni $marked} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}

foreach name $created {
  odb::dbNet_create $block $name
}
set used_spares {}
foreach command $commands {
  set words [lassign $command line verb]
  if {$verb in {create_net create_cell place}} continue
  lassign $words inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$verb eq "connect"} {
    $iterm connect [$block findNet $net_name]
  }
  if {[is_spare $inst] && $inst_name ni $used_spares} {
    lappend used_spares $inst_name
  }
}

# wires of every net whose pins changed
set rerouted {}
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
foreach object $marked {
  $object setDoNotTouch 1
}

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the change never touched. Those nets lose their wires too and the route runs
# once more.
lassign [split $signal_layers -] bottom top
set drc_report $output/reports/eco.drc.rpt
proc route_changed {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::drc_report -bottom_routing_layer $::bottom -top_routing_layer $::top
  } message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}
set route_started [clock milliseconds]
lassign [route_changed] failed message log
if {$failed} {
  set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $pins] == 0} {
    error "eco: detailed route stopped: $message"
  }
  global_route -start_incremental
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route stopped on pin $pin, which has no net to route again"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
    puts "eco: [$net getName] routed again for pin access at $pin"
  }
  global_route -end_incremental
  lassign [route_changed] failed message log
  if {$failed} {
    error "eco: detailed route stopped again: $message"
  }
}
set route_seconds [expr {([clock milliseconds] - $route_started) / 1000.0}]

# Each violation in the router's report opens with its type.
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type:} $drc_text]
  if {$violations == 0 && [string trim $drc_text] ne ""} {
    error "eco: $drc_report holds text but no violation could be read from it"
  }
}

# RESULTS
# The database, DEF and netlist are written before the extraction, which
# would drop the router's patches.
write_db $output/$::env(ECO_DATABASE).odb
write_def $output/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $output/final.v

# STATE FOR THE REPORT
set channel [open $output/reports/eco.state.tcl w]
foreach name {started moved_inputs used_spares rerouted violations route_seconds drc_report eco_mode placed_cells} {
  puts $channel [list set $name [set $name]]
}
puts $channel [list array set slack [array get slack]]
puts $channel [list array set pin_slack [array get pin_slack]]
close $channel

# A level whose wires the open OpenROAD extracts is reported in a session of
# its own once they are extracted.
if {![info exists ::env(ECO_WIRES)]} {
  source $::env(ECO_SCRIPTS)/report.tcl
}
