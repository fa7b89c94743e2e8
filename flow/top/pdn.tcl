source $::env(TOP_SCRIPTS)/load.tcl
read_db $::env(TOP_BUILD)/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 feed the top's rows. M7 straps run over the whole die,
# so over a partition they cross its M6 supply pins. M8 and M9 carry the
# current from the bumps, and each M9 strap lies under one column of bumps.
# The columns alternate between VDD and VSS every half bump pitch, centred on
# the die with VDD outermost, at least half a pad from the edges. M9 carries
# no signals, so its straps are 4 um wide, the widest that the deck allows
# (M9.W.5).
set bump_pitch $::env(TOP_BUMP_PITCH_UM)
set half_pitch [expr {$bump_pitch / 2.0}]
set die [ord::get_db_block]
set die_width [expr {[[$die getDieArea] dx] / double([$die getDbUnitsPerMicron])}]
set columns [expr {int(floor(($die_width - $::env(TOP_BUMP_PAD_UM)) / $half_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $half_pitch) / 2.0}]
set m9_width 4.0
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M7 straps every 5.4 um per net. M8 carries each partition's current out
# sideways to the bump columns, so its straps take the layer's widest width
# at the spacing that width needs.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$half_pitch - $m9_width}] \
  -pitch $bump_pitch -offset $first_column -starts_with POWER

# The cut pitches keep the stacked vias above M6 within the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Over a partition the M7 straps stand twice as dense, since the top routes
# no signals there. Sign-off charges a partition's current along its centre
# column, so a strap of each net lies within 0.7 um of it.
define_pdn_grid -macro -name partition -cells xcf_partition -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.214
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
