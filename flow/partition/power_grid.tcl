# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are also the partition's supply pins, which the top's M7
# straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins $floorplan(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $floorplan(m5_width) -spacing $floorplan(m5_spacing) \
  -pitch $floorplan(m5_pitch) -offset $floorplan(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $floorplan(m6_width) -spacing $floorplan(m6_spacing) \
  -pitch $floorplan(m6_pitch) -offset $floorplan(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# M5 straps across the macros' M4 stripes, tied to the core's M6. Its halo is
# a micron inside the rows' halo, so the last rail before a macro keeps its vias.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $floorplan(data_master) $floorplan(side_master)] \
  -halo [lrepeat 4 [expr {$floorplan(macro_halo) - 1.0}]]
add_pdn_stripe -grid macros -layer M5 -width $floorplan(m5_width) -spacing $floorplan(m5_spacing) \
  -pitch $floorplan(macro_m5_pitch) -offset $floorplan(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
