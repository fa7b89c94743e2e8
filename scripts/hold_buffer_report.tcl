# DESIGN AT THE FAST CORNER
# One corner only, as sign-off times hold, with the partition's fast view.
foreach name {HOLD_DB HOLD_PARTITION_FAST_LIB HOLD_SDC HOLD_PARTITION_LATENCY} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach lib [concat $::env(HOLD_FAST_LIBS) $::env(HOLD_PARTITION_FAST_LIB)] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set wires "extracted ($::env(HOLD_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STAGE OF EACH HOLD BUFFER
# A hold buffer belongs to the first stage whose DEF holds its name. Names
# that none of the DEFs holds belong to the database's own stage.
set stages {}
set origin [dict create]
foreach {stage def} $::env(HOLD_STAGE_DEFS) {
  if {![file isfile $def]} {
    puts "FAIL  no DEF $def of stage $stage"
    exit 1
  }
  lappend stages $stage
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name] && ![dict exists $origin $name]} {
      dict set origin $name $stage
    }
  }
  close $channel
}
set last_stage $::env(HOLD_DB_STAGE)
lappend stages $last_stage

# NETLIST WALKS
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}
proc term_name {term} {
  if {[string match *dbBTerm* $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The first driver ahead of a cell's input that is no buffer.
proc source_of {inst} {
  set net [[input_of $inst] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return $driver }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { return $driver }
    set net [[input_of $cell] getNet]
  }
}

# The loads behind a cell's output through buffers, that are no buffers.
proc sinks_of {inst} {
  set sinks {}
  set queue [list [[output_of $inst] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        lappend queue [[output_of $cell] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
    }
  }
  return $sinks
}

proc is_scan_term {term} {
  set name [term_name $term]
  if {[string match *dbBTerm* $term]} { return [string match scan_* $name] }
  set master [[[$term getInst] getMaster] getName]
  if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} { return 1 }
  return [regexp {^u_partition_\d+/scan_(in|out)\[\d+\]$} $name]
}

# CLOCK ARRIVALS
# Mid arrival (between early and late) of a clock pin at the fast corner. A
# partition's registers are clocked its mean inside latency after its pin,
# and a port's budget counts from the mean arrival of the top's registers.
set inside [dict create]
set channel [open $::env(HOLD_PARTITION_LATENCY)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 1] eq "fast"} { dict set inside [lindex $line 0] [lindex $line 2] }
}
close $channel
foreach clock {clk ring_clk} {
  if {![dict exists $inside $clock]} {
    puts "FAIL  no fast latency of $clock in $::env(HOLD_PARTITION_LATENCY)"
    exit 1
  }
}

proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2.0}]
}
set top_mean [dict create]
foreach clock {clk ring_clk} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match u_partition_* [get_full_name $pin]]} { continue }
    set arrival [mid_arrival $pin]
    if {$arrival ne ""} { lappend values $arrival }
  }
  dict set top_mean $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set shift_mean [expr {([dict get $top_mean clk] + [dict get $top_mean ring_clk]) / 2.0}]

# The skew is given both ways: with the inside latency at both ends (as flat
# timing sees the registers), and with a launching partition at its clock pin.
# The second is the skew of the clocks at the pins, which the views'
# clock-to-output arcs make up for, since they include the inside latency.
set inside_weight 1

# Clock of a partition pin. The ring chain (scan_in[3], scan_out[3]) and the
# ring's own pins run on ring_clk.
proc partition_clock {pin_name} {
  if {[regexp {scan_(in|out)\[3\]$} $pin_name] || [regexp {/ring_} $pin_name]} { return ring_clk }
  return clk
}
proc partition_arrival {instance clock} {
  set arrival [mid_arrival [get_pins $instance/$clock]]
  return [expr {$arrival + $::inside_weight * [dict get $::inside $clock]}]
}

# Arrival of the clock that launches or captures at a netlist terminal of a
# scan hop: a flop's own clock pin, a partition's clock pin plus its inside
# latency, or the mean of the top's registers at a port.
proc scan_arrival {term} {
  if {[string match *dbBTerm* $term]} { return $::shift_mean }
  set inst [$term getInst]
  set name [term_name $term]
  if {[regexp {^(u_partition_\d+)/} $name -> instance]} {
    return [partition_arrival $instance [partition_clock $name]]
  }
  return [mid_arrival [get_pins [$inst getName]/CLK]]
}

# Arrival of a path's launching or capturing clock, by its start or end pin.
proc path_arrival {pin clock} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} { return [dict get $::top_mean $clock] }
  if {[regexp {^(u_partition_\d+)/} $name -> instance]} { return [partition_arrival $instance $clock] }
  if {[get_property $pin is_register_clock]} { return [mid_arrival $pin] }
  set instance [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
    return [mid_arrival $clock_pin]
  }
  return ""
}

# CLASSES
proc classify {head} {
  set source [source_of $head]
  set sinks [sinks_of $head]
  set scan [expr {[llength $sinks] > 0}]
  foreach sink $sinks {
    if {![is_scan_term $sink]} { set scan 0 }
  }
  if {$scan && $source ne ""} {
    set skews {}
    foreach weight {1 0} {
      set ::inside_weight $weight
      set launch [scan_arrival $source]
      set ::inside_weight 1
      set captures [lmap sink $sinks {scan_arrival $sink}]
      set capture [expr {[tcl::mathop::+ {*}$captures] / double([llength $captures])}]
      lappend skews [expr {$capture - $launch}]
    }
    set ::inside_weight 1
    return [list scan {*}$skews "" [term_name $source] [term_name [lindex $sinks 0]]]
  }

  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$head getName]/A]] 0]
  if {$path eq ""} { return [list shift_only "" "" "" [expr {$source eq "" ? "-" : [term_name $source]}] "-"] }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock [get_full_name [get_property $path endpoint_clock]]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set skews {}
  foreach weight {1 0} {
    set ::inside_weight $weight
    set launch [path_arrival $start $start_clock]
    set ::inside_weight 1
    set capture [path_arrival $end $end_clock]
    lappend skews [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
  }
  set ::inside_weight 1
  set slack [get_property $path slack]

  if {[regexp {^slice\d+_} $start_name]} {
    set class slice_in
  } elseif {[regexp {^slice\d+_} $end_name]} {
    set class slice_out
  } elseif {"ring_clk" in [list $start_clock $end_clock]} {
    set class ring
  } elseif {[string match u_partition_* $start_name]} {
    set class from_partition
  } elseif {[string match u_partition_* $end_name]} {
    set class into_partition
  } else {
    set class other
  }
  return [list $class {*}$skews $slack $start_name $end_name]
}

# CHAINS
# A chain starts at a hold buffer that no hold buffer drives, and takes the
# hold buffers behind it.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { dict set holds [$inst getName] $inst }
}
set classes {scan slice_in slice_out from_partition into_partition ring other shift_only}
set titles [dict create scan "scan shift hops" slice_in "slice inputs" slice_out "slice outputs" \
  from_partition "crossbar hops from the partitions" into_partition "crossbar hops into the partitions" \
  ring "ring" other "other" shift_only "timed in the shift mode only"]
set count [dict create]
set chains [dict create]
set differences [dict create]
set view_differences [dict create]
set slacks [dict create]
set examples [dict create]
set members {}
foreach class $classes {
  dict set chains $class 0
  dict set differences $class {}
  dict set view_differences $class {}
  dict set slacks $class {}
  foreach stage $stages { dict set count $class $stage 0 }
}
dict for {name inst} $holds {
  set driver [driver_of [[input_of $inst] getNet]]
  if {$driver ne "" && ![string match *dbBTerm* $driver] && [is_hold [$driver getInst]]} { continue }
  lassign [classify $inst] class difference view_difference slack start end
  dict incr chains $class
  if {$difference ne ""} { dict lappend differences $class $difference }
  if {$view_difference ne ""} { dict lappend view_differences $class $view_difference }
  if {$slack ne ""} { dict lappend slacks $class $slack }
  if {![dict exists $examples $class]} { dict set examples $class "$start -> $end" }

  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend members [$cell getName] $class
    set stage [expr {[dict exists $origin [$cell getName]] ? [dict get $origin [$cell getName]] : $last_stage}]
    dict set count $class $stage [expr {[dict get $count $class $stage] + 1}]
    foreach iterm [[[output_of $cell] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { lappend queue [$iterm getInst] }
    }
  }
}

# REPORT
proc stats {values} {
  if {![llength $values]} { return [list - - -] }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]]
}
set out [open $::env(HOLD_REPORT) w]
set header "database $::env(HOLD_DB), wires $wires, fast corner, functional mode"
puts $out $header
puts $out [format "top registers' mean clock arrival: clk %.1f ps, ring_clk %.1f ps; partition inside latency: clk %.1f ps, ring_clk %.1f ps" \
  [dict get $top_mean clk] [dict get $top_mean ring_clk] [dict get $inside clk] [dict get $inside ring_clk]]
puts $out "skew: capture clock arrival minus launch clock arrival (mid of early and late), min / mean / max,"
puts $out "with the partitions' inside latency (flat) and with a launching partition at its clock pin"
puts $out ""
set line [format "%-36s %7s %6s" class buffers chains]
foreach stage $stages { append line [format " %14s" $stage] }
append line [format "  %24s  %24s  %20s" "skew flat ps" "skew at pins ps" "hold slack ps"]
puts $out $line
set total 0
foreach class $classes {
  set buffers [tcl::mathop::+ {*}[dict values [dict get $count $class]]]
  incr total $buffers
  set line [format "%-36s %7d %6d" [dict get $titles $class] $buffers [dict get $chains $class]]
  foreach stage $stages { append line [format " %14d" [dict get $count $class $stage]] }
  append line [format "  %24s  %24s  %20s" [join [stats [dict get $differences $class]] " / "] \
    [join [stats [dict get $view_differences $class]] " / "] [join [stats [dict get $slacks $class]] " / "]]
  puts $out $line
}
set line [format "%-36s %7d %6s" total $total ""]
foreach stage $stages {
  set sum 0
  foreach class $classes { incr sum [dict get $count $class $stage] }
  append line [format " %14d" $sum]
}
puts $out $line
puts $out ""
puts $out "an example of each class (the worst hold path through one of its chains):"
foreach class $classes {
  if {[dict exists $examples $class]} { puts $out [format "  %-34s %s" [dict get $titles $class] [dict get $examples $class]] }
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $out ""
puts $out "top cells: $cells, hold buffers: $total"
close $out
puts [exec cat $::env(HOLD_REPORT)]

# Every hold buffer with its class, for the cell kinds report.
set out [open [file rootname $::env(HOLD_REPORT)].list w]
foreach class $classes {
  foreach {name member_class} $members {
    if {$member_class eq $class} { puts $out "$name\t[dict get $titles $class]" }
  }
}
close $out
if {$total != [dict size $holds]} {
  puts "FAIL  classes hold $total buffers, the database [dict size $holds]"
  exit 1
}
