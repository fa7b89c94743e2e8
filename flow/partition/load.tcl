# LIBRARIES
# stages from the clock tree on time hold at the fast corner too
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {$::env(INPUT) eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design xcf_partition
} else {
  read_db $::env(INPUT)
}

if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
source $::env(PARTITION_SCRIPTS)/constraints.tcl

# HOLD REPAIR
# Only the hold buffers of the clock tree settings are free during hold
# repair, and every other buffer is barred. The buffers already placed, but
# for hold buffers, stand untouched, or the repair turns port buffers and
# repeaters into delay cells, whose weak drive broke slew and setup on the
# port wires (run 023).
proc repair_hold {args} {
  set hold_buffers $::clock_tree(hold_buffer)
  if {[info exists ::env(SHIFT_MODE)]} {
    set hold_buffers $::clock_tree(shift_hold_buffer)
  }
  set barred {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] && ![get_property $cell dont_use]} {
      lappend barred [get_name $cell]
    }
  }
  set barred [lsort -unique $barred]
  set placed {}
  foreach cell [get_cells -quiet -filter "is_buffer"] {
    if {![string match hold* [get_name $cell]] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend placed $cell
    }
  }
  set_dont_touch $placed
  set_dont_use $barred
  unset_dont_use $hold_buffers
  repair_timing -hold {*}$args
  set_dont_use $hold_buffers
  unset_dont_use $barred
  unset_dont_touch $placed
}
