# One corner's libraries alone are loaded, the partition's view of the same
# corner among them. With several corners in one session, every view gets the
# slow corner's clock-to-output, which hides hold misses at the chiplet.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_BUILD)/8_route.odb

# WIRES
# The top's extraction of its routed DEF, which its own final timing and the
# hand-off read. It is read ahead of the SDC, so that the port delays count
# from the mean clock arrival on these wires.
read_spef $::env(TOP_BUILD)/final.spef

# CONSTRAINTS
# A view would count the clock port's driver into every arc, so the SDC must
# be read with XCF_VIEWS set, which leaves out the input drivers.
if {![info exists ::env(XCF_VIEWS)]} {
  error "XCF_VIEWS is not set, so the SDC would drive the clock ports"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# TIMING VIEW
write_timing_model -library_name xcf_top_$corner $views/xcf_top.$corner.lib.new
report_worst_slack -max > $views/xcf_top.$corner.slack
report_worst_slack -min >> $views/xcf_top.$corner.slack

# The writer stamps its own version on the first line. The stamp is dropped,
# because the committed views must follow the design, not the tool.
proc publish {from to} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  regsub {^(/\*|#) generated-by:[^\n]*\n} $text {} text
  set channel [open $to w]
  puts -nonewline $channel $text
  close $channel
  file delete $from
}

# ABSTRACT
# The same for every corner, so only the slow session writes it. Every layer
# in use is blocked over the whole die. The abstract writer leaves out the
# block's obstructions, and the cut layers have none, so the TSV keep-out, the
# block's first blockage, is added on every metal and cut layer by hand.
if {$corner eq "slow"} {
  set abstract $views/xcf_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract.new

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {[$keepout xMin] / double($dbu)}] [expr {[$keepout yMin] / double($dbu)}] \
    [expr {[$keepout xMax] / double($dbu)}] [expr {[$keepout yMax] / double($dbu)}]]
  set keepout_lines {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[regexp {^[MV][0-9]$} [$layer getName]] && [$layer getType] in {ROUTING CUT}} {
      lappend keepout_lines "    LAYER [$layer getName] ;" $rect
    }
  }

  set channel [open $abstract.new]
  set text [read $channel]
  close $channel
  set tail "  END\nEND xcf_top\n"
  set at [string last $tail $text]
  if {$at < 0 || [string first "  OBS\n" $text] < 0} {
    error "no obstruction section at the end of $abstract.new"
  }
  set channel [open $abstract.new w]
  puts -nonewline $channel [string range $text 0 [expr {$at - 1}]]
  puts $channel [join $keepout_lines "\n"]
  puts -nonewline $channel [string range $text $at end]
  close $channel
  publish $abstract.new $abstract
}
publish $views/xcf_top.$corner.lib.new $views/xcf_top.$corner.lib
