# UNITS ps, fF

# CLOCKS
# Both clock pins carry the shift clock, one clock for each pin, so that the
# ring clock's pin can arrive apart from the core clock's.
create_clock -name shift -period 10000 [get_ports clk]
create_clock -name shift_ring -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# RING CLOCK OFFSET
# The top's trees bring ring_clk to each partition between 25 ps before and
# 140 ps after clk, counting the derates on both trees (doc/budgets.rst). The
# ring node's handshake paths between the two domains are closed for hold over
# that whole range, so that a new top tree cannot break them. The range is
# its center as source latency and its half width added to the hold
# uncertainty between the two clocks, which leaves each domain's own paths
# untouched.
set_clock_latency -source 57.5 [get_clocks shift_ring]
set_clock_uncertainty -hold 92.5 -from [get_clocks shift] -to [get_clocks shift_ring]
set_clock_uncertainty -hold 92.5 -from [get_clocks shift_ring] -to [get_clocks shift]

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
# Test mode is held on as at the top. The partition leaves the pin unused,
# since only the top's reset synchronizers take it.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
if {![info exists ::env(XCF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival shift]
set ring_shift_clock [at_mean_arrival shift_ring]

# CORE PORTS (shift)
set data_inputs [get_ports -filter "direction == input" {slice_* xbar_* clear_* retire_* rst_n scan_in[0] scan_in[1] scan_in[2]}]
set data_outputs [get_ports -filter "direction == output" {slice_* xbar_* retire_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$shift_clock -max 3000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 3000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs

# RING PORTS (shift)
# Scan chain 3 holds the ring's flops.
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay {*}$ring_shift_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_shift_clock -min 0 $ring_inputs
set_output_delay {*}$ring_shift_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_shift_clock -min 0 $ring_outputs
