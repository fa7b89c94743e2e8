source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/5_place.odb
load_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {clk ring_clk}

# SPINE GEOMETRY
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xcf_partition"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_bottom [expr {$spine_bottom / double($dbu)}]
set spine_top [expr {$spine_top / double($dbu)}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_box [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {expr {$value / double($dbu)}}]

# BUFFERS BY HAND
# A buffer at a point in microns, moved off the keep-out and its halo. The
# legaliser puts it on a row afterwards.
set branch_cells {}
proc clear_of_keepout {x y} {
  lassign $::keepout_box x0 y0 x1 y1
  set halo 3.0
  if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - $halo : $x1 + $halo}]
  }
  return [list $x $y]
}
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  lassign [clear_of_keepout $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::branch_cells $name
  return $output_net
}

# A buffer between a net and the given loads, next to the first of them.
proc buffer_loads {name master loads} {
  set net [[lindex $loads 0] getNet]
  set location [[[lindex $loads 0] getInst] getLocation]
  set output_net [add_buffer $name $master [expr {[lindex $location 0] / double($::dbu)}] \
    [expr {[lindex $location 1] / double($::dbu)}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $output_net
}

# COLUMNS
# Each partition column's clock pins share an x, the same in both rows. The
# centre of the four columns is the split point of each clock.
proc column_x {clock} {
  set block [ord::get_db_block]
  set columns {}
  for {set k 0} {$k < 4} {incr k} {
    set box [[[$block findInst u_partition_$k] findITerm $clock] getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  return $columns
}

# SPINE TRUNK
# Each clock runs from a buffer at its west pin along the spine's centre line,
# with repeaters, to the middle of the four partition columns, which is also
# where the crossbar sits. There a tree head drives the register tree that the
# builder makes, and a branch head drives the partitions' pins, which stay off
# the net until the register tree is built. The trunk is common to both, so
# its variation is no skew between them.
set partition_pins {}
foreach clock $clocks {
  set term [$block findBTerm $clock]
  set port_net [$term getNet]
  for {set k 0} {$k < 8} {incr k} {
    dict lappend partition_pins $clock [[$block findInst u_partition_$k] findITerm $clock]
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "xcf_partition"} { lappend sinks $iterm }
    $iterm disconnect
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set net [add_buffer ${clock}_root_buffer $::env(TOP_CTS_ROOT) [expr {[$pin_box xMax] / double($dbu)}] \
    [expr {[$pin_box yMin] / double($dbu)}] $port_net]
  set centre_x [expr {[tcl::mathop::+ {*}[column_x $clock]] / 4.0}]
  set repeaters [expr {int(ceil($centre_x / $::env(TOP_BRANCH_REPEATER_UM))) - 1}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set net [add_buffer ${clock}_trunk_$i $::env(TOP_BRANCH_BUFFER) [expr {$centre_x * $i / ($repeaters + 1)}] \
      $spine_centre $net]
  }
  set centre [add_buffer ${clock}_centre $::env(TOP_BRANCH_BUFFER) $centre_x $spine_centre $net]
  set tree [add_buffer ${clock}_tree_head $::env(TOP_BRANCH_BUFFER) $centre_x $spine_centre $centre]
  foreach iterm $sinks {
    $iterm connect $tree
  }
}
detailed_placement

# TREES OF THE TOP'S REGISTERS
# The builder keeps the trunk and builds each tree below its tree head. It
# would move the trunk's cells toward the registers, so they are fixed where
# the legaliser put them.
foreach name $branch_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT) \
  -max_skew $::env(TOP_CTS_MAX_SKEW)
foreach name $branch_cells {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    puts "the builder removed $name"
    exit 1
  }
}

# PARTITION BRANCHES
# From the branch head the branch splits into an H: a node halfway between
# the two west columns and one halfway between the two east ones, then one
# driver on the centre line of each column and one beside each partition's
# pin, a row clear of the partition. The east node's wire passes the
# keep-out through a gap, which the trim below makes up.
proc partition_branch {clock} {
  set pins [dict get $::partition_pins $clock]
  set columns [column_x $clock]
  set centre_x [expr {[tcl::mathop::+ {*}$columns] / 4.0}]
  set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
  set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]
  set y $::spine_centre
  set buffer $::env(TOP_BRANCH_BUFFER)
  set centre [[[[ord::get_db_block] findInst ${clock}_centre] findITerm Y] getNet]

  set head [add_buffer ${clock}_branch_head $buffer $centre_x $y $centre]
  set nodes [list [add_buffer ${clock}_branch_west $buffer $west_x $y $head] \
                  [add_buffer ${clock}_branch_east $buffer $east_x $y $head]]
  set row_height 0.27
  for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column]
    set column_net [add_buffer ${clock}_branch_column_$column $buffer $x $y [lindex $nodes [expr {$column / 2}]]]
    foreach k [list $column [expr {$column + 4}]] {
      set pin_y [expr {$k < 4 ? $::spine_top - 2 * $row_height : $::spine_bottom + $row_height}]
      set pin_net [add_buffer ${clock}_partition_$k $::env(TOP_PIN_DRIVER) $x $pin_y $column_net]
      [lindex $pins $k] connect $pin_net
    }
  }
}

foreach clock $clocks {
  partition_branch $clock
}
detailed_placement

# BALANCE
# Each partition's registers are clocked at its pin's arrival plus their
# mean latency inside the partition, late at the slow corner and early at the
# fast one. The clock tree path in the views does not give that mean, so it is
# measured on the partition's netlist and wires (partition_latency.tcl). Wires
# and cells scale apart between the corners, so the mean of the two
# mismatches is balanced. Whichever of the branch and the register tree is
# early gets buffers at its head until the two meet within the tolerance.
#
# ring_clk is balanced from its partition pins instead. In shift mode each
# partition's handshake between its clk and ring_clk registers is timed in
# both directions, with a hold window set by the partition's own trees, and
# the gap between its two pins decides where in that window the paths sit.
# So each ring_clk pin is placed TOP_RING_PIN_OFFSET_PS after its
# partition's clk pin at the fast corner, and the top's ring registers are
# then brought to the partitions' ones, which leaves every ring register
# somewhat ahead of the clk registers. The branch is delayed until the
# partition with the latest ring pin meets the offset, and the others are
# trimmed up to it. Balanced on the mean instead, the far columns' pins came
# 15 ps late and their offset left the range at SS.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals at the top's flops and at each partition pin. The late edge is the
# slow corner's and the early edge the fast corner's.
proc register_arrivals {clock edge} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] ne $clock} { continue }
    lappend arrivals [get_property $pin arrival_${edge}_rise]
  }
  return $arrivals
}
proc pin_arrivals {clock edge} {
  return [lmap k {0 1 2 3 4 5 6 7} {get_property [get_pins u_partition_$k/$clock] arrival_${edge}_rise}]
}

set delay_cell $::env(TOP_CLOCK_DELAY_CELL)
set tolerance $::env(TOP_BRANCH_TOLERANCE_PS)
set ring_offset $::env(TOP_RING_PIN_OFFSET_PS)
set_propagated_clock [all_clocks]
set added 0
foreach clock $clocks {
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set late_insertion [partition_latency $clock slow]
    set early_insertion [partition_latency $clock fast]
    set late_tree [mean [register_arrivals $clock max]]
    set early_tree [mean [register_arrivals $clock min]]
    set late_branch [expr {[mean [pin_arrivals $clock max]] + $late_insertion}]
    set early_branch [expr {[mean [pin_arrivals $clock min]] + $early_insertion}]
    set branch_lead [expr {(($late_tree - $late_branch) + ($early_tree - $early_branch)) / 2.0}]
    set tree_lead 0.0
    set branch_tolerance $tolerance
    if {$clock eq "ring_clk"} {
      set gaps [lmap ring [pin_arrivals ring_clk min] clk [pin_arrivals clk min] {expr {$ring - $clk}}]
      set branch_lead [expr {$ring_offset - [tcl::mathfunc::max {*}$gaps]}]
      set tree_lead [expr {(($late_branch - $late_tree) + ($early_branch - $early_tree)) / 2.0}]
      set branch_tolerance [expr {$tolerance / 2.0}]
    }
    puts [format "%s step %d: registers %.1f / %.1f ps, partitions %.1f / %.1f ps with %.1f / %.1f ps inside (slow / fast), branch lead %.1f ps" \
      $clock $step $late_tree $early_tree $late_branch $early_branch $late_insertion $early_insertion $branch_lead]
    if {$branch_lead > $branch_tolerance} {
      set head [[ord::get_db_block] findInst ${clock}_branch_head]
      buffer_loads ${clock}_branch_delay_$step $delay_cell [list [$head findITerm A]]
    } elseif {$tree_lead > $tolerance || ($clock eq "clk" && $branch_lead < -$tolerance)} {
      set head [[ord::get_db_block] findInst ${clock}_tree_head]
      buffer_loads ${clock}_tree_delay_$step $delay_cell [list [$head findITerm A]]
    } else {
      break
    }
    incr added
  }

  # Columns whose pins come early, mostly those that avoid the keep-out's
  # detour, get a buffer ahead of their pin drivers. A partition's ring_clk
  # pin is trimmed against its own clk pin at the fast corner instead.
  for {set step 0} {$step < 8} {incr step} {
    estimate_parasitics -placement
    if {$clock eq "ring_clk"} {
      set arrivals [pin_arrivals ring_clk min]
      set goals [lmap arrival [pin_arrivals clk min] {expr {$arrival + $ring_offset - $branch_tolerance}}]
    } else {
      set arrivals [pin_arrivals $clock max]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set goals [lrepeat 8 [expr {$latest - $tolerance}]]
    }
    set trimmed 0
    for {set k 0} {$k < 8} {incr k} {
      if {[lindex $arrivals $k] >= [lindex $goals $k]} { continue }
      set driver [[ord::get_db_block] findInst ${clock}_partition_$k]
      buffer_loads ${clock}_trim_${k}_$step $delay_cell [list [$driver findITerm A]]
      incr trimmed
    }
    if {$trimmed == 0} { break }
    incr added $trimmed
  }
}
foreach k {0 1 2 3 4 5 6 7} {
  set clk_pin [get_property [get_pins u_partition_$k/clk] arrival_min_rise]
  set ring_pin [get_property [get_pins u_partition_$k/ring_clk] arrival_min_rise]
  puts [format "u_partition_%d: ring_clk pin %.1f ps after the clk pin at the fast corner" $k [expr {$ring_pin - $clk_pin}]]
}
puts "balance: $added delay buffers"
detailed_placement
set_dont_touch [get_cells $branch_cells]
set_dont_touch [get_nets [lmap name $branch_cells {string cat $name _out}]]
source [file dirname $::env(TOP_SCRIPTS)]/scan_order.tcl

# TIMING REPAIR BEHIND THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# From here on no repair may take out a port's buffer. Setup repair would
# otherwise remove the one on ring_rst_n, which also feeds the reset bypass,
# and leave the pin driving logic directly.
repair_timing -setup -skip_buffer_removal
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -corner fast \
  > $::env(TOP_BUILD)/reports/6_clock_tree.hold_before.rpt

# The false path on the slice inputs holds for this session only. The global
# route stage reads the SDC again and pads them on its own wires, where little
# is left, since the partitions pad their slice ports' hold. Placement's wire
# estimate puts the partitions' clock pins later than the routed wires do, so
# hold buffers added here on those paths are not needed once routed, and they
# cost the setup of the partitions' port clock gates, whose clock comes early.
set_false_path -hold -from [get_ports -filter "direction == input" slice*]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) {*}$::env(TOP_HOLD_OPTIONS)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 -corner slow > $reports/6_clock_tree.max.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -corner fast > $reports/6_clock_tree.min.rpt
report_spine_hops $reports/6_clock_tree.hops.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 6_clock_tree
