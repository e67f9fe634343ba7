set design clp_lane
set macros {fakeram_256x128}
set blocks {}
set blackboxes {}
set wrappers {clp_clock_gate clp_clock_mux clp_clock_divider clp_sync clp_reset_sync clp_dram_phase}
set abc_period 941
# the read issue unit keeps head_first_row apart from head_beat, which holds the same bits,
# and piece_type keeps its two-bit code, so that the RTL comparison pairs every register
set separate_registers {clp_lane_read_issue}
set fsm_recoding 0

# floorplan
set utilization 0.44
set die_height 96.12
set core_margin 1.08
set row_halo {1.08 1.08}
set macro_halo 1.08
set channel_min 10.0
set place_density 0.55
set macro_orients {R0 MY}
set west_units {u_compress*}
set channel_units {u_pack* u_read.u_extract* u_update* u_free_page* u_flush* u_pagebuf*}
# the drain, read issue and decompressor fill the east column

# pins by edge, west to east
set north_pins {
  {lw_*}
  {clk_core clk_dram rst_core_n rst_dram_n scan_en test_mode scan_in* scan_out* cfg_*}
  {mp_*}
}
set south_pins {
  {up_* fp_*}
  {lr_* pg_*}
}

# scan
set scan_chains 8
set scan_first_port 0
set scan_domains {clk_core clk_dram}
set scan_shape serpentine

# routing and power
set min_layer M2
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6
set strap_pitch 5.4
