create_clock -name clk_core -period 941.0 [get_ports clk_core]
create_clock -name clk_dram -period 1882.0 [get_ports clk_dram]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional mode: shift disabled
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dram [at_mean_arrival clk_dram]

# write link, mappings, configuration, read link, updates and free pages
set core_inputs [get_ports {rst_core_n test_mode lw_valid lw_addr* lw_data* lw_last mp_* cfg_seal_residue* cfg_compress_en cfg_flush lr_ready up_ready fp_valid fp_page* fp_empty scan_in*}]
set core_outputs [get_ports {lw_ready cfg_flush_done lr_valid lr_data* lr_last lr_status* up_valid up_addr* up_page* up_offset* up_size* up_poison fp_req scan_out*}]
set_input_delay {*}$core -max 170.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 130.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# DRAM channel
set dram_inputs [get_ports {pg_wr_ready pg_rq_ready pg_rd_valid pg_rd_data*}]
set dram_outputs [get_ports {pg_wr_valid pg_wr_page* pg_wr_beat* pg_wr_data* pg_rq_valid pg_rq_page* pg_rq_beat* pg_rq_count* pg_rd_ready}]
set_input_delay {*}$dram -max 980.0 $dram_inputs
set_input_delay {*}$dram -min 0.0 $dram_inputs
set_output_delay {*}$dram -max 980.0 $dram_outputs
set_output_delay {*}$dram -min 0.0 $dram_outputs
set_input_delay {*}$dram -max 170.0 [get_ports rst_dram_n]
set_input_delay {*}$dram -min 0.0 [get_ports rst_dram_n]
