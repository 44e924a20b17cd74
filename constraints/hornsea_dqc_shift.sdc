# CLOCKS
# Both clocks come from the tester's shift clock and are timed together, since no chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree is in, and sign-off reads the file with it set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input, and test_mode drives the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The tester drives every input and samples every output with 4 ns of the 10 ns shift period, as the APB
# budgets do in functional mode. That leaves 6 ns for the first and the last segment of each chain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SCAN AND TEST
# Chains 0 to 6 hold the clk domain and chain 7 the pclk domain. scan_en and test_mode are held by case
# analysis here, so their budgets count only where a flow lifts it to repair the shift paths.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# STREAMS
set stream_inputs [get_ports {s_axis_row_tdata[*] s_axis_row_tuser[*] s_axis_row_tlast s_axis_row_tvalid
  s_axis_pq_tdata[*] s_axis_pq_tlast s_axis_pq_tvalid m_axis_q_tready}]
set stream_outputs [get_ports {s_axis_row_tready s_axis_pq_tready m_axis_q_tdata[*] m_axis_q_tlast m_axis_q_tvalid}]
set_input_delay {*}$core -max 4000 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 4000 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# The tester holds both resets still while it shifts. With test_mode set they reach the registers past
# their synchronizers, so each is held to one shift period from the pin in place of a recovery check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
