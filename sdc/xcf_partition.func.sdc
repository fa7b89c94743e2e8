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
# Test mode is held off as at the top. The partition leaves the pin unused,
# since only the top's reset synchronizers take it.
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

# SLICE PORTS (clk, outer edge)
# The inputs' minimum delay is negative, so that the partition pads their hold
# itself, on the branch to each port register, and the top leaves the shared
# port net unpadded (doc/budgets.rst).
set slice_inputs [get_ports -filter "direction == input" slice_*]
set slice_outputs [get_ports -filter "direction == output" slice_*]
set_input_delay {*}$core_clock -max 440 $slice_inputs
set_input_delay {*}$core_clock -min -50 $slice_inputs
set_output_delay {*}$core_clock -max 440 $slice_outputs
set_output_delay {*}$core_clock -min 20 $slice_outputs

# SPINE PORTS (clk, inner edge)
# Scan chains 0 to 2 are on clk.
set spine_inputs [get_ports {xbar_out_credit xbar_in_* clear_* rst_n scan_in[0] scan_in[1] scan_in[2]}]
set spine_outputs [get_ports {xbar_out_valid xbar_out_dest* xbar_out_data* retire_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max 620 $spine_inputs
set_input_delay {*}$core_clock -min 10 $spine_inputs
set_output_delay {*}$core_clock -max 620 $spine_outputs
set_output_delay {*}$core_clock -min -5 $spine_outputs

# RING PORTS (ring_clk)
# Scan chain 3 holds the ring's flops. Partition 7's outputs drive the top's
# ring_out port, whose own 2.0 ns output delay sits in this output budget.
set ring_inputs [get_ports {ring_in_* scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 20 $ring_inputs

# RING RESET (ring_clk)
# Driven from the top's reset pipeline next to the spine edge, like rst_n.
set ring_resets [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -max 2000 $ring_resets
set_input_delay {*}$ring_clock -min 0 $ring_resets
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
