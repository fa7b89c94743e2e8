set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)

# Stages from the clock tree on time hold at the fast corner as well, with the
# partition's fast view.
set corners {slow SS}
if {[info exists ::env(PARTITION_FAST_LIB)]} {
  set corners {slow SS fast FF}
  define_corners slow fast
}
foreach {corner tag} $corners {
  set scope [expr {[llength $corners] > 2 ? [list -corner $corner] : {}}]
  foreach vt $::env(TOP_VT) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty {*}$scope [expr {$corner eq "slow" ? $::env(PARTITION_LIB) : $::env(PARTITION_FAST_LIB)}]
}

# Write a stage's database and its DEF, which the open tools and sign-off read.
proc write_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
}

# Timing setup for the stages that time the design
proc load_timing {} {
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire is a mix of low layers at 51 ohm/um. The trees
  # route on M4 and above, so their estimate takes M5's values.
  set_wire_rc -clock -layer M5
  set derate [expr {$::env(TOP_OCV_PCT) / 100.0}]
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
  set_dont_use $::env(TOP_DONT_USE)
  set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
}

# The path of least setup slack over all path groups.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# Worst setup slack of each partition's spine hops, to and from the crossbar.
proc report_spine_hops {file} {
  set out [open $file w]
  puts $out [format "%-14s %9s %9s %9s %9s %9s" partition xbar_out retire xbar_in credit clear]
  for {set k 0} {$k < 8} {incr k} {
    set row [list u_partition_$k]
    foreach {direction pins} {-through xbar_out_* -through retire_* -to xbar_in_* -to xbar_out_credit -to clear_*} {
      set path [worst_path $direction [get_pins u_partition_$k/$pins]]
      lappend row [expr {$path eq "" ? "-" : [format "%.1f" [get_property $path slack]]}]
    }
    puts $out [format "%-14s %9s %9s %9s %9s %9s" {*}$row]
  }

  # Worst setup slack into the registers of each unit, named by their first
  # level of hierarchy and, in the crossbar, the second.
  set groups [dict create]
  foreach cell [get_cells * -filter "is_sequential"] {
    set name [get_full_name $cell]
    if {[regexp {^(u_crossbar\.[a-z_]+)} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
      dict lappend groups $unit $cell
    }
  }
  puts $out ""
  puts $out [format "%-26s %9s %9s  %s" unit registers slack from]
  foreach unit [lsort [dict keys $groups]] {
    set cells [dict get $groups $unit]
    set path [worst_path -to [get_pins -of_objects $cells -filter "direction == input"]]
    if {$path eq ""} { continue }
    puts $out [format "%-26s %9d %9.1f  %s" $unit [llength $cells] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  close $out
}

# Insertion delay of the partition's clock pin from its view, as the rising
# entry of max_clock_tree_path or min_clock_tree_path at the given input slew.
proc view_insertion {file pin kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "no pin $pin in $file" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $pin_text -> template values]} {
    error "no ${kind}_clock_tree_path on $pin in $file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $file"
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# Mean clock latency of the partition's registers behind its clock pin, late
# at the slow corner or early at the fast one, as measured on its own netlist
# and wires.
proc partition_latency {clock corner} {
  set channel [open $::env(TOP_PARTITION_LATENCY)]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock && [lindex $line 1] eq $corner} { return [lindex $line 2] }
  }
  error "no latency of $clock at the $corner corner in $::env(TOP_PARTITION_LATENCY)"
}
