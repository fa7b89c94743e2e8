# INPUTS
set mode $::env(BUDGET_MODE)
set report_file $::env(BUDGET_REPORT)
foreach name {BUDGET_TOP_NETLIST BUDGET_TOP_SPEF BUDGET_PARTITION_NETLIST BUDGET_PARTITION_SPEF BUDGET_SDC BUDGET_PARTITION_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file '$::env($name)' ($name)"
    exit 1
  }
}
foreach lib $::env(BUDGET_LIBS) {
  if {![file isfile $lib]} {
    puts "FAIL  no Liberty file '$lib'"
    exit 1
  }
  read_liberty $lib
}
read_verilog $::env(BUDGET_PARTITION_NETLIST)
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design xcf_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xcf_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "FAIL  [llength $partitions] partition instances, not 8"
  exit 1
}
read_spef $::env(BUDGET_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(BUDGET_PARTITION_SPEF)
}

# CONSTRAINTS
# As in flat timing, the top's SDC is read first, then the partition's
# exceptions in the scope of each copy.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set channel [open $::env(BUDGET_PARTITION_SDC)]
set partition_sdc [read $channel]
close $channel
set exceptions [regexp -all -inline -line {^\s*set_(?:false_path|max_delay|min_delay|multicycle_path|disable_timing)\s.*$} $partition_sdc]
foreach instance $partitions {
  current_instance $instance
  foreach command $exceptions { eval $command }
}
current_instance

# BUDGETS FROM THE PARTITION'S SDC
# Each port list of the SDC by variable name, as {direction patterns}, and the
# maximum delay that it is given.
proc port_list {variable} {
  set sdc $::partition_sdc
  if {[regexp -line "^\\s*set $variable \\\[all_(input|output)s\\\]" $sdc -> direction]} {
    return [list $direction *]
  }
  set filter {\[get_ports\s+(?:-filter\s+"direction == (input|output)"\s+)?(?:\{([^\}]*)\}|(\S+))\]}
  if {![regexp -line "^\\s*set $variable $filter" $sdc -> direction list single]} {
    return ""
  }
  return [list [expr {$direction eq "" ? "any" : $direction}] [concat $list $single]]
}
proc sdc_budget {direction variable} {
  if {[regexp -line "^\\s*set_${direction}_delay\\s+\\S+\\s+-max\\s+(\\S+)\\s+\\\$$variable\\s*$" $::partition_sdc -> value]} {
    return $value
  }
  return ""
}
proc listed {port direction list} {
  lassign $list list_direction patterns
  if {$list_direction ne "any" && $list_direction ne $direction} { return 0 }
  foreach pattern $patterns {
    if {$pattern eq $port} { return 1 }
    if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} { return 1 }
  }
  return 0
}
if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+(\S+)} $partition_sdc -> uncertainty]} {
  puts "FAIL  no setup uncertainty in $::env(BUDGET_PARTITION_SDC)"
  exit 1
}

# PORT GROUPS
# name, direction at the partition, port patterns, SDC port list, clock
set groups [dict get {
  func {
    {slice_in     input  {slice_in_* slice_out_ready}          slice_inputs  clk}
    {slice_out    output {slice_in_ready slice_out_*}          slice_outputs clk}
    {xbar_in      input  {xbar_in_*}                           spine_inputs  clk}
    {xbar_out     output {xbar_out_valid xbar_out_dest* xbar_out_data*} spine_outputs clk}
    {retire       output {retire_*}                            spine_outputs clk}
    {credit_clear input  {xbar_out_credit clear_*}             spine_inputs  clk}
    {rst_n        input  {rst_n}                               spine_inputs  clk}
    {ring_in      input  {ring_in_*}                           ring_inputs   ring_clk}
    {ring_out     output {ring_out_*}                          ring_outputs  ring_clk}
    {ring_rst_n   input  {ring_rst_n}                          ring_inputs   ring_clk}
  }
  shift {
    {scan_in      input  {scan_in*}                            data_inputs   shift}
    {scan_out     output {scan_out*}                           data_outputs  shift}
  }
} $mode]

# CLOCK REFERENCE OF EACH PARTITION
# The budgets count from the mean clock arrival at the partition's registers,
# which the SDC takes as a reference pin. An input delay adds to the late
# arrival there and an output delay counts back from the early one, so both
# means are kept. Clock gates and macros are no sinks of the tree.
proc reference {instance clock} {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} { continue }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq "" || abs($max) > 1e6 || abs($min) > 1e6} { continue }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] == 0} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}] \
               [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}] [llength $late]]
}

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e6}]
}

# TOP'S SHARE OF EACH PIN
# Inputs end at the partition's first cells behind the pin, so the top's share
# holds the whole boundary net. Outputs start at the partition's driver of the
# pin, and the share is what the capture leaves after the period, the
# uncertainty and the arrival there: period - uncertainty - required + early
# reference. Pins without a constrained path are counted apart.
proc share {instance port direction clock} {
  lassign [dict get $::references $instance $clock] late early
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} { return "" }
  set leaves [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"]
  set worst ""
  set worst_pin ""
  foreach pin $leaves {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      set arrival [get_property $pin arrival_max_$edge]
      if {![finite $slack] || ![finite $arrival]} { continue }
      if {$direction eq "input"} {
        set value [expr {$arrival - $late}]
      } else {
        set value [expr {$::period($clock) - $::uncertainty - ($slack + $arrival) + $early}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set worst_pin $pin
      }
    }
  }
  if {$worst eq ""} { return "" }
  return [list $worst $worst_pin]
}

foreach clock [all_clocks] {
  set period([get_name $clock]) [get_property $clock period]
}
set references [dict create]
foreach instance $partitions {
  foreach clock [lsort -unique [lmap group $groups {lindex $group 4}]] {
    if {![info exists period($clock)]} {
      puts "FAIL  no clock $clock in $::env(BUDGET_SDC)"
      exit 1
    }
    set found [reference $instance $clock]
    if {$found eq ""} {
      puts "FAIL  no register of $instance on $clock"
      exit 1
    }
    dict set references $instance $clock $found
  }
}

# Partition ports by name, taken from the first copy's pins.
set ports [dict create]
foreach pin [get_pins -of_objects [get_cells [lindex $partitions 0]]] {
  dict set ports [get_name $pin] [get_property $pin direction]
}

set failures {}
set rows {}
set by_partition [dict create]
foreach group $groups {
  lassign $group name direction patterns variable clock
  set list [port_list $variable]
  set budget [sdc_budget $direction $variable]
  if {$list eq "" || ![finite $budget]} {
    lappend failures "$name: no port list or maximum delay for \$$variable in $::env(BUDGET_PARTITION_SDC)"
    continue
  }
  set members {}
  dict for {port port_direction} $ports {
    if {$port_direction ne $direction} { continue }
    foreach pattern $patterns {
      if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} { lappend members $port; break }
    }
  }
  if {[llength $members] == 0} {
    lappend failures "$name: the patterns {$patterns} match no $direction pin of xcf_partition"
    continue
  }
  set unlisted {}
  foreach port $members {
    if {![listed $port $direction $list]} { lappend unlisted $port }
  }
  if {[llength $unlisted] > 0} {
    lappend failures "$name: [lindex $unlisted 0] and [expr {[llength $unlisted] - 1}] more are not in \$$variable"
    continue
  }

  set worst ""
  set timed 0
  set untimed 0
  foreach instance $partitions {
    set own ""
    foreach port $members {
      set found [share $instance $port $direction $clock]
      if {$found eq ""} { incr untimed; continue }
      incr timed
      lassign $found value leaf
      if {$own eq "" || $value > [lindex $own 0]} { set own [list $value $port] }
      if {$worst eq "" || $value > [lindex $worst 0]} { set worst [list $value $instance $port $leaf] }
    }
    if {$own ne ""} { dict set by_partition $name $instance $own }
  }
  if {$timed == 0} {
    lappend failures "$name: no constrained path through any of its [expr {[llength $members] * 8}] pins"
    continue
  }
  lassign $worst value instance port leaf
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $leaf] -group_path_count 1] 0]
  set route [expr {$path eq "" ? "-" : "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"}]
  set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
  lappend rows [list $name $direction $clock $budget $value [expr {$budget - $value}] $timed $untimed $instance/$port $slack $route]
}

# REPORT
set out [open $report_file w]
puts $out "mode $mode"
puts $out "top_netlist $::env(BUDGET_TOP_NETLIST)"
puts $out "partition_netlist $::env(BUDGET_PARTITION_NETLIST)"
puts $out "setup_uncertainty_ps $uncertainty"
puts $out ""
puts $out "Clock reference per partition (mean late and early arrival at its registers, ps)"
dict for {instance clocks} $references {
  dict for {clock values} $clocks {
    puts $out [format "  %-14s %-9s late %7.1f  early %7.1f  registers %d" $instance $clock {*}$values]
  }
}
puts $out ""
puts $out [format "%-13s %-6s %-8s %7s %7s %7s %6s %8s  %-34s %8s  %s" \
  group dir clock budget top margin timed untimed "worst pin" "slack" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row name direction clock budget value margin timed untimed pin slack route
  puts $out [format "%-13s %-6s %-8s %7.1f %7.1f %7.1f %6d %8d  %-34s %8s  %s" \
    $name $direction $clock $budget $value $margin $timed $untimed $pin $slack $route]
}
puts $out ""
puts $out "Top's share by partition (ps, worst pin)"
puts $out [format "%-13s %s" group [join [lmap instance $partitions { format %-24s [string map {u_partition_ p} $instance] }] ""]]
dict for {name values} $by_partition {
  set cells [lmap instance $partitions {
    expr {[dict exists $values $instance] ? [format "%7.1f %-16s" {*}[dict get $values $instance]] : [format %-24s -]}
  }]
  puts $out [format "%-13s %s" $name [join $cells ""]]
}
puts $out ""
foreach row $rows {
  lassign $row name direction clock budget value margin
  if {$margin < 0} {
    puts $out [format "MISS  %s: the top takes %.1f ps against a budget of %.1f ps" $name $value $budget]
  }
}
foreach failure $failures {
  puts $out "FAIL  $failure"
}
close $out
puts [exec cat $report_file]
exit [expr {[llength $failures] > 0}]
