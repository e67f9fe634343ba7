set design clp_remap
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set blocks {}
set blackboxes {}
set wrappers {clp_clock_gate clp_clock_mux clp_clock_divider clp_sync clp_reset_sync clp_dram_phase}
set abc_period 941
set separate_registers {}

# floorplan
set utilization 0.50
set die_height 96.12
set core_margin 1.08
set row_halo {1.08 1.08}
set macro_halo 1.08
set place_density 0.60
set macro_orients {R0 MY}

# pins by edge, west to east
set north_pins {
  {lk_*}
  {clk_core clk_dram rst_core_n rst_dram_n scan_en test_mode scan_in* scan_out*}
  {mp?_* ack_* cf_* st_* ev_*}
}
set south_pins {
  {up?_*}
  {fp?_* rm_*}
}

# scan
set scan_chains 6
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
