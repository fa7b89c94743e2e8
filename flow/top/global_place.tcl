source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/2_pdn.odb
load_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CROSSBAR REGION
# Timing-driven placement puts the crossbar, credit pools and completion
# tracker at the die centre unaided, so the fence (TOP_CROSSBAR_FENCE) is
# normally off. When it is on, it holds their registers, found by name, and
# the logic that feeds them.
set keepout [lindex [$block getBlockages] 0]
set keepout_west [[$keepout getBBox] xMin]
set die [$block getDieArea]
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xcf_partition"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set margin [expr {round($::env(TOP_REGION_MARGIN_UM) * $dbu)}]
set region_box [list [expr {[$die xMax] / 2 - ($keepout_west - [$die xMax] / 2) - $margin}] \
  [expr {$spine_bottom + $margin}] [expr {$keepout_west - $margin}] [expr {$spine_top - $margin}]]

if {$::env(TOP_CROSSBAR_FENCE)} {
  set region [odb::dbRegion_create $block crossbar]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region crossbar]
  set registers [get_cells -quiet $::env(TOP_CROSSBAR_CELLS) -filter "is_sequential"]
  set members 0
  if {[llength $registers] > 0} {
    set inputs [get_pins -of_objects $registers -filter "direction == input"]
    foreach cell [concat $registers [get_fanin -to $inputs -only_cells -flat]] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL"} { continue }
      $group addInst $inst
      incr members
    }
  }
  puts "crossbar region [lmap value $region_box {expr {$value / double($dbu)}}] um holds $members cells"
  if {$members == 0} {
    puts "no cell matches $::env(TOP_CROSSBAR_CELLS)"
    exit 1
  }
}

# GLOBAL PLACEMENT
# The partitions are fixed, so only the top's cells move.
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_global_place
