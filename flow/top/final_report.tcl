source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/8_route.odb

# EXTRACTED WIRES
# OpenROAD's extraction of the routed DEF (extract.tcl), as sign-off extracts
# it. The router's own extraction read the partitions' clock pins 2 to 10 ps
# earlier at SS. The wires are read ahead of the SDC, so that the port delays
# count from the register nearest the mean clock arrival on these wires, not
# on wires without load.
read_spef $::env(TOP_BUILD)/final.spef
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
report_parasitic_annotation

# TIMING
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 -corner slow > $reports/9_final.max.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -corner fast > $reports/9_final.min.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -corner slow > $reports/9_final.min.slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final.limits.rpt
report_spine_hops $reports/9_final.hops.rpt

# FIGURES
# Setup at the slow corner and hold at the fast one, then the other corner of
# each, routing markers from the router's report, and the top's own cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set used_area [expr {$used_area + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set markers 0
set drc [open $reports/8_route.drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
set summary [open $reports/9_final.summary w]
puts $summary [format "setup_slack_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold_slack_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "setup_slack_fast_ps %.1f" [worst_slack -max -corner fast]]
puts $summary [format "hold_slack_slow_ps %.1f" [worst_slack -min -corner slow]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary "router_markers $markers"
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "util_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
close $summary
puts [exec cat $reports/9_final.summary]
