# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the tester holds scan shift and test mode on while chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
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

# pixel-clock ports and chains 0 to 6
set pixel [at_mean_arrival clk]
set pixel_inputs [get_ports {stk_valid stk_sof stk_eol stk_eof stk_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {stk_ready dep_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel -max 25.0 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 25.0 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# ring ports and chain 7
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_shift ring_update ring_si scan_in[7]}]
set ring_outputs [get_ports {ring_so scan_out[7]}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# resets
# in scan mode the reset ports drive the registers directly, but the tester holds them inactive while shifting, so only their wire delay is bounded
set_max_delay 12.5 -from [get_ports {rst_n ring_rst_n}]
# the tester changes the resets only with the clocks stopped, so there is no hold relation to the clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
foreach {launch capture} {clk ring_clk ring_clk clk} {
  # chains stay in their own domain, and the functional crossings are sampled through synchronizers as in func, so only the skew between bits is bounded, to one pixel period
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # the clocks are asynchronous, so a crossing has no hold relation
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
