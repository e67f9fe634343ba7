create_clock -name clk_core -period 10000.0 [get_ports clk_core]

# the test clock mux passes clk_core to every clk_dram pin and to the forwarded clocks
foreach port {clk_dram_ch0 clk_dram_ch1 clk_dram_ch2 clk_dram_ch3 clk_dram_rm} {
  create_generated_clock -name $port -source [get_ports clk_core] -master_clock clk_core -divide_by 1 [get_ports $port]
}

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# shift mode: the test clock mux selects clk_core. scan_en stays free, so that capture paths
# through D keep their hold checks on the test clock
set_case_analysis 1 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# host channels
set host_inputs [get_ports {hw_valid hw_op* hw_addr* hw_data* hr_ready}]
set host_outputs [get_ports {hw_ready hr_valid hr_status* hr_data*}]
set_input_delay {*}$core -max 380.0 $host_inputs
set_input_delay {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max 380.0 $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# DRAM channels
set channel_inputs [get_ports {pg?_wr_ready pg?_rq_ready pg?_rd_valid pg?_rd_data*}]
set channel_outputs [get_ports {pg?_wr_valid pg?_wr_page* pg?_wr_beat* pg?_wr_data* pg?_rq_valid pg?_rq_page* pg?_rq_beat* pg?_rq_count* pg?_rd_ready}]
set_input_delay {*}$core -max 850.0 $channel_inputs
set_input_delay {*}$core -min 0.0 $channel_inputs
set_output_delay {*}$core -max 850.0 $channel_outputs
set_output_delay {*}$core -min 0.0 $channel_outputs

# backing store
set store_inputs [get_ports {rm_req_ready rm_rsp_valid rm_rsp_data*}]
set store_outputs [get_ports {rm_req_valid rm_req_data* rm_rsp_ready}]
set_input_delay {*}$core -max 940.0 $store_inputs
set_input_delay {*}$core -min 0.0 $store_inputs
set_output_delay {*}$core -max 940.0 $store_outputs
set_output_delay {*}$core -min 0.0 $store_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 380.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 380.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_core_n rst_dram_n}]
# timed from the clock port's edge: the bound below ignores clock latency, so a delay taken from
# the tree's mean arrival (about 1.1 ns) could never meet it
set_input_delay 0.0 -clock clk_core $resets
# the resets are asynchronous and enter reset synchronizers; the bound keeps their skew along the strip within a cycle
set_max_delay 10000.0 -ignore_clock_latency -from $resets
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from $resets
