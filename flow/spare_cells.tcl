source [file join $::env(FLOW_DIR) settings spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
lassign [dict get $spare(pitch) $level] pitch_x pitch_y

# GROUP
set group_cells {}
set group_width 0
foreach {name count} $spare(mix) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells $master
    incr group_width [$master getWidth]
  }
}
set tie_master [$db findMaster $spare(tie)]
lappend group_cells $tie_master
incr group_width [$tie_master getWidth]

# OBSTACLES BY ROW
# Taps, macros and partitions are fixed by now. Every other cell still moves,
# so detailed placement legalizes it around the groups.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set clearance [expr {$spare(clearance) * $site_width}]
set taken [dict create]
foreach row $rows {
  dict set taken [$row getName] {}
}
proc row_overlaps {row box} {
  set rbox [$row getBBox]
  expr {[$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin] && [$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]}
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend fixed [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  lappend fixed [$blockage getBBox]
}
foreach row $rows {
  set spans {}
  foreach box $fixed {
    if {[row_overlaps $row $box]} { lappend spans [list [$box xMin] [$box xMax]] }
  }
  dict set taken [$row getName] $spans
}

# BANDS
# Rows that touch in y form a band (the partition's core, the top's spine and
# each port strip), and each band gets its own grid of groups.
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set bands {}
set band {}
foreach row $sorted {
  set box [$row getBBox]
  if {[llength $band] && [$box yMin] > [lindex $band 3]} {
    lappend bands $band
    set band {}
  }
  if {![llength $band]} {
    set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $band x0 y0 x1 y1
    set band [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lappend bands $band

# PLACES
# Each grid point takes the nearest free span of the group's width, with its
# clearance, in the rows near it.
proc free_x {spans lo hi width want} {
  set best ""
  set start $lo
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $hi $hi]]] {
    lassign $span a b
    set end [expr {min($a, $hi)}]
    if {$end - $start >= $width} {
      set x [expr {max($start, min($want, $end - $width))}]
      if {$best eq "" || abs($x - $want) < abs($best - $want)} { set best $x }
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}

set places {}
set dropped 0
foreach band $bands {
  lassign $band x0 y0 x1 y1
  set nx [expr {max(1, int(ceil(($x1 - $x0) / ($pitch_x * double($dbu)) - 1e-6)))}]
  set ny [expr {max(1, int(ceil(($y1 - $y0) / ($pitch_y * double($dbu)) - 1e-6)))}]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set gx [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}]
      set gy [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]
      set best ""
      foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $gy)}]
        if {$dy > $spare(max_shift_um) * $dbu} continue
        set width [expr {$group_width + 2 * $clearance}]
        set want [expr {round($gx - $width / 2.0)}]
        set x [free_x [dict get $taken [$row getName]] [$box xMin] [$box xMax] $width $want]
        if {$x eq ""} continue
        set origin [$box xMin]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
        if {$x + $width > [$box xMax]} continue
        set cost [expr {hypot($x + $width / 2.0 - $gx, $dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
      }
      if {$best eq "" || [lindex $best 0] > $spare(max_shift_um) * $dbu} {
        incr dropped
        continue
      }
      lassign $best cost row x
      set width [expr {$group_width + 2 * $clearance}]
      dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
      lappend places [list $row [expr {$x + $clearance}]]
    }
  }
}

# CELLS
# Every input sits on the group's tie-low net and every output stays open,
# so no spare switches or floats. The clock of the spare flop is tied too.
set groups {}
set cells 0
set area 0.0
set index 0
foreach place $places {
  lassign $place row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $block "spare_${index}_tie_lo"]
  set counts [dict create]
  set last [expr {[llength $group_cells] - 1}]
  foreach master $group_cells position [lsearch -all $group_cells *] {
    set kind [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] {}]]
    set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$k + 1}]
    set name "spare_${index}_${kind}_$k"
    if {$position == $last} { set name "spare_${index}_tie" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$position == $last} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { $iterm connect $tie_net }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
      }
    }
    incr x [$master getWidth]
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set box [[$block findInst "spare_${index}_tie"] getBBox]
  set first [[$block findInst "spare_${index}_invx1_0"] getBBox]
  lappend groups [list [$first xMin] [$first yMin] [$box xMax] [$box yMax]]
  incr index
}
global_connect

# No repair may buffer, size or remove a spare, so each cell and tie net is
# marked once its pins are connected.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# REACH
# Each row is sampled every micron and at both ends.
set worst 0.0
set worst_at ""
set step $dbu
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  foreach group $groups {
    lassign $group gx0 gy0 gx1 gy1
    set dy [expr {max(0, max($gy0 - $y, $y - $gy1))}]
    if {$dy <= $spare(reach_um) * $dbu} { lappend near [list $gx0 $gx1 $dy] }
  }
  set samples {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend samples $x }
  lappend samples [$box xMax]
  foreach x $samples {
    set nearest Inf
    foreach group $near {
      lassign $group gx0 gx1 dy
      set dx [expr {max(0, max($gx0 - $x, $x - $gx1))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts [format "spare cells: %d groups of %d cells, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells; %d grid points without room" \
  [llength $groups] [llength $group_cells] $cells $area [expr {100.0 * $area / $cell_area}] $cell_area $dropped]
puts [format "spare reach: farthest row site %.1f um from a group, at %s" [expr {$worst / $dbu}] $worst_at]
if {$worst == Inf || $worst > $spare(reach_um) * $dbu} {
  puts "spare reach: a row site lies farther than $spare(reach_um) um from every group"
  exit 1
}
