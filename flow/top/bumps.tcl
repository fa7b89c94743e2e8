set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
source $::env(TOP_SCRIPTS)/bump_columns.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMP GRID
# Each rail has a column of bumps over each of its bump columns, one bump a
# pitch, in rows that alternate between the rails (bump_columns.tcl), so the
# two rails form a checkerboard. A bump is a source only where its centre
# lands on M9 of its own net, which is the bar that joins the column's
# straps, and at least half a pad from the die edge.
set margin [expr {round($::env(TOP_BUMP_PAD_UM) / 2.0 * $dbu)}]
set sources {}
foreach net_name {VDD VSS} {
  set shapes [m9_straps $block $net_name]
  set points {}
  set missing 0
  set used 0
  foreach column [bump_columns $block] {
    lassign $column x column_net
    if {$column_net ne $net_name} { continue }
    set x [expr {round($x * $dbu)}]
    if {$x < $margin || $x > [$die xMax] - $margin} { continue }
    incr used
    foreach y [bump_rows $block $net_name] {
      set found 0
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
      }
      if {$found} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } else {
        incr missing
      }
    }
  }
  puts "$net_name: [llength $points] bumps in $used columns, $missing grid points off M9"
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(BUMPS) w]
puts $out [join $sources "\n"]
close $out
