# OUTLINE
# The core is sized so that the synthesized cells of run 003 after the scan
# swap, the taps and the macros fill 53% of it at 1.5:1.
set floorplan(core_width)  117.018   ;# 2167 sites of 0.054
set floorplan(core_height) 78.03     ;# 289 rows of 0.27
set floorplan(core_margin) 1.08      ;# die edge to core, room for pin escapes
set floorplan(site)        asap7sc7p5t

# ROUTING LAYERS
set floorplan(signal_layers) M2-M6
set floorplan(clock_layers)  M4-M6
set floorplan(supply_pin_layer) M6

# MACROS
set floorplan(data_master)  fakeregfile_128x64
set floorplan(side_master)  fakeregfile_64x64
set floorplan(macro_halo)   2.0      ;# rows kept off every macro edge
set floorplan(pin_channel)  10.0     ;# least free width in front of a macro's pin edge
set floorplan(shared_channel) 22.0   ;# two pin edges facing each other, with room for their snapping
set floorplan(stack_gap)    0.1      ;# between stacked macros, whose edge stripes may be of either supply
set floorplan(pin_keepout)  0.12     ;# M5 kept free inside a macro's pin edge, two tracks

# PINS
set floorplan(pin_layer)       M5
set floorplan(pin_track_step)  2     ;# one pin every second M5 track, 0.096 um
set floorplan(pin_group_gap)   4     ;# free slots between pin groups on one edge

# TAPS
set floorplan(tap_master)   TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25.0     ;# under the kit's 30 um, so taps near a row end still cover it

# POWER GRID
set floorplan(rail_width)  0.018
set floorplan(m5_width)    0.12
set floorplan(m5_spacing)  0.072
set floorplan(m5_pitch)    1.08      ;# each M2-M5 via stack is three single cuts, about 50 ohm
set floorplan(m5_offset)   1.0
# A full-load macro draws 4.8 mA (3 mW at 0.63 V). At 4.32 um only two strap
# pairs would cross one, and the drop at their M5-M6 vias would be far over
# the partition's limit.
set floorplan(macro_m5_pitch)  1.08
set floorplan(macro_m5_offset) 0.4
set floorplan(macro_power) {fakeregfile_128x64 0.003 fakeregfile_64x64 0.002}   ;# W at full load
set floorplan(activity)    0.5       ;# transitions a cycle on every net for the drop estimate
set floorplan(m6_width)    0.288
set floorplan(m6_spacing)  0.096
set floorplan(m6_pitch)    4.32
set floorplan(m6_offset)   1.0
