# SCAN ORDER BY CLOCK BRANCH
# The chains are stitched by placement before the tree exists, so a hop
# often joins two flops on different leaf nets of the tree, and nearly every
# padded shift hop was one of those. Each run of flops between a chain's
# fixed links is regrouped here by leaf net, the groups in the order of their
# flops along the chain, each group in its own placement order. A chain's
# first and last flops and every partition on it keep their places.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the name of the flop, partition scan output or port behind a net, through
# buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq "" ? "" : [$port getName]}]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} { return [$inst getName] }
    if {[$master isBlock]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    if {![string match BUF* [$master getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A link is a flop (scan input SI, output QN) or a partition's chain (its
# scan_in and scan_out pins).
proc link_input {link} {
  lassign $link inst chain
  if {$chain eq ""} { return [$inst findITerm SI] }
  return [$inst findITerm "scan_in\[$chain\]"]
}
proc link_output {link} {
  lassign $link inst chain
  if {$chain eq ""} { return [$inst findITerm QN] }
  return [$inst findITerm "scan_out\[$chain\]"]
}
proc link_name {link} {
  lassign $link inst chain
  if {$chain eq ""} { return [$inst getName] }
  return "[$inst getName]/scan_out\[$chain\]"
}

proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { remove_unloaded_buffers $input }
  } elseif {$driver ne "" && [llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
  }
}

# SUCCESSORS
set successor [dict create]
foreach inst [$block getInsts] {
  set links {}
  if {[is_scan_flop $inst]} {
    lappend links [list $inst ""]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
        lappend links [list $inst $chain]
      }
    }
  }
  foreach link $links {
    set net [[link_input $link] getNet]
    if {$net eq "NULL"} continue
    set source [scan_source $net]
    if {$source eq ""} {
      error "scan order: no flop, partition or port behind [link_name $link]'s scan input"
    }
    dict lappend successor $source $link
  }
}

set reconnected 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue

  # CHAIN AS TRACED
  set order {}
  set key [$port getName]
  while {[dict exists $successor $key]} {
    set next [dict get $successor $key]
    if {[llength $next] != 1} {
      error "scan order: chain $chain forks after $key"
    }
    lappend order [lindex $next 0]
    set key [link_name [lindex $next 0]]
    if {[llength $order] > 100000} {
      error "scan order: chain $chain does not end"
    }
  }
  set end [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$end ne [link_name [lindex $order end]]} {
    error "scan order: chain $chain ends on '$end' at scan_out\[$chain\], its trace on [link_name [lindex $order end]] after [llength $order] links"
  }

  # GROUPS BY LEAF NET
  # Runs of flops between fixed links are regrouped, each on its own.
  set new_order {}
  set run {}
  set groups 0
  set last_index [expr {[llength $order] - 1}]
  set index 0
  foreach link [concat $order [list {}]] {
    set fixed [expr {$link eq "" || $index == 0 || $index == $last_index || [lindex $link 1] ne ""}]
    if {$fixed} {
      set members [dict create]
      set positions [dict create]
      set position 0
      foreach flop $run {
        set leaf [[[[lindex $flop 0] findITerm CLK] getNet] getName]
        dict lappend members $leaf $flop
        dict lappend positions $leaf $position
        incr position
      }
      set ranked {}
      dict for {leaf indices} $positions {
        lappend ranked [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
      }
      foreach entry [lsort -real -index 0 $ranked] {
        lappend new_order {*}[dict get $members [lindex $entry 1]]
      }
      incr groups [dict size $members]
      set run {}
      if {$link ne ""} { lappend new_order $link }
    } else {
      lappend run $link
    }
    incr index
  }
  if {[llength $new_order] != [llength $order]} {
    error "scan order: chain $chain lost links ([llength $new_order] of [llength $order])"
  }

  # RESTITCH
  # The first link's input net is kept, so that the port keeps its buffer.
  set previous [[link_input [lindex $order 0]] getNet]
  set previous_source [$port getName]
  set moved 0
  foreach link $new_order {
    set scan_input [link_input $link]
    set old_net [$scan_input getNet]
    if {[scan_source $old_net] ne $previous_source} {
      $scan_input disconnect
      remove_unloaded_buffers $old_net
      $scan_input connect $previous
      incr moved
    }
    set output [link_output $link]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[string map {/ _} [link_name $link]]"]
      $output connect $previous
    }
    set previous_source [link_name $link]
  }
  incr reconnected $moved
  puts "scan order: chain $chain, [llength $order] links, $groups leaf groups, $moved scan inputs moved"
}
puts "scan order: $reconnected scan inputs reconnected"
