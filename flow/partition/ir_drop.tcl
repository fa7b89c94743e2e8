# STATIC IR DROP
# Every net switches with a chance of one half each cycle, as random lines at
# full rate do. Propagated activity would count glitches behind the SEC-DED
# trees, which sign-off leaves out.
source $::env(FLOW_SETTINGS)/floorplan.tcl

set_power_activity -global -activity $floorplan(activity) -duty 0.5

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $floorplan(macro_power) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $floorplan(macro_power) $master]
  }
}

set supply 0.63   ;# the slow corner's, as the Liberty read first gives it
set channel [open reports/$::env(OUTPUT).summary a]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file reports/$::env(OUTPUT).$net.voltage.csv
  set worst 0.0
  set voltages [open reports/$::env(OUTPUT).$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  puts $channel "ir_drop_${net}_pct [format %.2f [expr {100.0 * $worst / $supply}]]"
}
close $channel
