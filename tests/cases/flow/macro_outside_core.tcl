# easternmost macro, 2 um past the core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax]} {
    set east $inst
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 2 * $dbu}] $y
$east setPlacementStatus FIRM
puts "case: moved [$east getName] 2 um east"
