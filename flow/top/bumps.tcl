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
# pitch. Rows alternate between VDD and VSS every half pitch, centred on the
# die with VDD outermost, so the two rails form a checkerboard. A bump is a
# source only where its pad lands on a strap of its own net (not over the
# keep-out), at least half a pad from the die edge.
set pitch [expr {round($::env(TOP_BUMP_PITCH_UM) * $dbu)}]
set half_pitch [expr {$pitch / 2}]
set margin [expr {round($::env(TOP_BUMP_PAD_UM) / 2.0 * $dbu)}]
set rows [expr {([$die dy] - 2 * $margin) / $half_pitch + 1}]
set first_row [expr {([$die dy] - ($rows - 1) * $half_pitch) / 2}]
set sources {}
foreach net_name {VDD VSS} start [list $first_row [expr {$first_row + $half_pitch}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set points {}
  set missing 0
  set used 0
  foreach column [bump_columns $block] {
    lassign $column x column_net
    if {$column_net ne $net_name} { continue }
    set x [expr {round($x * $dbu)}]
    if {$x < $margin || $x > [$die xMax] - $margin} { continue }
    incr used
    for {set y $start} {$y <= [$die yMax] - $margin} {incr y $pitch} {
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x + $margin >= $x0 && $x - $margin <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
      }
      if {$found} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } else {
        incr missing
      }
    }
  }
  puts "$net_name: [llength $points] bumps in $used columns, $missing grid points off a strap"
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(BUMPS) w]
puts $out [join $sources "\n"]
close $out
