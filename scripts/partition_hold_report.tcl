# INPUTS
foreach name {HOLD_DB HOLD_SPEF HOLD_FUNC_SDC HOLD_SHIFT_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach lib $::env(HOLD_FAST_LIBS) {
  if {![file isfile $lib]} {
    puts "FAIL  no Liberty file $lib"
    exit 1
  }
}
foreach {stage def} $::env(HOLD_STAGE_DEFS) {
  if {![file isfile $def]} {
    puts "FAIL  no DEF $def of stage $stage"
    exit 1
  }
}

# DESIGN AT THE FAST CORNER
# One scene for each mode, both on the wires extracted for the fast view.
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_spef -name fast_wires $::env(HOLD_SPEF)
set libraries [lmap library [get_libs *] {get_name $library}]
set block [ord::get_db_block]

# PORT DELAY REFERENCES
# The timer has no query for the pin that a port delay counts from, so every
# -reference_pin is noted as the SDC sets it.
set references [dict create]
proc note_reference {direction arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} { return }
  set pin [lindex $arguments [expr {$index + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::references $::mode $direction [get_full_name $port] $pin
  }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  note_reference input $args
  uplevel 1 [list sdc_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  note_reference output $args
  uplevel 1 [list sdc_set_output_delay {*}$args]
}

set ::clock_tree_built 1
set modes {func shift}
foreach mode $modes sdc [list $::env(HOLD_FUNC_SDC) $::env(HOLD_SHIFT_SDC)] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries -spef fast_wires
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# STAGE OF EACH HOLD BUFFER
# A hold buffer belongs to the first stage whose DEF holds its name.
set stages {}
set origin [dict create]
foreach {stage def} $::env(HOLD_STAGE_DEFS) {
  lappend stages $stage
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {[regexp {^\s*-\s+(hold\S*)\s} $line -> name] && ![dict exists $origin $name]} {
      dict set origin $name $stage
    }
  }
  close $channel
}

# NETLIST WALKS
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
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
  if {[string match *dbBTerm* $term]} { return [string match scan_out* [$term getName]] }
  set master [[[$term getInst] getMaster] getName]
  return [expr {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"}]
}

# CLOCK DOMAINS
# Registers by their functional clock, which tells the ring node's two sides
# apart in shift, where both pins may carry one clock.
set_mode func
set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain [get_full_name $cell] $clock
  }
}

# CLOCK ARRIVALS
# Mid arrival of a pin's rising clock, between early and late, in one mode.
# A pin's arrival properties take the extremes over both scenes, and the
# shift SDC may delay the ring clock, so the arrival is read from the mode's
# own scene.
set arrivals [dict create]
proc mid_arrival {pin mode} {
  set key "$mode [get_full_name $pin]"
  if {[dict exists $::arrivals $key]} { return [dict get $::arrivals $key] }
  sta::redirect_string_begin
  report_arrival -scene $mode -digits 3 $pin
  set text [sta::redirect_string_end]
  set arrival ""
  if {[regexp {\([^ ]+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    set arrival [expr {($early + $late) / 2.0}]
  }
  dict set ::arrivals $key $arrival
  return $arrival
}
proc clock_pin_of {cell_name} {
  foreach pin [get_pins -of_objects [get_cells $cell_name] -filter "is_register_clock == 1"] {
    return $pin
  }
  return ""
}

# A port's clock arrives at its delay's reference pin. A register's arrives at
# its clock pin, found from any of its pins.
proc arrival_at {mode direction name} {
  if {[get_ports -quiet $name] ne ""} {
    if {![dict exists $::references $mode $direction $name]} { return "" }
    return [mid_arrival [dict get $::references $mode $direction $name] $mode]
  }
  set clock_pin [clock_pin_of [file dirname $name]]
  if {$clock_pin eq ""} { return "" }
  return [mid_arrival $clock_pin $mode]
}

# The worst hold path through a pin in one mode, or nothing.
proc worst_path {pin mode} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $mode] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc port_class {name} {
  if {[string match slice_* $name]} { return slice_in }
  if {[regexp {^(xbar_in_|xbar_out_credit|clear_|rst_n$)} $name]} { return spine_in }
  if {[regexp {^(ring_in_|ring_rst_n$)} $name]} { return ring_in }
  return internal
}
proc cell_of {name} {
  if {[get_ports -quiet $name] ne ""} { return "" }
  return [file dirname $name]
}

# CLASSES
# A scan hop is known by its loads alone. Any other chain is classed by the
# worst hold path through its first buffer over both modes.
proc classify {head} {
  set pin [get_pins [$head getName]/A]
  set slacks [dict create]
  set worst ""
  set worst_mode ""
  foreach mode $::modes {
    set path [worst_path $pin $mode]
    if {$path eq ""} {
      dict set slacks $mode ""
      continue
    }
    set slack [get_property $path slack]
    dict set slacks $mode $slack
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
      set worst_mode $mode
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }

  set source [source_of $head]
  set sinks [sinks_of $head]
  set scan [expr {[llength $sinks] > 0 && $source ne ""}]
  foreach sink $sinks {
    if {![is_scan_term $sink]} { set scan 0 }
  }
  if {$scan} {
    set source_name [term_name $source]
    if {[string match *dbBTerm* $source]} {
      set launch [arrival_at shift input $source_name]
    } else {
      set launch [arrival_at shift input [file dirname $source_name]/CLK]
    }
    set captures {}
    foreach sink $sinks {
      set capture [arrival_at shift output [term_name $sink]]
      if {$capture ne ""} { lappend captures $capture }
    }
    set skew ""
    if {$launch ne "" && [llength $captures]} {
      set skew [expr {[tcl::mathop::+ {*}$captures] / double([llength $captures]) - $launch}]
    }
    return [list scan $skew $slacks "$source_name -> [term_name [lindex $sinks 0]] (shift)"]
  }

  if {$worst eq ""} {
    return [list untimed "" $slacks "[expr {$source eq "" ? "-" : [term_name $source]}] (no path)"]
  }
  set launch [arrival_at $worst_mode input $start]
  set capture [arrival_at $worst_mode output $end]
  set skew [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  if {$start_cell eq ""} {
    set class [port_class $start]
  } elseif {$end_cell eq ""} {
    set class port_out
  } elseif {[dict exists $::domain $start_cell] && [dict exists $::domain $end_cell]
            && [dict get $::domain $start_cell] ne [dict get $::domain $end_cell]} {
    set class ring_node
  } else {
    set class internal
  }
  return [list $class $skew $slacks "$start -> $end ($worst_mode)"]
}

# CHAINS
# A chain starts at a hold buffer that no hold buffer drives, and takes the
# hold buffers behind it.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { dict set holds [$inst getName] $inst }
}
set classes {slice_in spine_in ring_in port_out ring_node scan internal untimed}
set titles [dict create slice_in "slice inputs" spine_in "spine inputs" ring_in "ring inputs" \
  port_out "port outputs" ring_node "ring node, clk and ring_clk" scan "scan shift hops" \
  internal "other internal paths" untimed "no hold path in either mode"]
set count [dict create]
set chains [dict create]
set skews [dict create]
set worst_slacks [dict create]
set examples [dict create]
set unplaced {}
set members {}
foreach class $classes {
  dict set chains $class 0
  dict set skews $class {}
  foreach mode $modes { dict set worst_slacks $class $mode "" }
  foreach stage $stages { dict set count $class $stage 0 }
}
dict for {name inst} $holds {
  set driver [driver_of [[input_of $inst] getNet]]
  if {$driver ne "" && ![string match *dbBTerm* $driver] && [is_hold [$driver getInst]]} { continue }
  lassign [classify $inst] class skew slacks example
  dict incr chains $class
  if {$skew ne ""} { dict lappend skews $class $skew }
  foreach mode $modes {
    set slack [dict get $slacks $mode]
    set worst [dict get $worst_slacks $class $mode]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { dict set worst_slacks $class $mode $slack }
  }
  if {![dict exists $examples $class]} { dict set examples $class $example }

  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend members [$cell getName] $class
    if {[dict exists $origin [$cell getName]]} {
      set stage [dict get $origin [$cell getName]]
      dict set count $class $stage [expr {[dict get $count $class $stage] + 1}]
    } else {
      lappend unplaced [$cell getName]
    }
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
proc slack_text {value} {
  if {$value eq ""} { return - }
  return [format %.1f $value]
}
set out [open $::env(HOLD_REPORT) w]
puts $out "database $::env(HOLD_DB), wires $::env(HOLD_SPEF), fast corner"
puts $out "modes: func $::env(HOLD_FUNC_SDC), shift $::env(HOLD_SHIFT_SDC)"
foreach mode $modes {
  set pins [lsort -unique [concat {*}[lmap direction {input output} {
    expr {[dict exists $references $mode $direction] ? [dict values [dict get $references $mode $direction]] : {}}
  }]]]
  set line "$mode port delay references:"
  foreach pin $pins { append line [format " %s %.1f ps" [get_full_name $pin] [mid_arrival $pin $mode]] }
  puts $out $line
}
puts $out "skew: capture clock arrival minus launch clock arrival (mid of early and late), min / mean / max"
puts $out "hold slack: worst hold through a chain of the class, in each mode"
puts $out ""
set line [format "%-28s %7s %6s" class buffers chains]
foreach stage $stages { append line [format " %16s" $stage] }
append line [format "  %24s  %10s  %10s" "skew ps" "func ps" "shift ps"]
puts $out $line
set total 0
foreach class $classes {
  set buffers [tcl::mathop::+ {*}[dict values [dict get $count $class]]]
  incr total $buffers
  set line [format "%-28s %7d %6d" [dict get $titles $class] $buffers [dict get $chains $class]]
  foreach stage $stages { append line [format " %16d" [dict get $count $class $stage]] }
  append line [format "  %24s  %10s  %10s" [join [stats [dict get $skews $class]] " / "] \
    [slack_text [dict get $worst_slacks $class func]] [slack_text [dict get $worst_slacks $class shift]]]
  puts $out $line
}
set line [format "%-28s %7d %6s" total $total ""]
foreach stage $stages {
  set sum 0
  foreach class $classes { incr sum [dict get $count $class $stage] }
  append line [format " %16d" $sum]
}
puts $out $line
puts $out ""
puts $out "an example of each class (the worst hold path through the first buffer of one chain):"
foreach class $classes {
  if {[dict exists $examples $class]} { puts $out [format "  %-28s %s" [dict get $titles $class] [dict get $examples $class]] }
}
puts $out ""
puts $out "hold buffers in the database: [dict size $holds]"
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

# A buffer that no stage DEF holds is left out of every class, so a missing
# stage fails here too.
if {$total != [dict size $holds]} {
  set line "FAIL  classes hold $total buffers, the database [dict size $holds]"
  if {[llength $unplaced]} { append line ", [llength $unplaced] in no stage DEF (first [lindex $unplaced 0])" }
  puts $line
  exit 1
}
