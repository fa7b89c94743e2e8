# LIMITS
set match_limit_ps $::env(CLOCK_MATCH_LIMIT_PS)
set skew_limit_ps $::env(CLOCK_SKEW_LIMIT_PS)

set failures 0
set checks 0
proc result {ok text} {
  incr ::checks
  if {$ok} {
    puts "PASS  $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# DESIGN
source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "database $::env(CLOCK_DB), wires $wires"
puts "late arrivals at the slow corner, early ones at the fast corner, in ps"

set block [ord::get_db_block]
set out [open $::env(CLOCK_REPORT) w]
puts $out "database $::env(CLOCK_DB), wires $wires"
foreach clock {clk ring_clk} {
  # TOP REGISTERS
  set late {}
  set early {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] ne $clock} { continue }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  result [expr {[llength $late] > 0}] "$clock reaches [llength $late] top registers"
  if {[llength $late] == 0} { continue }
  lassign [stats $late] late_min late_mean late_max
  lassign [stats $early] early_min early_mean early_max
  puts $out ""
  puts $out "$clock: [llength $late] top registers"
  puts $out [format "  %-26s %8s %8s %8s %8s" "" min mean max spread]
  puts $out [format "  %-26s %8.1f %8.1f %8.1f %8.1f" "late latency (slow)" $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
  puts $out [format "  %-26s %8.1f %8.1f %8.1f %8.1f" "early latency (fast)" $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
  result [expr {$late_max - $late_min <= $skew_limit_ps}] \
    [format "%s top registers' late latency spreads %.1f ps (limit %.1f)" $clock [expr {$late_max - $late_min}] $skew_limit_ps]

  # PARTITIONS
  # A partition's registers are clocked at its pin's arrival plus their mean
  # latency inside the partition, which should meet the top registers' mean.
  # The views' own clock tree path is listed beside it.
  set late_insertion [partition_latency $clock slow]
  set early_insertion [partition_latency $clock fast]
  puts $out [format "  %-14s %9s %9s %9s %9s %9s %9s" partition "pin slow" "+inside" "- top" "pin fast" "+inside" "- top"]
  for {set k 0} {$k < 8} {incr k} {
    set pin [get_pins u_partition_$k/$clock]
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    set late_gap [expr {$pin_late + $late_insertion - $late_mean}]
    set early_gap [expr {$pin_early + $early_insertion - $early_mean}]
    puts $out [format "  %-14s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" u_partition_$k $pin_late \
      [expr {$pin_late + $late_insertion}] $late_gap $pin_early [expr {$pin_early + $early_insertion}] $early_gap]
    result [expr {abs($late_gap) <= $match_limit_ps && abs($early_gap) <= $match_limit_ps}] \
      [format "%s u_partition_%d registers meet the top's within %.1f ps (%.1f slow, %.1f fast)" \
        $clock $k $match_limit_ps $late_gap $early_gap]
  }
  set pin [get_pins u_partition_0/$clock]
  puts $out [format "  latency inside: %.1f ps slow, %.1f ps fast; the views' clock tree path: %.1f ps slow, %.1f ps fast" \
    $late_insertion $early_insertion \
    [view_insertion $::env(PARTITION_LIB) $clock max [get_property $pin slew_max_rise]] \
    [view_insertion $::env(PARTITION_FAST_LIB) $clock min [get_property $pin slew_min_rise]]]
}
close $out

# The timer's own view, with the partitions' insertion counted at their pins.
report_clock_skew -include_internal_latency -digits 1 >> $::env(CLOCK_REPORT)
report_clock_latency -include_internal_latency -digits 1 >> $::env(CLOCK_REPORT)

puts [exec cat $::env(CLOCK_REPORT)]
puts "$checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
