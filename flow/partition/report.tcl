# TIMING
# wires as placed, as globally routed, or extracted once detailed routes exist
if {[grt::have_detailed_routes]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
file mkdir reports
set report reports/$::env(OUTPUT).rpt
set summary reports/$::env(OUTPUT).summary

# setup at the slow corner, and hold at the fast one once it is loaded
set corners [lmap corner [sta::corners] {$corner name}]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set setup_slack [worst_slack -max -corner $slow]
set hold_slack [worst_slack -min -corner $fast]
set setup_tns [total_negative_slack -max]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set vt_cells {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_cells $vt
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set channel [open $summary w]
puts $channel "wns_ps [format %.1f [expr {min(0.0, $setup_slack)}]]"
puts $channel "setup_slack_ps [format %.1f $setup_slack]"
puts $channel "tns_ps [format %.1f $setup_tns]"
puts $channel "hold_ps [format %.1f $hold_slack]"
puts $channel "hold_corner $fast"
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "die_um [format {%.3f %.3f} [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "tap_area_um2 [format %.1f $tap_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "util_pct [format %.1f $utilization]"
puts $channel "cells $cells"
puts $channel "vt_pct [lmap {vt count} $vt_cells {format %s:%.1f $vt [expr {100.0 * $count / $cells}]}]"
close $channel

report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
puts [exec cat $summary]
