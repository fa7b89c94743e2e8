# UNITS ps, fF

# CLOCKS
# Both clock pins carry the shift clock, so the chains of both domains are
# timed as one clock.
create_clock -name shift -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Scan enable is held high, so every scan flop takes its scan input and the
# clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
if {![info exists ::env(XCF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival shift]

# ALL PORTS (shift)
set data_inputs [get_ports -filter "direction == input" {slice* hub_* ring_in_* rst_n ring_rst_n scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$shift_clock -max 3000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 3000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs
