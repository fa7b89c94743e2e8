proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner only. LVT comes first, so it sets the units and gives the flops and
# clock buffers; RVT and SLVT follow, and the macros come last.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
set blackbox_lib [setting SYNTH_BLACKBOX_LIB none]
if {$blackbox_lib ne "none"} {
    read_liberty $blackbox_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
set blackbox_lef [setting SYNTH_BLACKBOX_LEF none]
if {$blackbox_lef ne "none"} {
    read_lef $blackbox_lef
}
flow_source $platform/setRC.tcl

# CELLS
# Flops are limited to those with a scan twin (DFFHQN to SDFH), because the
# layout swaps them by odb. Scan flops, latches and clock gates come only from
# the layout or from instances in the RTL. The weak *xp* cells follow the platform.
# Layout may use the fractional-drive logic, but a netlist mapped with it
# missed setup by 62 ps after routing, behind an XNOR2xp5 into 15.7 fF (run 023).
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN*_ASAP7* DFFASRHQNx1_*
    SDF* ICG* DHL* DLL*
}

# REGISTERS
# Registers keep their names and polarity, also those that are constant or equal
# from reset on, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackbox [setting SYNTH_BLACKBOX none]
set read_options [list -top $top -include [setting SYNTH_INCLUDE]]
if {$blackbox ne "none"} {
    lappend read_options -blackbox $blackbox
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

set floorplan [setting SYNTH_FLOORPLAN_DEF none]
if {$floorplan ne "none"} {
    read_def $floorplan
}
link_design

# Clock gates of the RTL stay as placed, the always-enabled ones too.
set clock_gates {}
foreach cell [get_cells -quiet *u_icg] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The reset bypasses keep their two kit cells, so that the raw reset pin
# reaches the reset pipeline only through the scan_mode term.
set bypass_cells [get_cells -quiet {*u_core_bypass/u_* *u_ring_bypass/u_*}]
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/check_types.txt
report_self_check > $out/self_check.txt

# Counts by kind and threshold voltage
set counts [dict create]
set area [dict create]
foreach kind {logic flop buffer inverter tie clock_gate macro lvt rvt slvt all} {
    dict set counts $kind 0
    dict set area $kind 0.0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    if {[string match fakeregfile* $name] || ($blackbox ne "none" && $name eq $blackbox)} {
        set kinds macro
    } elseif {[string match ICG* $name]} {
        set kinds clock_gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set kinds flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
        set kinds buffer
    } elseif {[string match INV* $name]} {
        set kinds inverter
    } elseif {[string match TIE* $name]} {
        set kinds tie
    } else {
        set kinds logic
    }
    if {$kinds ne "macro"} {
        lappend kinds all
        switch -glob -- $name {
            *_ASAP7_75t_SL { lappend kinds slvt }
            *_ASAP7_75t_L  { lappend kinds lvt }
            *_ASAP7_75t_R  { lappend kinds rvt }
        }
    }
    foreach kind $kinds {
        dict incr counts $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
}
set report [open $out/counts.txt w]
puts $report [format "%-12s %8s %12s" kind cells area_um2]
dict for {kind count} $counts {
    puts $report [format "%-12s %8d %12.1f" $kind $count [dict get $area $kind]]
}
set standard [dict get $counts all]
if {$standard > 0} {
    puts $report [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / $standard}]]
}
close $report

# NETLIST AND EQUIVALENCE REFERENCE
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/ref.findings $out/ref.v
