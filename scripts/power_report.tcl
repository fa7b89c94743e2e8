# INPUTS
foreach name {POWER_DEF POWER_SPEF POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
  if {![file isfile $file]} {
    puts "FAIL  no LEF or Liberty file $file"
    exit 1
  }
}
set partition_report [expr {[info exists ::env(POWER_PARTITION_REPORT)] ? $::env(POWER_PARTITION_REPORT) : ""}]
if {$partition_report ne "" && ![file isfile $partition_report]} {
  puts "FAIL  no partition power report $partition_report"
  exit 1
}

# DESIGN AT THE TYPICAL CORNER
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# MACRO VIEWS
# The timer carries activity only from its graph's roots and never across a
# clock-to-output arc, so the outputs of the register files and partitions
# would keep no activity, whatever is annotated on them. Their views are read
# from copies in which those arcs are combinational, and the clocks are
# removed, so that the annotation at the clock ports spreads through the
# trees and the macros. The ports keep the driver and load of the
# functional SDC.
foreach lib $::env(POWER_MACRO_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set copy [file join [file dirname $::env(POWER_REPORT)] [file tail $lib]]
  set channel [open $copy w]
  puts -nonewline $channel [string map {"timing_type : rising_edge" "timing_type : combinational"} $text]
  close $channel
  read_liberty $copy
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_driving_cell -lib_cell $::env(POWER_INPUT_DRIVER) -pin Y [all_inputs]
set_load $::env(POWER_OUTPUT_LOAD) [all_outputs]

# WORKLOAD ACTIVITY
# The sign-off run's activity of the workload test, one line a pin, keyed by
# the pin's name with a dot before the pin and without escapes.
set activity [dict create]
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
  }
}
close $channel
if {[dict size $activity] == 0} {
  puts "FAIL  no pin activity in $::env(POWER_ACTIVITY)"
  exit 1
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $key]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $key]
    incr annotated
  }
}
foreach port [get_ports -filter "direction == input"] {
  incr pins
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $key]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    incr annotated
  }
}
if {$annotated < 0.95 * $pins} {
  puts "FAIL  activity for $annotated of $pins pins"
  exit 1
}

# GROUPS
# Without clocks the timer's own groups put the clock tree among the logic,
# so the parts are summed from the instances, by the rules of the cell kinds
# report, and their sum is held to the timer's total.
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
  puts $text
  puts "FAIL  no total in report_power"
  exit 1
}
set timer_total [expr {$watts * 1e3}]

# Clock network: buffers, inverters and clock gates reached from the clock
# ports through buffers, inverters and the clock pins of clock gates.
set block [ord::get_db_block]
set clock_cells [dict create]
set queue {}
foreach port {clk ring_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    puts "FAIL  no clock port $port"
    exit 1
  }
  lappend queue [$term getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_cells [$inst getName] 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set clock_cells [$inst getName] 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend queue [$output getNet] }
    }
  }
}

# Hold buffers are named as the router's hold repair names them, as in the
# hold reports.
set parts {clock registers logic hold macros}
set power [dict create]
foreach part $parts { dict set power $part 0.0 }
set holds 0
foreach cell [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set part macros
  } elseif {[dict exists $clock_cells $name]} {
    set part clock
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    set part registers
  } elseif {[regexp {^hold\d+$} $name]} {
    set part hold
    incr holds
  } else {
    set part logic
  }
  set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  dict set power $part [expr {[dict get $power $part] + 1e3 * $watts}]
}
set own [tcl::mathop::+ {*}[dict values $power]]
if {abs($own - $timer_total) > 0.001 * $timer_total} {
  puts "FAIL  parts add up to $own mW, the timer's total is $timer_total mW"
  exit 1
}

# PARTITIONS
# Each partition instance counts with the total of the partition's own
# report, since its timing view carries no power.
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "xcf_partition"} { incr blocks }
}
set partition_total 0.0
if {$partition_report ne ""} {
  set channel [open $partition_report]
  set partition_text [read $channel]
  close $channel
  if {![regexp -line {^total\s+([0-9.]+) mW} $partition_text -> partition_total]} {
    puts "FAIL  no total in $partition_report"
    exit 1
  }
}

# REPORT
set out [open $::env(POWER_REPORT) w]
puts $out "database $::env(POWER_DEF), wires $::env(POWER_SPEF), typical corner"
puts $out "activity $::env(POWER_ACTIVITY): $annotated of $pins pins"
puts $out ""
puts $out [format "%-34s %10s" part mW]
puts $out [format "%-34s %10.3f" "clock network" [dict get $power clock]]
puts $out [format "%-34s %10.3f" "registers" [dict get $power registers]]
puts $out [format "%-34s %10.3f" "combinational logic" [dict get $power logic]]
puts $out [format "%-34s %10.3f" "hold buffers ($holds)" [dict get $power hold]]
puts $out [format "%-34s %10.3f" "macros" [dict get $power macros]]
if {$partition_report ne ""} {
  puts $out [format "%-34s %10.3f" "own total" $own]
  puts $out [format "%-34s %10.3f" "partitions ($blocks x $partition_total)" [expr {$blocks * $partition_total}]]
  set own [expr {$own + $blocks * $partition_total}]
}
puts $out [format "%-34s %10.3f mW" total $own]
puts $out ""
puts $out $text
close $out
puts [exec cat $::env(POWER_REPORT)]
