# every via on the easternmost M5 strap of VDD
set block [ord::get_db_block]
set boxes [concat {*}[lmap wire [[$block findNet VDD] getSWires] {$wire getWires}]]
set strap {}
foreach box $boxes {
  if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
  if {$strap eq "" || [$box xMin] > [$strap xMin]} {
    set strap $box
  }
}
set removed 0
foreach box $boxes {
  if {![$box isVia]} continue
  if {[$box xMin] < [$strap xMax] && [$box xMax] > [$strap xMin] &&
      [$box yMin] < [$strap yMax] && [$box yMax] > [$strap yMin]} {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "case: $removed vias removed from the M5 strap at x [expr {[$strap xMin] / double([$block getDbUnitsPerMicron])}] um"
