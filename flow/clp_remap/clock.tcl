# dummy loads are left out: with two corners loaded the builder picks the fast corner's
# inverter, which has no master in the database (CTS-0118)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# small gated groups get no leaf buffers, and their last branch reached 60 um to its registers,
# 74 ps of clock slew at TT once routed; such wires are split, with LVT buffers as the whole tree
set other_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_buffers
repair_clock_nets -max_wire_length 45
unset_dont_use $other_buffers
set sram_clock_buffer BUFx12_ASAP7_75t_L

# evening out after the tree against the median register, in steps of about one buffer
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 22
set balance_percentile 50

# repair margins after the tree; hold inside a block reads a few ps worse in flat timing
set setup_margin 10
set hold_margin 5
