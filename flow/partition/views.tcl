# One corner's libraries alone are loaded. With several corners in one
# session, every view gets the slow corner's clock-to-output, which hides hold
# misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The SDC is read with XCF_VIEWS set, so it has no input drivers, because a
# view would count the clock pin's driver into every arc.
set ::clock_tree_built 1
source $::env(PARTITION_SCRIPTS)/constraints.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# WIRES
# Extracted from the routes. The early views of the placed database, which CI
# gives the top's constraint check, estimate them from the placement and have
# no SPEF.
set routed [grt::have_detailed_routes]
# The timer sees an extraction only once its SPEF is read back. Without that,
# every arc of the view was timed with no wires at all.
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/xcf_partition.$corner.spef.new
  read_spef $views/xcf_partition.$corner.spef.new
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name xcf_partition_$corner $views/xcf_partition.$corner.lib.new
report_worst_slack -max > $views/xcf_partition.$corner.slack
report_worst_slack -min >> $views/xcf_partition.$corner.slack

# The writer stamps its own version on the first line. The stamp is dropped,
# because the committed views must follow the design, not the tool.
proc publish {from to} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  regsub {^(/\*|#) generated-by:[^\n]*\n} $text {} text
  set channel [open $to w]
  puts -nonewline $channel $text
  close $channel
  file delete $from
}

# ABSTRACT AND NETLIST
# the same for every corner, so only the slow session writes them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xcf_partition.lef.new
  write_verilog $views/xcf_partition.v.new
  publish $views/xcf_partition.lef.new $views/xcf_partition.lef
  file rename -force $views/xcf_partition.v.new $views/xcf_partition.v
}
if {$routed} {
  file rename -force $views/xcf_partition.$corner.spef.new $views/xcf_partition.$corner.spef
}
publish $views/xcf_partition.$corner.lib.new $views/xcf_partition.$corner.lib
