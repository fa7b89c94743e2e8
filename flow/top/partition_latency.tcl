# PARTITION CLOCK LATENCY
set corner $::env(LATENCY_CORNER)
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
link_design xcf_partition
read_spef $::env(PARTITION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

set edge [dict get {slow max fast min} $corner]
set out [open $::env(LATENCY_FILE) w]
foreach clock {clk ring_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
    incr count
  }
  if {$count == 0} {
    puts "no register of the partition is clocked by $clock"
    exit 1
  }
  set latency [expr {$total / $count - [get_property [get_ports $clock] arrival_${edge}_rise]}]
  puts $out [format "%s %s %.1f %d" $clock $corner $latency $count]
  puts [format "partition latency: %s at the %s corner %.1f ps over %d registers" $clock $corner $latency $count]
}
close $out
