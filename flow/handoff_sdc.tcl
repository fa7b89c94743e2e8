# LIBRARIES AND LAYOUT
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The wires are read ahead of the constraints, so that the registers' mean
# clock arrival, which the port delays refer to, is taken on extracted wires.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# With the tree built, the committed SDC refers each port delay to the clock
# pin of the register closest to the mean arrival, and the clocks are
# propagated. Only one corner's libraries are loaded, so the pin is the one
# closest to that corner's mean.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SDC VIEW
set view $::env(HANDOFF_VIEW)
write_sdc -no_timestamp $view.new
file rename -force $view.new $view
