# INPUTS
set side $::env(CORRELATION_SIDE)
set corner $::env(CORRELATION_CORNER)
set inputs [dict get {top {CORRELATION_DB CORRELATION_SPEF CORRELATION_SDC}
                      view {CORRELATION_VIEW CORRELATION_NETLIST CORRELATION_SDC CORRELATION_TOP_PORTS}} $side]
foreach name $inputs {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "FAIL  $corner: no file $::env($name) ($name)"
    exit 1
  }
}
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}

# Worst setup and hold slack of every port but the clocks' own, as lines of
# port, direction, setup and hold, with INF where no path is timed.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $::supply_ports} { continue }
    set row [list $name [get_property $port direction]]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend row [format %.2f $slack]
      } else {
        lappend row INF
      }
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}

# DESIGN
set supply_ports {}
if {$side eq "top"} {
  read_db $::env(CORRELATION_DB)
  read_spef $::env(CORRELATION_SPEF)
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { lappend supply_ports [$term getName] }
  }
} else {
  # The wrapper has the top's ports and connects each to the view's pin of the
  # same name, so a pin that the view lacks leaves its port open.
  set channel [open $::env(CORRELATION_NETLIST)]
  set netlist [read $channel]
  close $channel
  if {![regexp {module\s+xcf_top\s*\(([^)]*)\);} $netlist -> port_list]} {
    puts "FAIL  $corner: no module xcf_top in $::env(CORRELATION_NETLIST)"
    exit 1
  }
  set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist]
  set wrapper $::env(CORRELATION_WRAPPER)
  set channel [open $wrapper w]
  puts $channel "module xcf_top_wrapper ([join $ports {, }]);"
  foreach declaration $declarations { puts $channel [string trim $declaration] }
  puts $channel "xcf_top view ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $::env(CORRELATION_VIEW)
  read_verilog $wrapper
  link_design xcf_top_wrapper
}

# CONSTRAINTS
# The SDC as the top's own timing reads it, drivers included. Its port delays
# count from the clock's edge at the port on both sides, because the wrapper
# has no register for the reference pin that the SDC takes once the tree is
# built. Both sides' slacks then differ from the top's sign-off timing by that
# pin's latency, and their differences are unchanged. The view's checks carry
# the derates that it was timed with, and its delay arcs carry none, so the
# SDC's derates apply to the view's cell as they do to the top's cells.
set ::clock_tree_built 0
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set rows [port_slacks]
if {$side eq "top"} {
  set channel [open $::env(CORRELATION_PORTS) w]
  foreach row $rows { puts $channel [join $row " "] }
  close $channel
  puts "top $corner: [llength $rows] ports"
  exit 0
}

# COMPARISON
set top [dict create]
set channel [open $::env(CORRELATION_TOP_PORTS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} { continue }
  if {[llength $line] != 4} {
    puts "FAIL  $corner: unparsed line in $::env(CORRELATION_TOP_PORTS): $line"
    exit 1
  }
  dict set top [lindex $line 0] [lrange $line 1 3]
}
close $channel

proc group {port} {
  foreach {pattern name} {*rst_n resets slice*_in_* {slice inputs} slice*_out_* {slice outputs}
                          hub_* {command hub} ring_* ring scan_* test} {
    if {[string match $pattern $port]} {
      return "$name, [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]"
    }
  }
  return other
}

set failures {}
set view [dict create]
set table {}
# The resets are bounded from the port without the clock's latency, which a
# view cannot carry, so the largest differences are given without them too.
set worst [dict create]
foreach key {{all setup} {all hold} {clocked setup} {clocked hold}} { dict set worst $key {0.0 - - -} }
set groups [dict create]
set untimed {}
foreach row $rows {
  lassign $row port direction setup hold
  dict set view $port 1
  if {![dict exists $top $port]} {
    lappend failures "port $port of the wrapper is not in the top's table"
    continue
  }
  lassign [dict get $top $port] top_direction top_setup top_hold
  if {$top_direction ne $direction} {
    lappend failures "port $port is $direction in the view and $top_direction in the top"
    continue
  }
  set line [list $port $direction]
  foreach check {setup hold} top_slack [list $top_setup $top_hold] view_slack [list $setup $hold] {
    if {($top_slack eq "INF") != ($view_slack eq "INF")} {
      lappend failures "port $port has $check slack $top_slack in the top and $view_slack in the view"
      lappend line $top_slack $view_slack -
      continue
    }
    if {$top_slack eq "INF"} {
      lappend line INF INF -
      continue
    }
    set difference [expr {$view_slack - $top_slack}]
    lappend line $top_slack $view_slack [format %.2f $difference]
    set name [group $port]
    foreach scope [expr {[string match resets* $name] ? {all} : {all clocked}}] {
      if {abs($difference) > abs([lindex [dict get $worst [list $scope $check]] 0])} {
        dict set worst [list $scope $check] [list $difference $port $top_slack $view_slack]
      }
    }
    set key [list $name $check]
    if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
      dict set groups $key [list $difference $port]
    }
  }
  if {$top_setup eq "INF" && $top_hold eq "INF" && $setup eq "INF" && $hold eq "INF"} {
    lappend untimed $port
  }
  lappend table $line
}
foreach port [dict keys $top] {
  if {![dict exists $view $port]} {
    lappend failures "port $port of the top is not in the wrapper"
  }
}

# REPORT
set report [open $::env(CORRELATION_REPORT) w]
puts $report "xcf_top view against the top at the $corner corner"
puts $report "view $::env(CORRELATION_VIEW)"
puts $report "top ports $::env(CORRELATION_TOP_PORTS)"
puts $report "slack in ps, difference is view less top"
puts $report ""
foreach key [dict keys $worst] {
  lassign $key scope check
  lassign [dict get $worst $key] difference port top_slack view_slack
  puts $report [format "largest %-5s difference, %-16s %8.2f at %s (top %s, view %s)" $check \
    [dict get {all "all ports" clocked "without resets"} $scope] $difference $port $top_slack $view_slack]
}
puts $report "ports compared [llength $table], untimed on both sides [llength $untimed]: [join $untimed { }]"
puts $report ""
puts $report [format "%-22s %-5s %9s  %s" group check largest port]
foreach key [lsort [dict keys $groups]] {
  lassign $key name check
  lassign [dict get $groups $key] difference port
  puts $report [format "%-22s %-5s %9.2f  %s" $name $check $difference $port]
}
puts $report ""
puts $report [format "%-24s %-6s %9s %9s %8s %9s %9s %8s" port dir top_setup view_setup diff top_hold view_hold diff]
foreach line $table {
  puts $report [format "%-24s %-6s %9s %9s %8s %9s %9s %8s" {*}$line]
}
if {[llength $failures] > 0} {
  puts $report ""
  foreach failure $failures { puts $report "FAIL  $failure" }
}
close $report

foreach key [dict keys $worst] {
  lassign $key scope check
  lassign [dict get $worst $key] difference port
  puts [format "%-7s %-5s largest difference, %-16s %8.2f ps at %s" $corner $check \
    [dict get {all "all ports" clocked "without resets"} $scope] $difference $port]
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 9] { puts "FAIL  $corner: $failure" }
  puts "FAIL  $corner: [llength $failures] differences in the ports or in what is timed, report $::env(CORRELATION_REPORT)"
  exit 1
}
puts "PASS  $corner: [llength $table] ports on both sides, report $::env(CORRELATION_REPORT)"
