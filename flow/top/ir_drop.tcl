source $::env(TOP_SCRIPTS)/load.tcl
read_def $::env(TOP_BUILD)/5_place.def
load_timing

# STATIC IR DROP
# The platform gives M8 and M9 no resistance. They are no thicker than M7 in
# the kit's stack, so they take M7's resistance a square.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "xcf_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(TOP_PARTITION_POWER_W)
  }
}

set supply 0.7   ;# the typical corner's, at which the partitions' power is given
set reports $::env(TOP_BUILD)/reports
set summary [open $reports/5_place.ir_drop.rpt w]
set bumps [open $reports/bumps.toml]
set text [read $bumps]
close $bumps
foreach net {VDD VSS} {
  if {![regexp "sources.$net = \\\[(.*?)\\\]\\n" "$text\n" -> points]} {
    error "no bumps of $net in $reports/bumps.toml"
  }
  set sources [open $reports/$net.vsrc w]
  set count 0
  foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $sources "$x, $y, $::env(TOP_BUMP_SOURCE_UM), [expr {$net eq "VDD" ? $supply : 0.0}]"
    incr count
  }
  close $sources

  analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/5_place.$net.voltage.csv
  set worst 0.0
  set voltages [open $reports/5_place.$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  puts $summary [format "%s: %d bumps, worst drop %.2f mV, %.2f %%" $net $count [expr {1000.0 * $worst}] \
    [expr {100.0 * $worst / $supply}]]
}
report_power
close $summary
