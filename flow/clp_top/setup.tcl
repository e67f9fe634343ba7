set design clp_top
set macros {}
set blocks {clp_lane clp_remap}
set blackboxes {clp_lane clp_remap}
set wrappers {clp_clock_gate clp_clock_mux clp_clock_divider clp_sync clp_reset_sync clp_dram_phase}
set abc_period 941
set separate_registers {clp_top_reset_fanout clp_top_reset_pipe clp_top_stage}

# floorplan: bands north and south of the partition row, west to east lane 0, lane 1,
# remap, lane 2, lane 3
set partition_order {u_lane0 u_lane1 u_remap u_lane2 u_lane3}
# the north band, under the host ports, holds most of the top's logic: with equal bands of 27 um
# its centre overflowed in global routing, while the south band stayed nearly empty
set north_band_height 29.16
set south_band_height 24.84
set end_width 10.8
set channel_width 10.8
set core_margin 1.08
# rows stop half a channel short of each partition, so the channels hold no cells
set row_halo {5.4 0.54}
set macro_halo 0.54
set place_density 0.45
set macro_orients {R0}
# the hubs' fences are sized for this share of cell area
set cluster_fill 0.5

# host pins: the write channel on M5 over this span about the remap's middle, the read response
# on M7 in a group of this width at each edge of the remap
set host_pin_span 240.0
set response_pin_layer M7
set response_pin_span 42.0

# scan: the top's own chains use the last four scan ports
set scan_chains 4
set scan_first_port 38
set scan_domains {clk_core}
set scan_shape loop

# routing and power
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M7
set strap_pitch 5.4
set top_strap_pitch 10.8
