# LIBRARIES AND NETLISTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC FLAT_PARTITION_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach lib $::env([dict get {slow FLAT_SLOW_LIBS fast FLAT_FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xcf_top

# PARASITICS
# The top's wires, then each partition copy's own under its instance.
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xcf_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "FAIL  [llength $partitions] partition instances in $::env(FLAT_TOP_NETLIST), not 8"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# The top's SDC, then the exceptions of the partition's SDC in the scope of
# each copy, since the top's names none of the partition's own cells.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set commands {}
set channel [open $::env(FLAT_PARTITION_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path|disable_timing)\s} $line]} { lappend commands $line }
}
close $channel
set exceptions [llength $commands]
foreach instance $partitions {
  current_instance $instance
  foreach command $commands { eval $command }
}
current_instance

# Every net that drives a load must carry extracted wires. Outputs left
# open (the carry outputs of some adders) have no wires to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  puts "FAIL  the parasitic annotation report has no count of unannotated drivers"
  exit 1
}
set unannotated 0
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$loads > 0} { incr unannotated } else { incr open_outputs }
}

# SLACK
# Across the boundary means that a path starts in a partition and ends in the
# top, or the other way, or runs from one partition to another.
proc level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_partition_[0-7])/} $name -> instance]} { return $instance }
  return top
}
proc worst {kind args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}
proc slack_of {path} {
  return [expr {$path eq "" ? "-" : [format "%.1f" [get_property $path slack]]}]
}
proc describe {path} {
  if {$path eq ""} { return "no path" }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return "[slack_of $path] ps from $from to $to"
}

set boundary [get_pins -of_objects [get_cells $partitions]]
set setup [worst max]
set hold [worst min]
set setup_crossing [worst max -through $boundary]
set hold_crossing [worst min -through $boundary]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# Mean clock arrival at the registers of each level, and at the partitions'
# clock pins, late at the slow corner and early at the fast one.
set edge [dict get {slow max fast min} $corner]
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_${edge}_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { continue }
  dict lappend arrivals [level $pin] $arrival
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

set summary [open $reports/flat.$mode.$corner.summary w]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  set line [format "clock_%s_ps %.1f" $key [mean [dict get $arrivals $key]]]
  if {$key ne "top"} {
    set pins [get_pins -quiet $key/clk]
    if {$mode eq "func" && [llength $pins] == 1} {
      append line [format " pin %.1f" [get_property $pins arrival_${edge}_rise]]
    }
  }
  puts $summary $line
}
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "unannotated_nets $unannotated"
puts $summary "open_outputs $open_outputs"
puts $summary "partition_exceptions $exceptions"
puts $summary "setup_wns_ps [slack_of $setup]"
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary "hold_wns_ps [slack_of $hold]"
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "setup_across_ps [slack_of $setup_crossing]"
puts $summary "hold_across_ps [slack_of $hold_crossing]"
close $summary

# Worst paths across the boundary, one an endpoint, with the levels that they
# join, and the worst of all in full.
set paths [open $reports/flat.$mode.$corner.paths w]
foreach kind {max min} {
  puts $paths [format "%-5s %9s  %-16s %-16s %s" $kind slack from to "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay $kind -through $boundary -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $paths [format "%-5s %9.1f  %-16s %-16s %s -> %s" $kind [get_property $path slack] [level $start] [level $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  puts $paths ""
}
close $paths

# Failing endpoints by the levels that their paths join.
set failing [open $reports/flat.$mode.$corner.failing w]
foreach kind {max min} {
  set counts [dict create]
  set worst_of [dict create]
  foreach path [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set key "[level [get_property $path startpoint]] -> [level [get_property $path endpoint]]"
    dict incr counts $key
    set slack [get_property $path slack]
    if {![dict exists $worst_of $key] || $slack < [dict get $worst_of $key]} { dict set worst_of $key $slack }
  }
  puts $failing "[dict get {max setup min hold} $kind]: [tcl::mathop::+ 0 {*}[dict values $counts]] failing endpoints"
  dict for {key count} $counts {
    puts $failing [format "  %-36s %6d  worst %8.1f ps" $key $count [dict get $worst_of $key]]
  }
}
close $failing

report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1 > $reports/flat.$mode.$corner.max.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1 > $reports/flat.$mode.$corner.min.rpt

# RESULT
puts [exec cat $reports/flat.$mode.$corner.summary]
set failures {}
if {$unannotated > 0} { lappend failures "$unannotated nets without parasitics" }
if {$setup eq "" || $hold eq ""} { lappend failures "no timed path" }
if {$setup ne "" && [get_property $setup slack] < 0} { lappend failures "setup [describe $setup]" }
if {$hold ne "" && [get_property $hold slack] < 0} { lappend failures "hold [describe $hold]" }
foreach failure $failures {
  puts "FAIL  $mode $corner: $failure"
}
if {[llength $failures] == 0} {
  puts "PASS  $mode $corner: setup [describe $setup], hold [describe $hold]"
}
exit [expr {[llength $failures] > 0}]
