source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/8_route.odb

# SHIFT MODE ON EXTRACTED WIRES
# The same wires as the functional report, read ahead of the shift mode's SDC.
read_spef $::env(TOP_BUILD)/final.spef
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

set reports $::env(TOP_BUILD)/reports
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -corner fast > $reports/9_final.shift.min.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -corner slow > $reports/9_final.shift.min.slow.rpt

set summary [open $reports/9_final.shift.summary w]
foreach corner {slow fast} {
  puts $summary [format "setup_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $summary
puts [exec cat $reports/9_final.shift.summary]
