# Clock gating coverage of one level on the workload run: the share of flops
# and macro clock pins behind a clock gate, and each gate's enable activity.
#
# The clock network is walked from each clock port through buffers,
# inverters and the clock pins of clock gates. Each clock sink (a flop's
# CLK, a register file's rclk or wclk, a partition's clock pin) takes the
# nearest gate above it. The activity is the one that the sign-off
# command's power check wrote from the workload test, one line a pin.

# INPUTS
foreach name {GATING_DEF GATING_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file $::env($name) ($name)"
    exit 1
  }
}
foreach lef $::env(GATING_LEFS) {
  if {![file isfile $lef]} {
    puts "FAIL  no LEF $lef"
    exit 1
  }
}
foreach lef $::env(GATING_LEFS) {
  read_lef $lef
}
read_def $::env(GATING_DEF)
set block [ord::get_db_block]

# WORKLOAD ACTIVITY
# density in toggles per second, duty as the share of time high; the file's
# closing loop, which applies the values, is not read
set activity [dict create]
set channel [open $::env(GATING_ACTIVITY)]
set unread 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
  } elseif {[string match {set "::so::activity*} $line]} {
    incr unread
  }
}
close $channel
if {[dict size $activity] == 0} {
  puts "FAIL  no pin activity in $::env(GATING_ACTIVITY)"
  exit 1
}
if {$unread > 0} {
  puts "FAIL  $unread activity lines of $::env(GATING_ACTIVITY) are not read"
  exit 1
}
proc key_of {inst pin} {
  return "[string map {\\ {} / .} [$inst getName]].$pin"
}
proc activity_of {inst pin} {
  set key [key_of $inst $pin]
  if {![dict exists $::activity $key]} { return "" }
  return [dict get $::activity $key]
}

# CLOCK NETWORK
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# sinks: kind, instance name, pin, gate ("" for none)
set sinks {}
set gates [dict create]
set roots [dict create]
set others {}
set queue {}
foreach port $::env(GATING_CLOCK_PORTS) {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    puts "FAIL  no clock port $port"
    exit 1
  }
  if {![dict exists $activity $port]} {
    puts "FAIL  no activity on the clock port $port"
    exit 1
  }
  dict set roots $port [lindex [dict get $activity $port] 0]
  lappend queue [list [$term getNet] "" $port]
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gate root
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master_name]} {
      if {$pin ne "CLK"} {
        lappend others [list [$inst getName] $pin]
        continue
      }
      dict set gates [$inst getName] [dict create parent $gate root $root flops 0 macro_pins 0 blocks 0]
      set output [output_of $inst]
      if {$output ne ""} { lappend queue [list [$output getNet] [$inst getName] $root] }
    } elseif {[is_repeater $master_name]} {
      set output [output_of $inst]
      if {$output ne ""} { lappend queue [list [$output getNet] $gate $root] }
    } elseif {[is_flop $master_name] && $pin eq "CLK"} {
      lappend sinks [list flop [$inst getName] $pin $gate $root]
    } elseif {[$master isBlock]} {
      lappend sinks [list [expr {[string match fakeregfile* $master_name] ? "macro_pin" : "block_pin"}] [$inst getName] $pin $gate $root]
    } else {
      lappend others [list [$inst getName] $pin]
    }
  }
}
if {[llength $others] > 0} {
  puts "FAIL  [llength $others] clock net loads are neither a clock pin nor a repeater, first [lindex $others 0]"
  exit 1
}

# Every flop of the level must hang on the walked network, but for the spare
# flops whose clocks are still tied.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_*_tie_lo [$clock_net getName]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
set flop_sinks 0
foreach sink $sinks {
  if {[lindex $sink 0] eq "flop"} { incr flop_sinks }
}
if {$flops == 0} {
  puts "FAIL  no flop in $::env(GATING_DEF)"
  exit 1
}
if {$flop_sinks != $flops} {
  puts "FAIL  the clock network reaches $flop_sinks of $flops flops"
  exit 1
}

# GATE ACTIVITY
# Each gate's enable: its share of time high, and the share of its clock's
# rising edges that the gate passes (GCLK density over the root's).
set missing {}
foreach name [dict keys $gates] {
  set inst [$block findInst $name]
  set enable [activity_of $inst ENA]
  set output [activity_of $inst GCLK]
  if {$enable eq "" || $output eq ""} {
    lappend missing $name
    continue
  }
  set root_density [dict get $roots [dict get $gates $name root]]
  dict set gates $name enable_duty [lindex $enable 1]
  dict set gates $name enable_toggles [lindex $enable 0]
  dict set gates $name passed [expr {$root_density > 0 ? [lindex $output 0] / $root_density : 0.0}]
}
if {[llength $missing] > 0} {
  puts "FAIL  [llength $missing] clock gates have no activity on ENA or GCLK in $::env(GATING_ACTIVITY), first [lindex $missing 0]"
  exit 1
}

# COVERAGE
# Each sink counts once; a sink's clock edges are the share that its nearest
# gate passes (nested gates pass the product, which GCLK already shows).
set count [dict create]
set gated [dict create]
set edges [dict create]
foreach kind {flop macro_pin block_pin} {
  dict set count $kind 0
  dict set gated $kind 0
  dict set edges $kind 0.0
}
set free [dict create]
foreach sink $sinks {
  lassign $sink kind name pin gate root
  dict incr count $kind
  if {$gate eq ""} {
    dict set edges $kind [expr {[dict get $edges $kind] + 1.0}]
    if {$kind eq "flop"} {
      # the module instance that holds the flop, or the level itself
      set plain [string map {\\ {}} $name]
      set unit [expr {[regexp {^(u_[^.]+)\.} $plain -> unit] ? $unit : "(level)"}]
      dict incr free "$unit $root"
    }
  } else {
    dict incr gated $kind
    dict set edges $kind [expr {[dict get $edges $kind] + [dict get $gates $gate passed]}]
    set field [dict get {flop flops macro_pin macro_pins block_pin blocks} $kind]
    dict set gates $gate $field [expr {[dict get $gates $gate $field] + 1}]
  }
}

# REPORT
set channel [open $::env(GATING_REPORT) w]
puts $channel "clock gating on the workload: [file tail $::env(GATING_DEF)], activity [file tail [file dirname [file dirname $::env(GATING_ACTIVITY)]]]"
puts $channel ""
puts $channel [format "%-28s %8s %8s %8s %16s" "clock sinks" all gated "share" "edges passed"]
foreach {kind title} {flop "flops" macro_pin "register file clock pins" block_pin "partition clock pins"} {
  set all [dict get $count $kind]
  if {$all == 0} { continue }
  puts $channel [format "%-28s %8d %8d %7.1f%% %15.1f%%" $title $all [dict get $gated $kind] \
    [expr {100.0 * [dict get $gated $kind] / $all}] [expr {100.0 * [dict get $edges $kind] / $all}]]
}
puts $channel ""
puts $channel "edges passed: the sinks' rising clock edges on the workload as a share of their clock's, a free sink counting all"
puts $channel ""
puts $channel [format "%-40s %-10s %8s" "flops behind no gate, by unit" clock flops]
foreach key [lsort [dict keys $free]] {
  lassign $key unit root
  puts $channel [format "%-40s %-10s %8d" $unit $root [dict get $free $key]]
}
puts $channel ""
puts $channel [format "%-64s %6s %6s %10s %12s" "clock gate" flops macros "ENA high" "edges passed"]
foreach name [lsort -dictionary [dict keys $gates]] {
  set gate [dict get $gates $name]
  puts $channel [format "%-64s %6d %6d %9.1f%% %11.1f%%" [string map {\\ {}} $name] [dict get $gate flops] \
    [dict get $gate macro_pins] [expr {100.0 * [dict get $gate enable_duty]}] [expr {100.0 * [dict get $gate passed]}]]
}
close $channel
set macro_text [expr {[dict get $count macro_pin] > 0 ? " and [dict get $gated macro_pin] of [dict get $count macro_pin] register file clock pins" : ""}]
puts "PASS  [dict size $gates] clock gates, [dict get $gated flop] of $flops flops$macro_text behind a gate, $spare_flops spare flops left out"
