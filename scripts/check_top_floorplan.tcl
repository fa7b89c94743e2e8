# TARGETS
set channel_max_um 12.0
set strip_min_um 4.0
set strip_row_slack_um 0.85  ;# rows kept clear of the partition and the die edge
set keepout_min_um 50.0
set keepout_x_pct 68.0
set keepout_tolerance_um 1.0
set crossbar_centre_um 40.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set failures 0
set checks 0
proc result {ok text} {
  incr ::checks
  if {$ok} {
    puts "PASS  $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Segments and vias of a routed net as {layer x0 y0 x1 y1}.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [box_list [$shape getBox]]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Scan inputs, partition scan inputs and the named output port reached from a
# net through buffers and inverters.
proc scan_sinks {net port} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach term [$current getBTerms] {
      if {[$term getName] eq $port} { lappend sinks port }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        if {[string match {scan_in\[*\]} $pin]} { lappend sinks $iterm }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} { lappend sinks $iterm }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

# The port that clocks a pin, through the clock tree's buffers and gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return $master
    }
  }
  return "too deep"
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# FLOW SETTINGS
set limits [open $::env(TOP_LIMITS)]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer]} {
  error "no top_layer in $::env(TOP_LIMITS)"
}
result [expr {$::env(TOP_MAX_LAYER) eq $top_layer}] \
  "routing settings end on $::env(TOP_MAX_LAYER), the specification's top layer is $top_layer"
result [expr {$::env(TOP_CHANNEL_UM) <= $channel_max_um}] "channel setting $::env(TOP_CHANNEL_UM) um <= $channel_max_um um"
result [expr {$::env(TOP_STRIP_UM) >= $strip_min_um}] "strip setting $::env(TOP_STRIP_UM) um >= $strip_min_um um"
result [expr {$::env(TOP_KEEPOUT_UM) >= $keepout_min_um}] "keep-out setting $::env(TOP_KEEPOUT_UM) um >= $keepout_min_um um"
result [expr {$::env(TOP_KEEPOUT_X_PCT) == $keepout_x_pct}] "keep-out centre setting at $::env(TOP_KEEPOUT_X_PCT) % of the die width"

# PARTITIONS
# Upper row 0..3 in R0, lower row 4..7 in MX, west to east, each with its
# slice pins on its outer edge.
set partitions {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_partition_$k]
  if {$inst eq "NULL"} {
    result 0 "u_partition_$k exists"
    continue
  }
  lappend partitions $k $inst
  set box [box_list [$inst getBBox]]
  set upper [expr {$k < 4}]
  set orient [$inst getOrient]
  set want [expr {$upper ? "R0" : "MX"}]
  set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set in_row [expr {$upper ? $centre_y > ($die_y0 + $die_y1) / 2.0 : $centre_y < ($die_y0 + $die_y1) / 2.0}]
  result [expr {$orient eq $want && $in_row}] "u_partition_$k is $orient in the [expr {$upper ? "upper" : "lower"}] row"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "u_partition_$k is fixed ([$inst getPlacementStatus])"

  set outer_gap [expr {$upper ? $die_y1 - [lindex $box 3] : [lindex $box 1] - $die_y0}]
  result [expr {$outer_gap >= round($strip_min_um * $dbu)}] \
    [format "u_partition_%d has a %.3f um strip to the die edge" $k [expr {$outer_gap / double($dbu)}]]

  # Rows that run the partition's whole width inside its strip.
  set strip_y0 [expr {$upper ? [lindex $box 3] : $die_y0}]
  set strip_y1 [expr {$upper ? $die_y1 : [lindex $box 1]}]
  set row_height 0
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] x0 y0 x1 y1
    if {$y0 >= $strip_y0 && $y1 <= $strip_y1 && $x0 <= [lindex $box 0] && $x1 >= [lindex $box 2]} {
      incr row_height [expr {$y1 - $y0}]
    }
  }
  result [expr {$row_height >= round(($strip_min_um - $strip_row_slack_um) * $dbu)}] \
    [format "u_partition_%d strip holds %.3f um of rows across its width" $k [expr {$row_height / double($dbu)}]]

  set wrong 0
  set slice_pins 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![string match slice_* [[$iterm getMTerm] getName]]} { continue }
    incr slice_pins
    set pin [box_list [$iterm getBBox]]
    set edge [expr {$upper ? [lindex $pin 3] == [lindex $box 3] : [lindex $pin 1] == [lindex $box 1]}]
    if {!$edge} { incr wrong }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set centre [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
    if {($centre - $origin) % $step != 0} { incr off_track }
  }
  result [expr {$slice_pins > 0 && $wrong == 0}] "u_partition_$k has its $slice_pins slice pins on the outer edge ($wrong elsewhere)"
  result [expr {$off_track == 0}] "u_partition_$k slice pins on the top's tracks ($off_track off track)"
}

# CHANNELS
foreach row {{0 1 2 3} {4 5 6 7}} {
  for {set i 0} {$i < 3} {incr i} {
    set west [[$block findInst u_partition_[lindex $row $i]] getBBox]
    set east [[$block findInst u_partition_[lindex $row [expr {$i + 1}]]] getBBox]
    set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    result [expr {$gap >= 0 && $gap <= $channel_max_um}] [format "channel u_partition_%d to %d is %.3f um" \
      [lindex $row $i] [lindex $row [expr {$i + 1}]] $gap]
  }
}

# KEEP-OUT
set keepout ""
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox]]
  set width [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}]
  set height [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]
  if {![$blockage isSoft] && $width >= $keepout_min_um && $height >= $keepout_min_um} { set keepout $box }
}
result [expr {$keepout ne ""}] "a hard placement blockage of at least $keepout_min_um um square"

# The checks below measure from the keep-out, so they cannot run without it.
if {$keepout eq ""} {
  error "no hard placement blockage of at least $keepout_min_um um square"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set centre_x [expr {($keep_x0 + $keep_x1) / 2.0 / $dbu}]
set centre_y [expr {($keep_y0 + $keep_y1) / 2.0 / $dbu}]
set spine_bottom [lindex [box_list [[$block findInst u_partition_4] getBBox]] 3]
set spine_top [lindex [box_list [[$block findInst u_partition_0] getBBox]] 1]
set want_x [expr {($die_x1 - $die_x0) * $keepout_x_pct / 100.0 / $dbu}]
set want_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
result [expr {abs($centre_x - $want_x) <= $keepout_tolerance_um && abs($centre_y - $want_y) <= $keepout_tolerance_um}] \
  [format "keep-out centre (%.3f, %.3f) um, target (%.3f, %.3f) um" $centre_x $centre_y $want_x $want_y]

foreach name $all_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} { continue }
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      set covered 1
    }
  }
  result $covered "routing obstruction over the keep-out on $name"
}

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
}
result [expr {[llength $inside] == 0}] "no instance in the keep-out ([llength $inside]: [lrange $inside 0 4])"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $keepout]} { incr rows_inside }
}
result [expr {$rows_inside == 0}] "no row in the keep-out ($rows_inside)"

# A special wire, a routed wire or a via of any net inside the keep-out.
set straps_inside 0
set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_list $sbox] $keepout]} { incr straps_inside }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [wire_shapes $wire] {
    if {[overlaps [lrange $shape 1 4] $keepout]} { incr wires_inside }
  }
}
result [expr {$straps_inside == 0}] "no supply strap or via in the keep-out ($straps_inside)"
result [expr {$wires_inside == 0}] "no signal wire in the keep-out ($wires_inside)"

# CROSSBAR
# The registers of the crossbar, credit pools and completion tracker lie,
# on average, at the die centre and west of the keep-out.
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach pattern $::env(TOP_CROSSBAR_CELLS) {
    if {[string match $pattern $name]} { set member 1 }
  }
  if {!$member} { continue }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
if {$count == 0} {
  result 0 "crossbar registers found by $::env(TOP_CROSSBAR_CELLS)"
} else {
  set mean_x [expr {$sum_x / $count / $dbu}]
  set mean_y [expr {$sum_y / $count / $dbu}]
  set die_centre_x [expr {($die_x0 + $die_x1) / 2.0 / $dbu}]
  set west_of [expr {$mean_x < $keep_x0 / double($dbu)}]
  result [expr {$west_of && abs($mean_x - $die_centre_x) <= $crossbar_centre_um && abs($mean_y - $want_y) <= $crossbar_centre_um}] \
    [format "%d crossbar registers centred at (%.1f, %.1f) um, die centre (%.1f, %.1f) um" $count $mean_x $mean_y $die_centre_x $want_y]
}

# SUPPLY LAYERS
# Straps on M8 and M9 reach the bumps, and M7 straps cross every partition.
set layers_used {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      dict set layers_used [[$sbox getTechLayer] getName] 1
    }
  }
}
foreach name $supply_layers {
  result [dict exists $layers_used $name] "supply straps on $name"
}
foreach {k inst} $partitions {
  set box [box_list [$inst getBBox]]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} { continue }
        if {[overlaps [box_list $sbox] $box]} { dict set nets [$net getName] 1 }
      }
    }
  }
  result [expr {[dict size $nets] >= 2}] "M7 straps of [join [dict keys $nets] { and }] cross u_partition_$k"
}

# SIGNAL LAYERS
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] ni $signal_layers && [lindex $shape 0] ni {V1 V2 V3 V4 V5 V6}} { incr high_wires }
  }
}
result [expr {$high_wires == 0}] "no signal wire above $top_layer ($high_wires)"

# SCAN CHAINS
# scan_in[k] reaches scan_out[k] through scan inputs alone, by way of
# buffers and inverters: chains 0 to 7 through partition k's core chains and
# top flops on clk, chain 8 through every partition's ring chain and top
# flops on ring_clk. Every top flop is on exactly one chain.
set on_chain [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set segments {}
  set roots [dict create]
  set ended 0
  set broken ""
  while {$net ne "NULL" && $broken eq ""} {
    set sinks [scan_sinks $net "scan_out\[$chain\]"]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan sinks on net [$net getName]"
      break
    }
    set sink [lindex $sinks 0]
    if {$sink eq "port"} {
      set ended 1
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      regexp {\[(\d)\]} [[$sink getMTerm] getName] -> index
      lappend segments "[$inst getName]:$index"
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[dict exists $on_chain [$inst getName]]} {
        set broken "[$inst getName] met twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      dict set roots [clock_root [$inst findITerm CLK]] 1
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$chain < 8} {
    set want [list "u_partition_$chain:0" "u_partition_$chain:1" "u_partition_$chain:2"]
    set clock clk
  } else {
    set want [lmap k {0 1 2 3 4 5 6 7} {string cat "u_partition_$k:3"}]
    set clock ring_clk
  }
  set ok [expr {$ended && $broken eq "" && [lsort $segments] eq [lsort $want] && [dict keys $roots] eq [list $clock]}]
  result $ok "scan chain $chain: $flops top flops on [join [dict keys $roots] {, }], partition chains [join $segments { }] $broken"
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr missing }
}
result [expr {$missing == 0 && [dict size $on_chain] > 0}] "every top scan flop on a chain ($missing off)"

# PORTS
# Slice ports lie on the outer die edge over their partition, each buffered
# by one cell in the strip between the edge and the partition.
set misplaced {}
set unbuffered {}
set ports 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set pin_layer ""
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      set pin_layer [[$pin_box getTechLayer] getName]
      set pin_rect [box_list $pin_box]
    }
  }
  if {$pin_layer eq "" || $pin_layer ni $signal_layers} {
    lappend misplaced $name
    continue
  }
  if {![regexp {^slice([0-7])_} $name -> k]} {
    if {[lindex $pin_rect 0] != $die_x0} { lappend misplaced $name }
    continue
  }
  incr ports
  set part [box_list [[$block findInst u_partition_$k] getBBox]]
  set centre [expr {([lindex $pin_rect 0] + [lindex $pin_rect 2]) / 2}]
  set edge [expr {$k < 4 ? [lindex $pin_rect 3] == $die_y1 : [lindex $pin_rect 1] == $die_y0}]
  if {!$edge || $centre < [lindex $part 0] || $centre > [lindex $part 2]} {
    lappend misplaced $name
    continue
  }
  set strip [expr {$k < 4 ? [list [lindex $part 0] [lindex $part 3] [lindex $part 2] $die_y1]
                          : [list [lindex $part 0] $die_y0 [lindex $part 2] [lindex $part 1]]}]
  set cells {}
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} { lappend cells $inst }
  }
  if {[llength $cells] != 1} {
    lappend unbuffered $name
    continue
  }
  lassign [box_list [[lindex $cells 0] getBBox]] x0 y0 x1 y1
  lassign $strip sx0 sy0 sx1 sy1
  if {$y0 < $sy0 || $y1 > $sy1} { lappend unbuffered $name }
}
result [expr {[llength $misplaced] == 0}] \
  "ports on their edges and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
result [expr {$ports > 0 && [llength $unbuffered] == 0}] \
  "$ports slice ports buffered in their strips ([llength $unbuffered] not: [lrange $unbuffered 0 4])"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
