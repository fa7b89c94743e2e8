# SCAN CHAINS
# Each chain ends in the south band at the end nearer its scan_out pin,
# because its last flop drives that port in every mode, against the spine's
# output budget.
source $::env(FLOW_SETTINGS)/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', not by clk or ring_clk alone"
  }
  dict lappend flops $clock $inst
}

proc serpentine {insts band end_x} {
  set rows {}
  set x_sum 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
    set x_sum [expr {$x_sum + $x}]
  }
  set order {}
  set count [dict size $rows]
  set forward [expr {($end_x > $x_sum / max(1, [llength $insts])) == ($count % 2)}]
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable. Such a flop takes its data from a register of the other clock.
proc first_stage {inst clock} {
  foreach source [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
    set other [get_property $source clocks]
    if {$other ne "" && [get_full_name $other] ne $clock} {
      return 1
    }
  }
  return 0
}

proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc stitch {block chain order} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      $output connect $net
    }
  }

  # The port leaves the RTL's constant for the last flop's output. The old
  # net keeps the port's name in the DEF, so its tie and port buffer go with it,
  # or the port reads as driven from two places.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
}

# a net that drives nothing goes, with each single-output driver that then
# drives nothing, back to the first net that still has a load
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$outputs != 1} {
      error "cannot remove [$driver getName], which drives [$net getName] and $outputs outputs in all"
    }
    puts "scan stitch: removed [$driver getName] ([[$driver getMaster] getName]) on [$net getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

set band [expr {round($place(scan_band) * $dbu)}]
set core_flops [lsort -integer -index 0 [lmap inst [dict get $flops clk] {
  list [lindex [$inst getLocation] 0] $inst
}]]
set per_chain [expr {int(ceil([llength $core_flops] / 3.0))}]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set strip [lmap entry [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lindex $entry 1
  }]
  dict set chains $chain [list clk [serpentine $strip $band [port_x $block "scan_out\[$chain\]"]]]
}
dict set chains 3 [list ring_clk [serpentine [dict get $flops ring_clk] $band [port_x $block {scan_out[3]}]]]

dict for {chain entry} $chains {
  lassign $entry clock order
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last] $clock]} {
    incr last -1
  }
  set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
  stitch $block $chain $order
  puts "scan chain $chain on $clock: [llength $order] flops, ends at [[lindex $order end] getName]"
}
