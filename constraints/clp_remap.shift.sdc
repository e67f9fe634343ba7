# the top's test clock mux drives clk_core into clk_dram while shifting
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_dram -period 10000.0 [get_ports clk_dram]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dram [at_mean_arrival clk_dram]

# scan_en stays free in shift, so that capture paths through D keep their hold checks on the test clock

# lookups, updates, mappings, free pages, acknowledgments, configuration and status
set core_inputs [get_ports {rst_core_n scan_en test_mode lk_valid lk_addr* up?_valid up?_addr* up?_page* up?_offset* up?_size* up?_poison fp?_req cf_fp_valid cf_fp_lane* cf_fp_page* cf_low_water* cf_flush scan_in*}]
set core_outputs [get_ports {lk_ready up?_ready mp?_* fp?_valid fp?_page* fp?_empty ack_* cf_flush_done st_* ev_* scan_out*}]
set_input_delay {*}$core -max 170.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 130.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# backing store
set dram_inputs [get_ports {rm_req_ready rm_rsp_valid rm_rsp_data*}]
set dram_outputs [get_ports {rm_req_valid rm_req_data* rm_rsp_ready}]
set_input_delay {*}$dram -max 1070.0 $dram_inputs
set_input_delay {*}$dram -min 0.0 $dram_inputs
set_output_delay {*}$dram -max 1070.0 $dram_outputs
set_output_delay {*}$dram -min 0.0 $dram_outputs
set_input_delay {*}$dram -max 170.0 [get_ports rst_dram_n]
set_input_delay {*}$dram -min 0.0 [get_ports rst_dram_n]
