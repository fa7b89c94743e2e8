# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted from $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
report_worst_slack -max > /dev/null

# PORT REGISTERS
# A flop whose data pin an input port reaches, or whose output reaches an
# output port. Clock gates and the register files are left out.
proc flop_of {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || ![string match *_ASAP7_75t_* $master]} {
    return ""
  }
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
}

set groups [dict create inputs {} outputs {} all {}]
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
  if {[get_property $pin is_port]} continue
  set clock_pin [flop_of $pin]
  if {$clock_pin ne ""} {
    dict lappend groups inputs $clock_pin
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $pin is_port]} continue
  set clock_pin [flop_of $pin]
  if {$clock_pin ne ""} {
    dict lappend groups outputs $clock_pin
  }
}
# The spare flops' clocks are tied until a change in metal uses them.
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set clock_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]
  if {[string match spare_* [get_full_name $cell]] && $clock_net ne "" && [string match spare_*_tie_lo [get_full_name $clock_net]]} {
    continue
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    dict lappend groups all [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}

# Buffers and inverters between a clock pin and its port, through clock gates.
proc tree_depth {pin} {
  set depth 0
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $depth
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr depth
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      error "clock of [get_full_name $pin] passes $master [get_full_name $cell]"
    }
  }
}

# ARRIVALS BY CLOCK
proc statistics {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  return [list [lindex $values 0] $mean [lindex $values end] $worst]
}

set failures {}
set rows {}
set depths [dict create]
dict for {group pins} $groups {
  set by_clock [dict create]
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  dict for {name pin} $unique {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend failures "$name is reached by [llength $clocks] clocks"
      continue
    }
    set clock [get_property $clocks full_name]
    dict lappend by_clock $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if {$group ne "all"} {
      set depth [tree_depth $pin]
      dict lappend depths $clock $depth
      if {$depth == 0} {
        lappend failures "$name takes $clock with no tree buffer on the way"
      }
    }
  }
  dict for {clock arrivals} $by_clock {
    lassign [statistics [lmap pair $arrivals {lindex $pair 0}]] late_min late_mean late_max late_worst
    lassign [statistics [lmap pair $arrivals {lindex $pair 1}]] early_min early_mean early_max early_worst
    lappend rows [list $clock $group [llength $arrivals] $early_min $early_mean $late_mean $late_max \
      [expr {$late_max - $late_min}] $late_worst]
  }
}
foreach group {inputs outputs} {
  if {[llength [dict get $groups $group]] == 0} {
    lappend failures "no port register found on the $group side"
  }
}

# REPORT
set channel [open $::env(REPORT) w]
puts $channel "corner $::env(CORNER), DEF $::env(DEF), wires $wires"
puts $channel "arrivals in ps at the flops' CLK pins, with the SDC's derates: early = min rise, late = max rise"
puts $channel [format "%-10s %-8s %6s %10s %10s %10s %10s %10s %12s" clock group flops \
  early_min early_mean late_mean late_max late_spread late_from_mean]
foreach row [lsort -index 0 $rows] {
  lassign $row clock group count early_min early_mean late_mean late_max spread worst
  puts $channel [format "%-10s %-8s %6d %10.1f %10.1f %10.1f %10.1f %10.1f %12.1f" $clock $group $count \
    $early_min $early_mean $late_mean $late_max $spread $worst]
}
dict for {clock values} $depths {
  set values [lsort -integer $values]
  puts $channel "$clock port registers: [lindex $values 0] to [lindex $values end] tree buffers from the clock pin"
}
foreach failure [lrange $failures 0 19] {
  puts $channel "FAIL $failure"
}
if {[llength $failures] > 20} {
  puts $channel "FAIL and [expr {[llength $failures] - 20}] more"
}
close $channel
puts [exec cat $::env(REPORT)]
if {[llength $failures] > 0} {
  exit 1
}
