# SCAN SWAP
# The masters differ in pins, so each flop is rebuilt under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to take the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# every other flop must already be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops now SDFH"
if {[llength $plain] > 0} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

# Exceptions that named the old flops are dropped with them, so the SDC is
# read again.
read_sdc $::env(SDC)
