set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(TOP_BUILD)/final.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, which would make
# every via a short. Each takes the value that the platform's setRC.tcl gives
# its vias for estimates, in kilohms there.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

# EXTRACTION
# The kit has one set of rules, so both corners read the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
