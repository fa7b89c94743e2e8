# UNITS ps, fF

# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Scan enable is held low, so no flop shifts and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held off, so the reset pins reach the logic only through their
# synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Timing views are written without the drivers (XCF_VIEWS set), because a view
# would count the clock pin's driver into every arc.
if {![info exists ::env(XCF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SLICE PORTS (clk, outer edges)
set slice_inputs [get_ports -filter "direction == input" slice*]
set slice_outputs [get_ports -filter "direction == output" slice*]
set_input_delay {*}$core_clock -max 355 $slice_inputs
set_input_delay {*}$core_clock -min 0 $slice_inputs
set_output_delay {*}$core_clock -max 355 $slice_outputs
set_output_delay {*}$core_clock -min 0 $slice_outputs

# COMMAND HUB PORTS (clk, west edge)
set hub_inputs [get_ports -filter "direction == input" hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set_input_delay {*}$core_clock -max 445 $hub_inputs
set_input_delay {*}$core_clock -min 0 $hub_inputs
set_output_delay {*}$core_clock -max 445 $hub_outputs
set_output_delay {*}$core_clock -min 0 $hub_outputs

# TEST PORTS (west edge)
# Chains 0 to 7 are on clk, and chain 8 holds the ring's flops.
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 444 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 444 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_input_delay {*}$ring_clock -max 444 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 444 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# RING PORTS (ring_clk, west edge)
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# rst_n is asynchronous to clk and enters a two-stage synchronizer. The bound
# keeps the pin's wire to the first stage within one core cycle.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# rst_n needs no hold check, because the synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk and enters a two-stage synchronizer.
# It gets the same bound as rst_n.
set_max_delay 888 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n needs no hold check, because the synchronizer takes any arrival.
set_false_path -hold -from [get_ports ring_rst_n]

# RING NODE CROSSINGS
# The request is a level into a two-stage synchronizer on clk. One core cycle
# bounds its wire.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_ring_node.request$*}] -to [get_cells u_ring_node.u_access.u_request_sync.stage1*]
# The request is a level from the ring clock's domain into a two-stage
# synchronizer, so a hold check against clk has no meaning.
set_false_path -hold -from [get_cells {u_ring_node.request$*}] -to [get_cells u_ring_node.u_access.u_request_sync.stage1*]
# Address, write flag and data settle before the request rises and hold until
# the acknowledge is seen. The core reads them only behind the synchronized
# request, two core cycles later, so a bound of one core cycle keeps them ahead.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}] -to [get_clocks clk]
# The held request words need no hold check, because they are steady when read.
set_false_path -hold -from [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}] -to [get_clocks clk]
# The acknowledge is a level into a two-stage synchronizer on ring_clk, bounded
# like the request.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_ring_node.u_access.acknowledge_q*] -to [get_cells u_ring_node.u_acknowledge_sync.stage1*]
# The acknowledge is a level from the core clock's domain into a two-stage
# synchronizer, so a hold check against ring_clk has no meaning.
set_false_path -hold -from [get_cells u_ring_node.u_access.acknowledge_q*] -to [get_cells u_ring_node.u_acknowledge_sync.stage1*]
# Status and read data are loaded with the acknowledge and hold until the
# request falls. The ring side loads them behind the synchronized acknowledge,
# two ring cycles later.
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_ring_node.u_access.status_q* u_ring_node.u_access.data_q*}] -to [get_clocks ring_clk]
# The held outcome words need no hold check, because they are steady when read.
set_false_path -hold -from [get_cells {u_ring_node.u_access.status_q* u_ring_node.u_access.data_q*}] -to [get_clocks ring_clk]
