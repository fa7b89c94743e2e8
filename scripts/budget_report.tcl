# INPUTS
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set report_file $::env(BUDGET_REPORT)
foreach name {BUDGET_TOP_NETLIST BUDGET_TOP_SPEF BUDGET_PARTITION_NETLIST BUDGET_PARTITION_SPEF BUDGET_SDC BUDGET_PARTITION_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file '$::env($name)' ($name)"
    exit 1
  }
}
foreach lib $::env([dict get {slow BUDGET_SLOW_LIBS fast BUDGET_FAST_LIBS} $corner]) {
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
proc sdc_budget {direction variable side} {
  if {[regexp -line "^\\s*set_${direction}_delay\\s+\\S+\\s+-$side\\s+(\\S+)\\s+\\\$$variable\\s*$" $::partition_sdc -> value]} {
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
if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+(\S+)\s+\[all_clocks\]} $partition_sdc -> uncertainty]
    || ![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+\[all_clocks\]} $partition_sdc -> hold_uncertainty]} {
  puts "FAIL  no setup or hold uncertainty for all clocks in $::env(BUDGET_PARTITION_SDC)"
  exit 1
}

# PORT GROUPS
# name, direction at the partition, port patterns, SDC port list, clock at
# the partition, clock at the top
set groups [dict get {
  func {
    {slice_in     input  {slice_in_* slice_out_ready}          slice_inputs       clk        clk}
    {slice_out    output {slice_in_ready slice_out_*}          slice_outputs      clk        clk}
    {xbar_in      input  {xbar_in_*}                           spine_inputs       clk        clk}
    {xbar_out     output {xbar_out_valid xbar_out_dest* xbar_out_data*} spine_outputs clk    clk}
    {retire       output {retire_*}                            spine_outputs      clk        clk}
    {credit_clear input  {xbar_out_credit clear_*}             spine_inputs       clk        clk}
    {rst_n        input  {rst_n}                               spine_inputs       clk        clk}
    {ring_in      input  {ring_in_*}                           ring_inputs        ring_clk   ring_clk}
    {ring_out     output {ring_out_*}                          ring_outputs       ring_clk   ring_clk}
    {ring_rst_n   input  {ring_rst_n}                          ring_resets        ring_clk   ring_clk}
  }
  shift {
    {scan_in      input  {scan_in[0] scan_in[1] scan_in[2]}    data_inputs        shift      shift}
    {scan_out     output {scan_out[0] scan_out[1] scan_out[2]} data_outputs       shift      shift}
    {scan_in_ring input  {scan_in[3]}                          ring_inputs        shift_ring shift}
    {scan_out_ring output {scan_out[3]}                        ring_outputs       shift_ring shift}
  }
} $mode]

# CLOCK REFERENCE OF EACH PARTITION
# The budgets count from the mean clock arrival at the partition's registers,
# which the SDC takes as a reference pin. Its registers are split by the
# partition pin that clocks them, since in shift the top drives both pins
# from one clock. A late mean and an early one are kept, because a delay
# adds to the reference's late arrival for setup and to its early arrival for
# hold. Clock gates and macros are no sinks of the tree.
proc clock_root {pin} {
  # the partition clock pin behind a register's clock pin, by the tree's nets
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach port {clk ring_clk} {
      if {[string match */$port [get_full_name $net]] && ![string match *clkbuf* [get_full_name $net]]} { return $port }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set hier [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]
      foreach port {clk ring_clk} {
        if {[lsearch -glob [lmap p $hier {get_full_name $p}] */$port] >= 0} { return $port }
      }
      return ""
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set clock_input ""
    foreach input $inputs {
      if {[get_name $input] in {A CLK}} { set clock_input $input; break }
    }
    if {$clock_input eq ""} { return "" }
    set pin $clock_input
  }
  return ""
}

proc reference {instance root clock} {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} { continue }
    if {[dict exists $::roots $name] && [dict get $::roots $name] ne $root} { continue }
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

# In shift both partition pins carry the top's one clock, so each register's
# clock pin is traced to its partition pin once.
set roots [dict create]
if {$mode eq "shift"} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^u_partition_[0-7]/} $name]} { continue }
    dict set roots $name [clock_root $pin]
  }
}

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e6}]
}

# TOP'S SHARE OF EACH PIN
# Inputs end at the partition's first cells behind the pin, so the top's share
# holds the whole boundary net. The maximum share is the late arrival there
# less the late reference, and the minimum share the early arrival less the
# early reference, as an input delay adds to them.
# Outputs start at the partition's driver of the pin. The maximum share is
# what the capture leaves after the period, the setup uncertainty and the
# arrival there: period - uncertainty - required + early reference. The
# minimum share is the output delay that would put the partition's own hold
# check where the top's is: late reference + hold uncertainty - hold required.
proc share {instance port direction root} {
  lassign [dict get $::references $instance $root] late early
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} { return "" }
  set leaves [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"]
  set worst_max ""
  set worst_min ""
  foreach pin $leaves {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      set arrival [get_property $pin arrival_max_$edge]
      if {[finite $slack] && [finite $arrival]} {
        if {$direction eq "input"} {
          set value [expr {$arrival - $late}]
        } else {
          set value [expr {$::period($::budget_clock) - $::uncertainty - ($slack + $arrival) + $early}]
        }
        if {$worst_max eq "" || $value > [lindex $worst_max 0]} { set worst_max [list $value $pin] }
      }
      set slack [get_property $pin slack_min_$edge]
      set arrival [get_property $pin arrival_min_$edge]
      if {[finite $slack] && [finite $arrival]} {
        if {$direction eq "input"} {
          set value [expr {$arrival - $early}]
        } else {
          set value [expr {$late + $::hold_uncertainty - ($arrival - $slack)}]
        }
        if {$worst_min eq "" || $value < [lindex $worst_min 0]} { set worst_min [list $value $pin] }
      }
    }
  }
  return [list $worst_max $worst_min]
}

foreach clock [all_clocks] {
  set period([get_name $clock]) [get_property $clock period]
}
set references [dict create]
foreach instance $partitions {
  foreach group $groups {
    lassign $group name direction patterns variable clock top_clock
    set root [expr {$clock in {ring_clk shift_ring} ? "ring_clk" : "clk"}]
    if {[dict exists $references $instance $root]} { continue }
    if {![info exists period($top_clock)]} {
      puts "FAIL  no clock $top_clock in $::env(BUDGET_SDC)"
      exit 1
    }
    set found [reference $instance $root $top_clock]
    if {$found eq ""} {
      puts "FAIL  no register of $instance behind its $root pin on $top_clock"
      exit 1
    }
    dict set references $instance $root $found
  }
}

# The top's own registers, from whose mean arrival its SDC counts its port
# delays, for the offset between the levels.
set top_references [dict create]
foreach clock [lsort -unique [lmap group $groups {lindex $group 5}]] {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^u_partition_[0-7]/} [get_full_name $pin]]} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} { continue }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![finite $max] || ![finite $min]} { continue }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] > 0} {
    dict set top_references $clock [list [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}] \
      [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}] [llength $late]]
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
  lassign $group name direction patterns variable clock top_clock
  set budget_clock $top_clock
  set root [expr {$clock in {ring_clk shift_ring} ? "ring_clk" : "clk"}]
  set list [port_list $variable]
  set budget [sdc_budget $direction $variable max]
  set budget_min [sdc_budget $direction $variable min]
  if {$list eq "" || ![finite $budget] || ![finite $budget_min]} {
    lappend failures "$name: no port list, maximum or minimum delay for \$$variable in $::env(BUDGET_PARTITION_SDC)"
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
  set least ""
  set timed 0
  set untimed 0
  foreach instance $partitions {
    set own ""
    foreach port $members {
      lassign [share $instance $port $direction $root] found found_min
      if {$found eq "" || $found_min eq ""} { incr untimed; continue }
      incr timed
      lassign $found value leaf
      lassign $found_min value_min leaf_min
      if {$own eq "" || $value > [lindex $own 0]} { set own [list $value $port] }
      if {$worst eq "" || $value > [lindex $worst 0]} { set worst [list $value $instance $port $leaf] }
      if {$least eq "" || $value_min < [lindex $least 0]} { set least [list $value_min $instance $port $leaf_min] }
    }
    if {$own ne ""} { dict set by_partition $name $instance $own }
  }
  if {$timed == 0} {
    lappend failures "$name: no constrained path through any of its [expr {[llength $members] * 8}] pins"
    continue
  }
  lassign $worst value instance port leaf
  lassign $least value_min instance_min port_min
  lappend rows [list $name $direction $clock $budget $value [expr {$budget - $value}] \
    $budget_min $value_min [expr {$value_min - $budget_min}] $timed $untimed $instance/$port $instance_min/$port_min]
}

# RING CLOCK OFFSET
# The partition closes its ring node's shift hold over a range of ring_clk
# arrival against clk, given in its shift SDC as a source latency (the
# center) and a hold uncertainty between the two clocks (the half width plus
# the common hold uncertainty). The top must bring each partition's two pins
# within that range: ring_clk early less clk late, and ring_clk late less clk
# early.
set offsets {}
if {$mode eq "shift"} {
  if {![regexp -line {^\s*set_clock_latency\s+-source\s+(\S+)\s+\[get_clocks shift_ring\]} $partition_sdc -> center]
      || ![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+-from\s+\[get_clocks shift\]\s+-to\s+\[get_clocks shift_ring\]} $partition_sdc -> cross]} {
    lappend failures "ring clock offset: no source latency of shift_ring or hold uncertainty from shift to shift_ring in $::env(BUDGET_PARTITION_SDC)"
  } else {
    set low [expr {$center - ($cross - $hold_uncertainty)}]
    set high [expr {$center + ($cross - $hold_uncertainty)}]
    foreach instance $partitions {
      set core [lindex [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"] 0]
      set ring [lindex [get_pins -of_objects [get_nets $instance/ring_clk] -filter "direction == input && is_hierarchical == 0"] 0]
      set early_offset [expr {[get_property $ring arrival_min_rise] - [get_property $core arrival_max_rise]}]
      set late_offset [expr {[get_property $ring arrival_max_rise] - [get_property $core arrival_min_rise]}]
      lappend offsets [list $instance $early_offset $late_offset $low $high]
    }
  }
}

# REPORT
set out [open $report_file w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "top_netlist $::env(BUDGET_TOP_NETLIST)"
puts $out "partition_netlist $::env(BUDGET_PARTITION_NETLIST)"
puts $out "setup_uncertainty_ps $uncertainty"
puts $out "hold_uncertainty_ps $hold_uncertainty"
puts $out ""
puts $out "Clock reference per partition (mean late and early arrival at its registers, ps)"
dict for {instance roots} $references {
  dict for {root values} $roots {
    puts $out [format "  %-14s %-9s late %7.1f  early %7.1f  registers %d" $instance $root {*}$values]
  }
}
dict for {clock values} $top_references {
  puts $out [format "  %-14s %-9s late %7.1f  early %7.1f  registers %d" top $clock {*}$values]
}
puts $out ""
puts $out [format "%-13s %-6s %-10s %7s %7s %7s  %7s %7s %7s %6s %6s  %-34s %s" \
  group dir clock max top margin min top margin timed untimed "worst pin (max)" "worst pin (min)"]
foreach row $rows {
  lassign $row name direction clock budget value margin budget_min value_min margin_min timed untimed pin pin_min
  puts $out [format "%-13s %-6s %-10s %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f %6d %6d  %-34s %s" \
    $name $direction $clock $budget $value $margin $budget_min $value_min $margin_min $timed $untimed $pin $pin_min]
}
puts $out ""
puts $out "Top's maximum share by partition (ps, worst pin)"
puts $out [format "%-13s %s" group [join [lmap instance $partitions { format %-24s [string map {u_partition_ p} $instance] }] ""]]
dict for {name values} $by_partition {
  set cells [lmap instance $partitions {
    expr {[dict exists $values $instance] ? [format "%7.1f %-16s" {*}[dict get $values $instance]] : [format %-24s -]}
  }]
  puts $out [format "%-13s %s" $name [join $cells ""]]
}
if {[llength $offsets] > 0} {
  puts $out ""
  puts $out "Ring clock pin offset against clk (ps): ring early - clk late, ring late - clk early, allowed range"
  foreach offset $offsets {
    puts $out [format "  %-14s %7.1f %7.1f  %7.1f to %7.1f" {*}$offset]
  }
}
puts $out ""
set misses 0
foreach row $rows {
  lassign $row name direction clock budget value margin budget_min value_min margin_min
  if {$margin < 0} {
    puts $out [format "MISS  %s: the top takes %.1f ps against a maximum budget of %.1f ps" $name $value $budget]
    incr misses
  }
  if {$margin_min < 0} {
    puts $out [format "MISS  %s: the top gives %.1f ps against a minimum budget of %.1f ps" $name $value_min $budget_min]
    incr misses
  }
}
foreach offset $offsets {
  lassign $offset instance early_offset late_offset low high
  if {$early_offset < $low || $late_offset > $high} {
    puts $out [format "MISS  ring clock offset: %s brings ring_clk %.1f to %.1f ps after clk, outside %.1f to %.1f ps" {*}$offset]
    incr misses
  }
}
foreach failure $failures {
  puts $out "FAIL  $failure"
}
if {$misses == 0 && [llength $failures] == 0} {
  puts $out "PASS  $mode $corner: every port group within its maximum and minimum budget"
}
close $out
puts [exec cat $report_file]
exit [expr {[llength $failures] > 0 ? 2 : ($misses > 0 ? 1 : 0)}]
