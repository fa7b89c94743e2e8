source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/6_clock_tree.odb

# HOLD IN SHIFT MODE
# Both clock pins carry the shift clock, so the ring node's handshake and the
# reset pins, which the functional mode times as crossings, are timed as
# paths between the two trees. This session reads the shift mode's SDC and
# pads what misses hold there.
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SDC is read again on the estimated wires. Read on the database alone,
# its port delays count from a register picked on wires without load, which
# on the extracted wires of run 012 lay 3 to 11 ps after the mean arrival.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -corner fast \
  > $reports/6_shift_hold.before.rpt
report_worst_slack -min

# The flat timing across both levels takes the mean clock arrival over the
# partitions' registers too, which lies later than the top's own. The
# scan outputs, which the top's last chain registers drive, are padded against
# that later reference. The slice outputs are left alone, since their setup
# has little to spare.
set_output_delay {*}[at_mean_arrival shift] -min -10 [get_ports scan_out*]

# As at the clock tree stage, the false path on the slice inputs holds for
# this session only. The global route stage pads them in the functional mode,
# and the partitions' own padding of their slice ports covers the shift mode's
# earlier reference.
set_false_path -hold -from [get_ports -filter "direction == input" slice*]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) {*}$::env(TOP_HOLD_OPTIONS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -corner fast \
  > $reports/6_shift_hold.min.rpt
report_worst_slack -max
report_worst_slack -min
write_stage 6_shift_hold
