# INPUTS
foreach name {KINDS_DEF KINDS_HOLD_LIST} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach lef $::env(KINDS_LEFS) {
  if {![file isfile $lef]} {
    puts "FAIL  no LEF $lef"
    exit 1
  }
}
foreach {stage def} $::env(KINDS_STAGE_DEFS) {
  if {![file isfile $def]} {
    puts "FAIL  no DEF $def of stage $stage"
    exit 1
  }
}

foreach lef $::env(KINDS_LEFS) {
  read_lef $lef
}
read_def $::env(KINDS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STAGE OF EACH CELL
# A cell belongs to the first stage whose DEF holds its name, and a name that
# none of them holds to the stage of the final DEF. The first stage is the
# floorplan, which holds the synthesized netlist.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set stages {}
set origin [dict create]
set spare_start [dict create]
foreach {stage def} $::env(KINDS_STAGE_DEFS) {
  lappend stages $stage
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && ![string match FILLER* $master]} {
      set name [plain $name]
      if {![dict exists $origin $name]} { dict set origin $name $stage }
      if {$stage eq $::env(KINDS_SPARE_STAGE) && [string match spare_* $name]} {
        if {![regexp {\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> status x y orient]} {
          puts "FAIL  unread spare cell line in $def: $line"
          exit 1
        }
        set orient [string map {FN MY FS MX FW MX90 FE MY90 N R0 S R180 W R90 E R270} $orient]
        dict set spare_start $name [list $master $status $x $y $orient]
      }
    }
  }
  close $channel
  if {!$inside} {
    puts "FAIL  no COMPONENTS in $def of stage $stage"
    exit 1
  }
}
set final_stage $::env(KINDS_FINAL_STAGE)
lappend stages $final_stage

# HOLD CLASSES
# The hold report of the level gives each hold buffer its class.
set hold_class [dict create]
set hold_titles {}
set channel [open $::env(KINDS_HOLD_LIST)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name title
  if {$name eq ""} { continue }
  dict set hold_class [plain $name] $title
  if {$title ni $hold_titles} { lappend hold_titles $title }
}
close $channel

# NETLIST WALKS
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# CLOCK NETWORK
# Every buffer and inverter reached from a clock port through buffers,
# inverters and the clock pins of clock gates.
set clock_cells [dict create]
set queue {}
foreach port $::env(KINDS_CLOCK_PORTS) {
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
    if {[is_repeater $master]} {
      dict set clock_cells [$inst getName] 1
    } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set output [output_of $inst]
    if {$output ne ""} { lappend queue [$output getNet] }
  }
}

# An inverter behind a flop takes its input from the flop's QN, directly or
# through buffers that repair put on the QN net.
proc behind_flop {inst} {
  while {1} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} { return [expr {[[$driver getMTerm] getName] eq "QN"}] }
    if {![string match BUF* $master]} { return 0 }
  }
}

# KINDS
# The first rule that matches names a cell's kind.
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
}
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} { return spare }
  if {[string match eco_* $name]} { return eco }
  if {[dict exists $::clock_cells $name]} { return clock_tree }
  if {[string match ICG* $master]} { return clock_gate }
  if {[is_flop $master]} { return flop }
  if {[regexp {^(DHL|DLL)} $master]} { return latch }
  if {[regexp {^hold\d+$} $name]} {
    if {[dict exists $::hold_class [plain $name]]} { return "hold:[dict get $::hold_class [plain $name]]" }
    return unclassed_hold
  }
  if {[regexp {^(input|output)\d+$} $name] || [regexp {^input_} $name]} { return port_buffer }
  if {[regexp {^(rebuffer|split|clone)\d+$} $name] && [is_repeater $master]} { return timing_repair }
  if {[regexp {^(load_slew|max_length|max_cap|wire|fanout)\d+$} $name] && [is_repeater $master]} { return design_repair }
  if {[regexp {^remap\d+$} $name]} { return remapped }
  if {[regexp {^INV} $master] && [behind_flop $inst]} { return flop_inverter }
  if {[is_repeater $master]} { return other_repeater }
  if {[regexp {^TIE(HI|LO)} $master]} { return tie }
  return logic
}

set kinds [list spare clock_tree clock_gate flop latch]
foreach title $hold_titles { lappend kinds "hold:$title" }
lappend kinds eco port_buffer timing_repair design_repair flop_inverter remapped other_repeater tie logic
set titles [dict create spare "spare cells and their ties" clock_tree "clock tree buffers and inverters" clock_gate "clock gates" flop flops latch latches \
  unclassed_hold "hold buffers in no class" eco "cells of the release 1.3.1 change (eco_*)" port_buffer "port buffers" \
  timing_repair "timing repair buffers (rebuffer, split, clone)" \
  design_repair "design repair buffers (load_slew, max_length, ...)" \
  flop_inverter "inverters behind flops (QN)" remapped "logic rebuilt by setup repair (remap)" \
  other_repeater "other buffers and inverters" tie "tie cells" logic "other logic"]
foreach title $hold_titles { dict set titles "hold:$title" "hold buffers, $title" }

set count [dict create]
set area [dict create]
foreach kind [concat $kinds unclassed_hold tap macro fill] {
  dict set area $kind 0.0
  foreach stage $stages { dict set count $kind $stage 0 }
}
set unclassed {}
set database_holds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    set kind fill
  } elseif {[string match TAPCELL* $master_name]} {
    set kind tap
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind [kind_of $inst]
  }
  if {[regexp {^hold\d+$} [$inst getName]]} { dict set database_holds [plain [$inst getName]] 1 }
  if {$kind eq "unclassed_hold"} { lappend unclassed [$inst getName] }
  set name [plain [$inst getName]]
  set stage [expr {[dict exists $origin $name] ? [dict get $origin $name] : $final_stage}]
  dict set count $kind $stage [expr {[dict get $count $kind $stage] + 1}]
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# REPORT
proc total {kind} {
  return [tcl::mathop::+ {*}[dict values [dict get $::count $kind]]]
}
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] && ![$master isBlock]} { incr routed }
}
set out [open $::env(KINDS_REPORT) w]
puts $out "database $::env(KINDS_DEF)"
puts $out "hold classes $::env(KINDS_HOLD_LIST)"
puts $out "stage of a cell: the first of these DEFs that holds its name, else $final_stage"
puts $out ""
set line [format "%-52s %7s %10s" kind cells "area um2"]
foreach stage $stages { append line [format " %16s" $stage] }
puts $out $line
set sum 0
set sum_area 0.0
foreach kind $kinds {
  set line [format "%-52s %7d %10.1f" [dict get $titles $kind] [total $kind] [dict get $area $kind]]
  foreach stage $stages { append line [format " %16d" [dict get $count $kind $stage]] }
  puts $out $line
  incr sum [total $kind]
  set sum_area [expr {$sum_area + [dict get $area $kind]}]
}
set line [format "%-52s %7d %10.1f" "routed cells" $sum $sum_area]
foreach stage $stages {
  set cells 0
  foreach kind $kinds { incr cells [dict get $count $kind $stage] }
  append line [format " %16d" $cells]
}
puts $out $line
puts $out ""
puts $out "not counted as routed cells:"
if {[total unclassed_hold]} {
  puts $out [format "%-52s %7d %10.1f" "hold buffers in no class" [total unclassed_hold] [dict get $area unclassed_hold]]
}
puts $out [format "%-52s %7d %10.1f" "tap cells" [total tap] [dict get $area tap]]
puts $out [format "%-52s %7d %10.1f" "macros" [total macro] [dict get $area macro]]
puts $out [format "%-52s %7d %10.1f" "fill cells" [total fill] [dict get $area fill]]
puts $out ""
puts $out "routed cells in the database (no fill, taps or macros): $routed"

# SPARE CELLS
# Against the spare stage's DEF: a spare that a later stage moved, resized,
# removed or connected to logic counts as used.
set spare_cells [dict create]
set spare_area [dict create]
set spare_changed {}
set spare_connected {}
set spare_final 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name]} { continue }
  incr spare_final
  set master [[$inst getMaster] getName]
  dict incr spare_cells $master
  dict set spare_area $master [expr {([dict exists $spare_area $master] ? [dict get $spare_area $master] : 0.0) + \
    [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set now [list $master [expr {[$inst getPlacementStatus] eq "FIRM" ? "FIXED" : [$inst getPlacementStatus]}] $x $y [$inst getOrient]]
  if {![dict exists $spare_start $name] || [dict get $spare_start $name] ne $now} { lappend spare_changed $name }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} { lappend spare_connected $name }
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} { lappend spare_connected $name }
  }
}
set spare_removed 0
dict for {name start} $spare_start {
  if {[$block findInst $name] eq "NULL"} { incr spare_removed }
}
set spare_connected [lsort -unique $spare_connected]
puts $out ""
puts $out "spare cells by cell:"
puts $out [format "%-24s %7s %10s" cell cells "area um2"]
set spare_sum 0.0
foreach master [lsort [dict keys $spare_cells]] {
  puts $out [format "%-24s %7d %10.2f" $master [dict get $spare_cells $master] [dict get $spare_area $master]]
  set spare_sum [expr {$spare_sum + [dict get $spare_area $master]}]
}
set logic_area 0.0
foreach kind $kinds {
  if {$kind ne "spare"} { set logic_area [expr {$logic_area + [dict get $area $kind]}] }
}
puts $out [format "%-24s %7d %10.2f  (%.2f%% of the other routed cells' area)" total $spare_final $spare_sum \
  [expr {$logic_area > 0 ? 100.0 * $spare_sum / $logic_area : 0.0}]]
puts $out "spare cells placed by $::env(KINDS_SPARE_STAGE): [dict size $spare_start], in the final database: $spare_final,\
  moved or resized: [llength $spare_changed], removed: $spare_removed, connected to logic: [llength $spare_connected]"
close $out
puts [exec cat $::env(KINDS_REPORT)]

# CHECKS
set stale {}
foreach name [dict keys $hold_class] {
  if {![dict exists $database_holds $name]} { lappend stale $name }
}
if {[dict size $spare_start] == 0} {
  puts "FAIL  no spare cell in the DEF of stage $::env(KINDS_SPARE_STAGE)"
  exit 1
}
if {[llength $spare_changed] || $spare_removed || [llength $spare_connected] != $::env(KINDS_SPARES_USED)} {
  puts "FAIL  spare cells changed after $::env(KINDS_SPARE_STAGE): [llength $spare_changed] moved or resized\
    (first [lindex $spare_changed 0]), $spare_removed removed, [llength $spare_connected] connected to logic\
    where $::env(KINDS_SPARES_USED) are expected (first [lindex $spare_connected 0])"
  exit 1
}
if {$sum != $routed || [llength $stale]} {
  set line "FAIL  kinds hold $sum cells, the database $routed"
  if {[llength $unclassed]} { append line ", [llength $unclassed] hold buffers in no class of the hold report (first [lindex $unclassed 0])" }
  if {[llength $stale]} { append line ", [llength $stale] classed hold buffers not in the database (first [lindex $stale 0])" }
  puts $line
  exit 1
}
puts "PASS  [dict size $hold_class] hold buffers in [llength $hold_titles] classes, and every kind adds up to the $routed routed cells"
