source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 feed the top's rows. M7 straps run over the whole die,
# so over a partition they cross its M6 supply pins. M8 carries the current
# sideways to the M9 straps, and M9 to the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M7 straps every 5.4 um per net. M8 takes the layer's widest width at the
# spacing that width needs.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# BUMP COLUMNS
# A partition's current enters the top along its centre column, so the bump
# columns are laid out from the partitions' centres (bump_columns.tcl). Each
# column is two M9 straps of 4 um, the widest that the deck allows (M9.W.5),
# 2.3 um apart, so that one pad lands on both. The gap is no smaller because
# the grid generator drops parallel M9 straps of one net that stand closer.
source $::env(TOP_SCRIPTS)/bump_columns.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9_width 4.0
set m9_gap 2.3
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach column [bump_columns $block] {
  lassign $column x net
  foreach side {-1 1} {
    set centre [expr {$x + $side * ($m9_width + $m9_gap) / 2.0}]
    # the generator's offset counts from the core's left edge and must leave a strap's width
    if {$centre - $m9_width / 2.0 < $core_left || $centre + $m9_width > $core_right} { continue }
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch [expr {2.0 * $core_right}] \
      -offset [expr {$centre - $core_left}] -number_of_straps 1
  }
}

# The cut pitches keep the stacked vias above M6 within the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Over a partition the M7 straps stand twice as dense, since the top routes
# no signals there. Sign-off charges a partition's current along its centre
# column, so a strap of each net lies within 0.7 um of it.
define_pdn_grid -macro -name partition -cells xcf_partition -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.214
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen

# BUMP LANDINGS
# At each bump an M9 bar joins the column's two straps, so that the pad lands
# on one shape. The bar stays under 4 um tall, or the joined shape would break
# the deck's maximum width (M9.W.5). A bar is drawn only where both straps
# reach the bump, so none lies in the keep-out.
set m9 [[ord::get_db_tech] findLayer M9]
set bar_half [expr {round(1.8 * $dbu)}]
set pad_half [expr {round($::env(TOP_BUMP_PAD_UM) / 2.0 * $dbu)}]
set die [$block getDieArea]
foreach net {VDD VSS} {
  set straps [m9_straps $block $net]
  set landings [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach column [bump_columns $block] {
    lassign $column x column_net
    if {$column_net ne $net} { continue }
    set x [expr {round($x * $dbu)}]
    if {$x < $pad_half || $x > [$die xMax] - $pad_half} { continue }
    foreach y [bump_rows $block $net] {
      set left ""
      set right ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y - $bar_half < $y0 || $y + $bar_half > $y1} { continue }
        if {$x1 <= $x && $x - $x1 < $pad_half} { set left $x1 }
        if {$x0 >= $x && $x0 - $x < $pad_half} { set right $x0 }
      }
      if {$left eq "" || $right eq ""} { continue }
      odb::dbSBox_create $landings $m9 [expr {$left - $bar_half}] [expr {$y - $bar_half}] \
        [expr {$right + $bar_half}] [expr {$y + $bar_half}] STRIPE
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
