# BUMP COLUMNS
# Columns come as {x net} pairs in microns, but rows and straps in database
# units.
proc bump_columns {block} {
  set dbu [$block getDbUnitsPerMicron]
  set half_pitch [expr {$::env(TOP_BUMP_PITCH_UM) / 2.0}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xcf_partition"} { continue }
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set per_side [expr {$::env(TOP_BUMP_COLUMNS_PER_PARTITION) / 2}]
  set columns {}
  foreach centre [lsort -real -unique $centres] {
    for {set k [expr {1 - $per_side}]} {$k <= $per_side} {incr k} {
      lappend columns [list [expr {$centre + ($k - 0.5) * $half_pitch}] [expr {$k % 2 == 0 ? "VDD" : "VSS"}]]
    }
  }
  return $columns
}

# Bump rows of a net in database units. Rows alternate between the rails
# every half pitch, centred on the die with VDD outermost, at least half a pad
# from the edges.
proc bump_rows {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($::env(TOP_BUMP_PITCH_UM) * $dbu)}]
  set half_pitch [expr {$pitch / 2}]
  set margin [expr {round($::env(TOP_BUMP_PAD_UM) / 2.0 * $dbu)}]
  set rows [expr {([$die dy] - 2 * $margin) / $half_pitch + 1}]
  set y [expr {([$die dy] - ($rows - 1) * $half_pitch) / 2 + ($net eq "VDD" ? 0 : $half_pitch)}]
  set result {}
  for {} {$y <= [$die yMax] - $margin} {incr y $pitch} { lappend result $y }
  return $result
}

# The M9 straps of a net as {xMin yMin xMax yMax} in database units
proc m9_straps {block net} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}
