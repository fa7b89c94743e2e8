# Bump columns as {x net} pairs in microns, from the partitions' centres: one
# column of each rail half a bump pitch either side of a centre, then
# alternating every half pitch over the partition's width.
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
