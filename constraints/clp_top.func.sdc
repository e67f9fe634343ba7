create_clock -name clk_core -period 941.0 [get_ports clk_core]

# clk_dram is made at the central tap: the clock gate passes every other clk_core pulse, then the test clock mux
create_generated_clock -name clk_dram -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clock.u_gate.u_icg/GCLK]

# forwarded copies of clk_dram for the channel front ends and the backing store
foreach port {clk_dram_ch0 clk_dram_ch1 clk_dram_ch2 clk_dram_ch3 clk_dram_rm} {
  create_generated_clock -name $port -source [get_pins u_clock.u_gate.u_icg/GCLK] -master_clock clk_dram -divide_by 1 [get_ports $port]
}

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# functional mode: the test clock mux selects the divided clock
set_case_analysis 0 [get_ports test_mode]
# functional mode: shift disabled
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dram [at_mean_arrival clk_dram]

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
set_input_delay {*}$dram -max 850.0 $channel_inputs
set_input_delay {*}$dram -min 0.0 $channel_inputs
set_output_delay {*}$dram -max 850.0 $channel_outputs
set_output_delay {*}$dram -min 0.0 $channel_outputs

# backing store
set store_inputs [get_ports {rm_req_ready rm_rsp_valid rm_rsp_data*}]
set store_outputs [get_ports {rm_req_valid rm_req_data* rm_rsp_ready}]
set_input_delay {*}$dram -max 940.0 $store_inputs
set_input_delay {*}$dram -min 0.0 $store_inputs
set_output_delay {*}$dram -max 940.0 $store_outputs
set_output_delay {*}$dram -min 0.0 $store_outputs

# test ports; scan_in and scan_out carry data only while shifting, so in functional mode they
# get a nominal 10 ps outside and keep nearly the whole cycle
set_input_delay {*}$core -max 380.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# with scan_en held at 0 no register reads scan_in, as the rtl check proves register by register
# with scan_en = 0, and nothing outside reads scan_out in functional mode (integration notes). the
# chains cross the strip from the west edge in more than a cycle, so setup is left to shift mode
# and hold stays timed
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# resets
set resets [get_ports {rst_core_n rst_dram_n}]
# timed from the clock port's edge: the bound below ignores clock latency, so a delay taken from
# the tree's mean arrival (about 1.1 ns) could never meet it
set_input_delay 0.0 -clock clk_core $resets
# the resets are asynchronous and enter reset synchronizers; the bound keeps their skew along the strip within a cycle
set_max_delay 941.0 -ignore_clock_latency -from $resets
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from $resets
