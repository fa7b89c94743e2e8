source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/3_1_spare_cells.odb
load_timing

set block [ord::get_db_block]

# SCAN CHAINS
# Chain k (0 to 7) runs from scan_in[k] through an eighth of the top's clk
# flops and partition k's three core chains back to scan_out[k]. Chain 8
# takes every ring_clk flop of the top and the partitions' ring chains, east
# along the upper row and back along the lower. The top's flops of a chain go
# out from the west edge toward the partitions and come back, and each chain
# starts and ends on one of the flops nearest the west edge, because the scan
# ports keep their budgets in the functional mode.
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {![dict exists $flops $clock]} {
    puts "scan flop [$inst getName] is clocked by '$clock', not by clk or ring_clk alone"
    exit 1
  }
  dict lappend flops $clock [list {*}[$inst getLocation] $inst]
}

# A chain may not start or end on a flop that samples a port or another
# clock's register, such as a synchronizer's first stage.
proc clean_flop {inst clock} {
  foreach source [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
    if {[get_property $source is_port]} { return 0 }
    set clocks [get_property $source clocks]
    if {$clocks eq "" || [get_full_name $clocks] ne $clock} { return 0 }
  }
  return 1
}

# The two ends of each chain are clean flops, nearest the west edge first.
proc take_ends {entries clock count} {
  set ends {}
  set rest {}
  foreach entry [lsort -integer -index 0 $entries] {
    if {[llength $ends] < $count && [clean_flop [lindex $entry 2] $clock]} {
      lappend ends [lindex $entry 2]
    } else {
      lappend rest $entry
    }
  }
  if {[llength $ends] < $count} {
    puts "only [llength $ends] clean $clock flops to end $count chains on"
    exit 1
  }
  return [list $ends $rest]
}

# Outward through every other flop from west to east, back through the rest.
proc out_and_back {entries} {
  set out {}
  set back {}
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    if {[incr index] % 2} { lappend out [lindex $entry 2] } else { lappend back [lindex $entry 2] }
  }
  return [list $out [lreverse $back]]
}

proc flop_link {inst} { return [list [$inst findITerm SI] [$inst findITerm QN]] }
proc partition_link {k chain} {
  set inst [[ord::get_db_block] findInst u_partition_$k]
  return [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]]
}

set chains {}
lassign [take_ends [dict get $flops clk] clk 16] ends rest
set per_strip [expr {int(ceil([llength $rest] / 4.0))}]
for {set strip 0} {$strip < 4} {incr strip} {
  set part [lrange $rest [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
  set part [lsort -integer -index 1 $part]
  set half [expr {[llength $part] / 2}]
  foreach k [list [expr {$strip + 4}] $strip] entries [list [lrange $part 0 $half-1] [lrange $part $half end]] {
    lassign [out_and_back $entries] out back
    set links [list [flop_link [lindex $ends [expr {2 * $k}]]]]
    foreach inst $out { lappend links [flop_link $inst] }
    foreach chain {0 1 2} { lappend links [partition_link $k $chain] }
    foreach inst $back { lappend links [flop_link $inst] }
    lappend links [flop_link [lindex $ends [expr {2 * $k + 1}]]]
    dict set chains $k $links
  }
}

lassign [take_ends [dict get $flops ring_clk] ring_clk 2] ends rest
lassign [out_and_back $rest] out back
set links [list [flop_link [lindex $ends 0]]]
foreach inst $out { lappend links [flop_link $inst] }
foreach k {0 1 2 3 7 6 5 4} { lappend links [partition_link $k 3] }
foreach inst $back { lappend links [flop_link $inst] }
lappend links [flop_link [lindex $ends 1]]
dict set chains 8 $links

# Each link's scan input takes the previous output. The RTL ties the
# partitions' scan inputs low and drives scan_out from the same tie through a
# buffer, whose input now takes the chain's last output.
set tie_nets {}
dict for {chain links} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach link $links {
    lassign $link input output
    set old [$input getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $input disconnect
    }
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set buffered 0
  if {$driver ne ""} { set buffered [string match BUF* [[[$driver getInst] getMaster] getName]] }
  if {$buffered} {
    set buffer_input [[$driver getInst] findITerm A]
    dict set tie_nets [[$buffer_input getNet] getName] [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan chain $chain: [llength $links] links"
}
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# PORT BUFFERS
# Every top port gets its own buffer. A slice port's buffer lands in the
# strip between the die edge and the partition pin it feeds.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs held by case analysis (scan_mode), so these
# get a buffer by hand at the pin. The clocks are left to the tree.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getIoType] ne "INPUT" || $name in {clk ring_clk}} { continue }
  set net [$term getNet]
  set loads [$net getITerms]
  set first ""
  if {[llength $loads] > 0} { set first [[[lindex $loads 0] getInst] getMaster] }
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} { continue }
  set buffer [odb::dbInst_create $block $buffer_master "input_$name"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer for $name"
}

# DESIGN AND TIMING REPAIR
# scan_en and scan_mode are constant under the functional case, which would
# leave their nets to every scan flop and every partition unbuffered, so they
# are freed while slew and load are repaired.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup

report_worst_slack -max
report_tns
write_stage 4_repair
