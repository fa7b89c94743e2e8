# FLOW CHECKS
# Constraints that match nothing already stop the stage as the SDC is read.
set findings {}
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# Endpoints are judged as in the functional mode, with scan_en at 0, since the
# flow itself leaves it free.
set_case_analysis 0 [get_ports scan_en]
check_setup -unconstrained_endpoints -no_clock -verbose > reports/$::env(OUTPUT).check_setup.rpt
unset_case_analysis [get_ports scan_en]
set channel [open reports/$::env(OUTPUT).check_setup.rpt]
set report [read $channel]
close $channel
# The spare flops' clocks are tied low, so their pins alone are left out. A
# warning with no pin under it still counts.
set warning ""
set pins 0
set listed 0
foreach line [concat [split $report \n] {"Warning: end"}] {
  if {[string match "Warning: *" $line]} {
    if {$warning ne "" && ($pins > 0 || $listed == 0)} {
      lappend findings "constraints leave gaps: $warning, $pins of them outside the spare cells (reports/$::env(OUTPUT).check_setup.rpt)"
    }
    set warning $line
    set pins 0
    set listed 0
  } elseif {[regexp {^\s+(\S+)} $line -> pin]} {
    incr listed
    if {![string match spare_* $pin]} { incr pins }
  } elseif {[string trim $line] ne ""} {
    lappend findings "constraints leave gaps: unread line '$line' in reports/$::env(OUTPUT).check_setup.rpt"
  }
}

# MACROS
# A macro must stay where the floorplan put it: fixed, inside the core, in an
# orientation that keeps its rows horizontal, clear of every other macro and
# of the rows, which the taps cut a halo short of it.
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend findings "no macro in the design"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    lappend findings "macro $name is turned to [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
  foreach other [lrange $macros [lsearch -exact $macros $macro]+1 end] {
    if {[boxes_overlap $box [$other getBBox]]} {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap $box [$row getBBox]]} {
      lappend findings "macro $name stands on row [$row getName]"
      break
    }
  }
}

# SUPPLY PINS
# check_power_grid follows the shapes of each net, so a supply pin that is on
# no net, or on the other one, is looked for here.
set supply {POWER VDD GROUND VSS}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supply $type]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply $type]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  lappend findings "[llength $unconnected] supply pins are not on VDD or VSS, first [lindex $unconnected 0]"
}

# SUPPLY SHAPES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file reports/$::env(OUTPUT).$net.grid.rpt} message]} {
    lappend findings "$net grid is not connected: $message (reports/$::env(OUTPUT).$net.grid.rpt)"
  }
}

foreach finding $findings {
  puts "FLOW CHECK FAIL $finding"
}
if {[llength $findings] > 0} {
  error "[llength $findings] flow checks failed, first: [lindex $findings 0]"
}
puts "flow checks passed: constraints, [llength $macros] macros, supply pins and grid"
