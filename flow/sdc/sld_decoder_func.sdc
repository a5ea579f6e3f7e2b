# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads
# the timing model for the top is written without the driver, which the top times itself
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# slew
# the macro view limits address and mask slew to 0.04 ns, which no cell meets at ss, so this limit stands in for it
set_max_transition 0.75 [current_design]
# clock pins are held at every corner to what 150 ps at tt becomes at ss through a clkbuf_16
set_max_transition -clock_path 0.225 [all_clocks]

source /opt/signoff/sdc.tcl

# stack bus
set pixel [at_mean_arrival clk]
set stack_inputs [get_ports {stk_valid stk_sof stk_eol stk_eof stk_data*}]
set_input_delay {*}$pixel -max 5.0 $stack_inputs
set_input_delay {*}$pixel -min 0.0 $stack_inputs
set_output_delay {*}$pixel -max 5.0 [get_ports stk_ready]
set_output_delay {*}$pixel -min 0.0 [get_ports stk_ready]

# depth output
set depth_outputs [get_ports dep_*]
set_output_delay {*}$pixel -max 5.6 $depth_outputs
set_output_delay {*}$pixel -min 0.0 $depth_outputs

# control ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_shift ring_update ring_si}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# scan ports
# the chains carry no data in functional operation, so their ports are held to the budgets of the functional ports of their clock
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel -max 5.0 $pixel_scan_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel -max 5.6 $pixel_scan_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_scan_outputs
set_input_delay {*}$ring -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# resets
# both resets are asserted asynchronously and released through a synchronizer, so only their wire delay is bounded
set_max_delay 12.5 -from [get_ports {rst_n ring_rst_n}]
# the release is resampled by the synchronizer, so there is no hold relation to the clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
foreach {launch capture} {clk ring_clk ring_clk clk} {
  # request, acknowledge, reload and status levels cross through two-stage synchronizers and the shadow is held while it is sampled, so only the skew between bits is bounded, to one pixel period
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # the clocks are asynchronous, so a crossing has no hold relation
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
