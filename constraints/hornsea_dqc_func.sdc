# CLOCKS
# The core period is the grade's, in ps: 943 for the 1.06 GHz block and 833 for the 1.2 GHz grade, which sets
# CORE_PERIOD_PS in the environment.
set core_period 943
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree is in, and sign-off reads the file with it set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off, the reset synchronizers are in use, and the chip holds the scan inputs
# at 0, so that no path starts at them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ROW STREAM
set row_inputs [get_ports {s_axis_row_tdata[*] s_axis_row_tuser[*] s_axis_row_tlast s_axis_row_tvalid}]
set_input_delay {*}$core -max 425 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max 470 [get_ports s_axis_row_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_row_tready]

# PARTIAL QUOTIENT STREAM
set pq_inputs [get_ports {s_axis_pq_tdata[*] s_axis_pq_tlast s_axis_pq_tvalid}]
set_input_delay {*}$core -max 380 $pq_inputs
set_input_delay {*}$core -min 0 $pq_inputs
set_output_delay {*}$core -max 470 [get_ports s_axis_pq_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_pq_tready]

# QUOTIENT STREAM
set quotient_outputs [get_ports {m_axis_q_tdata[*] m_axis_q_tlast m_axis_q_tvalid}]
set_output_delay {*}$core -max 470 $quotient_outputs
set_output_delay {*}$core -min 0 $quotient_outputs
set_input_delay {*}$core -max 470 [get_ports m_axis_q_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_q_tready]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB CROSSING
set request [get_cells {u_apb.req$*}]
set request_sync [get_pins {u_regfile.u_req_sync.meta*/D}]
set request_hold [get_cells {u_apb.req_address* u_apb.req_write_data* u_apb.req_strobe* u_apb.req_write$*}]
set acknowledge [get_cells {u_regfile.ack$*}]
set acknowledge_sync [get_pins {u_apb.u_ack_sync.meta*/D}]
set response_hold [get_cells {u_regfile.rsp_read_data* u_regfile.rsp_error$*}]

# The request crosses into clk through a two-flop synchronizer. It is held to one core period in place of a
# timing relation between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The hold registers are still from before the request rises until it is acknowledged, and the core reads
# them only behind the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# The acknowledge crosses back into pclk through a two-flop synchronizer, bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The response registers are still from before the acknowledge rises until the request falls, and the
# bridge reads them only behind the synchronized acknowledge.
set_max_delay $core_period -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]

# RESETS
set reset_syncs [get_cells {u_core_reset.* u_core_reset_pclk.* u_port_reset.* u_apb_reset.*}]

# Both resets are asserted asynchronously at their synchronizers. Each is held to one core period from the
# pin, well inside the shortest assertion of the specification, in place of a recovery check against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_syncs
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_syncs
