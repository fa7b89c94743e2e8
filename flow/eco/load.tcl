# LOAD
# The level's own loader reads the libraries, the routed database and its
# constraints, as its last stage did. The report's own session reads the
# result instead of the start.
set output $::env(ECO_BUILD)
set input $::env(ECO_START)
if {[info exists ::env(ECO_RESULT)]} {
  set input $output/$::env(ECO_DATABASE).odb
}
if {$::env(ECO_LEVEL) eq "xcf_partition"} {
  set ::env(INPUT) $input
  source $::env(PARTITION_SCRIPTS)/load.tcl
  source $::env(FLOW_SETTINGS)/floorplan.tcl
  source $::env(FLOW_SETTINGS)/route.tcl
  set signal_layers $floorplan(signal_layers)
  set clock_layers $floorplan(clock_layers)
  set adjustment $route(adjustment)
} else {
  source $::env(TOP_SCRIPTS)/load.tcl
  read_db $input
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
  set signal_layers $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
  set clock_layers M4-$::env(TOP_MAX_LAYER)
  set adjustment $::env(TOP_ROUTE_ADJUSTMENT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pattern $::env(ECO_SPARES)

proc refuse {line message} {
  set where [expr {$line eq "" ? "" : " line $line"}]
  puts "ECO REFUSED: $::env(ECO_CHANGE)$where: $message"
  exit 1
}

# In the incremental placement a cell that the change creates serves as a spare.
proc is_spare {inst} {
  expr {[string match $::spare_pattern [$inst getName]]
        || ([info exists ::created_cells] && [$inst getName] in $::created_cells)}
}

# timer name of INSTANCE/PIN, with the brackets of bus names taken literally
proc timer_pin {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

proc is_driver {iterm} {
  expr {[$iterm getIoType] in {OUTPUT INOUT}}
}
