if {![info exists block]} {
  source $::env(ECO_SCRIPTS)/load.tcl
}
source $output/reports/eco.state.tcl

# TIMING AFTER
# The wires are extracted as in the level's own flow. Extracted in the session
# of the change and not read back, they gave the timer other figures than the
# same SPEF read back, so the SPEF is written and read, as the partition's
# report does.
if {[info exists ::env(ECO_WIRES)]} {
  read_spef $::env(ECO_WIRES)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $output/final.spef
  read_spef $output/final.spef
}
set slack(setup_after) [worst_slack -max -corner slow]
set slack(hold_after) [worst_slack -min -corner fast]

# REPORT
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return 0 }
  }
  return 1
}

proc group_tie {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} { return 1 }
  }
  return 0
}

set rerouted [lsort -unique $rerouted]
set lines {}
lappend lines "change $::env(ECO_CHANGE)"
lappend lines "start $::env(ECO_START)"
lappend lines ""
lappend lines [format "%-28s %10s %10s" timing before after]
lappend lines [format "%-28s %10.1f %10.1f" "setup slack slow (ps)" $slack(setup_before) $slack(setup_after)]
lappend lines [format "%-28s %10.1f %10.1f" "hold slack fast (ps)" $slack(hold_before) $slack(hold_after)]
foreach pin $moved_inputs {
  lassign $pin_slack($pin) setup_before hold_before
  lappend lines [format "%-28s %10.1f %10.1f" "setup slack $pin (ps)" $setup_before [get_property [timer_pin $pin] slack_max]]
  lappend lines [format "%-28s %10.1f %10.1f" "hold slack $pin (ps)" $hold_before [get_property [timer_pin $pin] slack_min]]
}
lappend lines ""
lappend lines "router violations $violations"
lappend lines "nets rerouted [llength $rerouted]: [join $rerouted { }]"
lappend lines ""

# distance, Manhattan between centres, to the nearest cell that is no spare
# on any net of the spare
lappend lines [format "%-28s %-24s %12s  %s" "spare used" kind distance_um "nearest logic"]
set used_kinds [dict create]
foreach name [lsort $used_spares] {
  set inst [$block findInst $name]
  set kind [[$inst getMaster] getName]
  dict incr used_kinds $kind
  lassign [center $inst] x y
  set nearest ""
  set distance Inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[is_spare $other_inst]} continue
      lassign [center $other_inst] ox oy
      set d [expr {(abs($ox - $x) + abs($oy - $y)) / $dbu}]
      if {$d < $distance} {
        set distance $d
        set nearest [$other_inst getName]
      }
    }
  }
  lappend lines [format "%-28s %-24s %12s  %s" $name $kind \
    [expr {$nearest eq "" ? "-" : [format %.2f $distance]}] [expr {$nearest eq "" ? "-" : $nearest}]]
}
lappend lines ""
lappend lines [format "%-24s %6s %6s" kind used left]
# a spare tie cell that holds other spares' inputs is the group's tie, not a spare left
set left_kinds [dict create]
set group_ties 0
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [$inst getName] in $used_spares} continue
  if {[is_tie $inst] && [group_tie $inst]} {
    incr group_ties
    continue
  }
  dict incr left_kinds [[$inst getMaster] getName]
}
foreach kind [lsort -unique [concat [dict keys $used_kinds] [dict keys $left_kinds]]] {
  lappend lines [format "%-24s %6d %6d" $kind \
    [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}] \
    [expr {[dict exists $left_kinds $kind] ? [dict get $left_kinds $kind] : 0}]]
}
lappend lines "group tie cells $group_ties"
lappend lines ""
lappend lines [format "run time %.0f s, of which detailed route %.0f s" \
  [expr {([clock milliseconds] - $::started) / 1000.0}] $route_seconds]

set channel [open $output/reports/eco.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {$violations > 0} {
  puts "eco: the router left $violations violations, see $drc_report"
  exit 1
}
