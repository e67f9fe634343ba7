module clp_top
  import clp_pkg::*;
(
  // host write channel
  input  logic hw_valid,
  output logic hw_ready,
  input  logic [1:0] hw_op,
  input  logic [ADDR_BITS-1:0] hw_addr,
  input  logic [LINE_BITS-1:0] hw_data,

  // host read response
  output logic hr_valid,
  input  logic hr_ready,
  output logic [1:0] hr_status,
  output logic [LINE_BITS-1:0] hr_data,

  // DRAM channel 0, clk_dram
  output logic pg0_wr_valid,
  input  logic pg0_wr_ready,
  output logic [PAGE_BITS-1:0] pg0_wr_page,
  output logic [6:0] pg0_wr_beat,
  output logic [BEAT_BITS-1:0] pg0_wr_data,
  output logic pg0_rq_valid,
  input  logic pg0_rq_ready,
  output logic [PAGE_BITS-1:0] pg0_rq_page,
  output logic [6:0] pg0_rq_beat,
  output logic [1:0] pg0_rq_count,
  input  logic pg0_rd_valid,
  output logic pg0_rd_ready,
  input  logic [BEAT_BITS-1:0] pg0_rd_data,

  // DRAM channel 1, clk_dram
  output logic pg1_wr_valid,
  input  logic pg1_wr_ready,
  output logic [PAGE_BITS-1:0] pg1_wr_page,
  output logic [6:0] pg1_wr_beat,
  output logic [BEAT_BITS-1:0] pg1_wr_data,
  output logic pg1_rq_valid,
  input  logic pg1_rq_ready,
  output logic [PAGE_BITS-1:0] pg1_rq_page,
  output logic [6:0] pg1_rq_beat,
  output logic [1:0] pg1_rq_count,
  input  logic pg1_rd_valid,
  output logic pg1_rd_ready,
  input  logic [BEAT_BITS-1:0] pg1_rd_data,

  // DRAM channel 2, clk_dram
  output logic pg2_wr_valid,
  input  logic pg2_wr_ready,
  output logic [PAGE_BITS-1:0] pg2_wr_page,
  output logic [6:0] pg2_wr_beat,
  output logic [BEAT_BITS-1:0] pg2_wr_data,
  output logic pg2_rq_valid,
  input  logic pg2_rq_ready,
  output logic [PAGE_BITS-1:0] pg2_rq_page,
  output logic [6:0] pg2_rq_beat,
  output logic [1:0] pg2_rq_count,
  input  logic pg2_rd_valid,
  output logic pg2_rd_ready,
  input  logic [BEAT_BITS-1:0] pg2_rd_data,

  // DRAM channel 3, clk_dram
  output logic pg3_wr_valid,
  input  logic pg3_wr_ready,
  output logic [PAGE_BITS-1:0] pg3_wr_page,
  output logic [6:0] pg3_wr_beat,
  output logic [BEAT_BITS-1:0] pg3_wr_data,
  output logic pg3_rq_valid,
  input  logic pg3_rq_ready,
  output logic [PAGE_BITS-1:0] pg3_rq_page,
  output logic [6:0] pg3_rq_beat,
  output logic [1:0] pg3_rq_count,
  input  logic pg3_rd_valid,
  output logic pg3_rd_ready,
  input  logic [BEAT_BITS-1:0] pg3_rd_data,

  // remap backing store, clk_dram
  output logic rm_req_valid,
  input  logic rm_req_ready,
  output logic [63:0] rm_req_data,
  input  logic rm_rsp_valid,
  output logic rm_rsp_ready,
  input  logic [63:0] rm_rsp_data,

  // forwarded clocks
  output logic clk_dram_ch0,
  output logic clk_dram_ch1,
  output logic clk_dram_ch2,
  output logic clk_dram_ch3,
  output logic clk_dram_rm,

  // clock, resets, test
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [41:0] scan_in,
  output logic [41:0] scan_out
);

  logic clk_dram;
  logic core_sync_n;
  logic dram_sync_n;
  logic [LANES-1:0] core_lane_n;
  logic [LANES-1:0] dram_lane_n;
  logic core_remap_n;
  logic dram_remap_n;
  logic rst_n;

  // dispatch
  logic dispatch_write;
  logic dispatch_read;
  logic dispatch_cfg_write;
  logic dispatch_cfg_read;
  logic [ADDR_BITS-1:0] head_addr;
  logic [LINE_BITS-1:0] head_data;
  logic check_load;
  logic [ADDR_BITS-1:0] check_addr;
  logic head_write;
  logic [LANES-1:0] hazard_entered;
  logic [LANES-1:0] hazard_held;
  logic writes_idle;
  logic lookup_free;
  logic value_full;
  logic flush_busy;
  logic settle_busy;
  logic [LANES-1:0] buffer_ready;
  logic [LANES-1:0] scoreboard_full;
  logic [LANES-1:0] credit_ok;
  logic [LANES-1:0] credit_return;
  logic [63:0] cfg_value;

  // lookup and response order
  logic lk_valid;
  logic lk_ready;
  logic [ADDR_BITS-1:0] lk_addr;
  logic order_valid;
  logic order_cfg;
  logic [1:0] order_lane;
  logic [63:0] order_value;
  logic order_pop;

  // write and read links on the top's side of the repeaters
  logic [LANES-1:0] hub_lw_valid;
  logic [LANES-1:0] hub_lw_ready;
  logic [LANES-1:0][ADDR_BITS-3:0] hub_lw_addr;
  logic [LANES-1:0][LINK_BITS-1:0] hub_lw_data;
  logic [LANES-1:0] hub_lw_last;
  logic [LANES-1:0] hub_lr_valid;
  logic [LANES-1:0] hub_lr_ready;
  logic [LANES-1:0][LINK_BITS-1:0] hub_lr_data;
  logic [LANES-1:0] hub_lr_last;
  logic [LANES-1:0][1:0] hub_lr_status;

  // lane ports
  logic [LANES-1:0] lw_valid;
  logic [LANES-1:0] lw_ready;
  logic [LANES-1:0][ADDR_BITS-3:0] lw_addr;
  logic [LANES-1:0][LINK_BITS-1:0] lw_data;
  logic [LANES-1:0] lw_last;
  logic [LANES-1:0] lr_valid;
  logic [LANES-1:0] lr_ready;
  logic [LANES-1:0][LINK_BITS-1:0] lr_data;
  logic [LANES-1:0] lr_last;
  logic [LANES-1:0][1:0] lr_status;
  logic [LANES-1:0] mp_valid;
  logic [LANES-1:0][1:0] mp_kind;
  logic [LANES-1:0][1:0] mp_status;
  logic [LANES-1:0][PAGE_BITS-1:0] mp_page;
  logic [LANES-1:0][OFFSET_BITS-1:0] mp_offset;
  logic [LANES-1:0][SIZE_BITS-1:0] mp_size;
  logic [LANES-1:0] up_valid;
  logic [LANES-1:0] up_ready;
  logic [LANES-1:0][ADDR_BITS-3:0] up_addr;
  logic [LANES-1:0][PAGE_BITS-1:0] up_page;
  logic [LANES-1:0][OFFSET_BITS-1:0] up_offset;
  logic [LANES-1:0][SIZE_BITS-1:0] up_size;
  logic [LANES-1:0] up_poison;
  logic [LANES-1:0] fp_req;
  logic [LANES-1:0] fp_valid;
  logic [LANES-1:0][PAGE_BITS-1:0] fp_page;
  logic [LANES-1:0] fp_empty;
  logic [LANES-1:0] cfg_compress_en;
  logic [LANES-1:0][5:0] cfg_seal_residue;
  logic [LANES-1:0] cfg_flush;
  logic [LANES-1:0] cfg_flush_done;

  // remap ports
  logic [LANES-1:0] remap_mp_valid;
  logic [LANES-1:0][1:0] remap_mp_kind;
  logic [LANES-1:0][1:0] remap_mp_status;
  logic [LANES-1:0][PAGE_BITS-1:0] remap_mp_page;
  logic [LANES-1:0][OFFSET_BITS-1:0] remap_mp_offset;
  logic [LANES-1:0][SIZE_BITS-1:0] remap_mp_size;
  logic [LANES-1:0] remap_up_valid;
  logic [LANES-1:0] remap_up_ready;
  logic [LANES-1:0][ADDR_BITS-3:0] remap_up_addr;
  logic [LANES-1:0][PAGE_BITS-1:0] remap_up_page;
  logic [LANES-1:0][OFFSET_BITS-1:0] remap_up_offset;
  logic [LANES-1:0][SIZE_BITS-1:0] remap_up_size;
  logic [LANES-1:0] remap_up_poison;
  logic [LANES-1:0] remap_fp_req;
  logic [LANES-1:0] remap_fp_valid;
  logic [LANES-1:0][PAGE_BITS-1:0] remap_fp_page;
  logic [LANES-1:0] remap_fp_empty;
  logic ack_valid;
  logic [1:0] ack_lane;
  logic cf_fp_valid;
  logic [1:0] cf_fp_lane;
  logic [PAGE_BITS-1:0] cf_fp_page;
  logic [6:0] cf_low_water;
  logic cf_flush;
  logic cf_flush_done;
  logic [6:0] st_free_count0;
  logic [6:0] st_free_count1;
  logic [6:0] st_free_count2;
  logic [6:0] st_free_count3;
  logic [3:0] st_free_low;
  logic st_sweep_busy;
  logic ev_hit;
  logic ev_miss;
  logic ev_writeback;
  logic ev_ecc_corrected;
  logic ev_ecc_fatal;
  logic ev_poisoned;

  // configuration and status on the top's side of the repeaters
  logic compress_en;
  logic [5:0] seal_residue;
  logic lane_flush;
  logic [LANES-1:0] lane_flush_done;
  logic top_ack_valid;
  logic [1:0] top_ack_lane;
  logic top_fp_valid;
  logic [1:0] top_fp_lane;
  logic [PAGE_BITS-1:0] top_fp_page;
  logic [6:0] top_low_water;
  logic top_flush;
  logic top_flush_done;
  logic [6:0] top_free_count0;
  logic [6:0] top_free_count1;
  logic [6:0] top_free_count2;
  logic [6:0] top_free_count3;
  logic [3:0] top_free_low;
  logic top_sweep_busy;
  logic top_hit;
  logic top_miss;
  logic top_writeback;
  logic top_ecc_corrected;
  logic top_ecc_fatal;
  logic top_poisoned;

  // clock tap
  clp_clock_divider u_clock (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clk_dram(clk_dram)
  );

  assign clk_dram_ch0 = clk_dram;
  assign clk_dram_ch1 = clk_dram;
  assign clk_dram_ch2 = clk_dram;
  assign clk_dram_ch3 = clk_dram;
  assign clk_dram_rm = clk_dram;

  // resets, synchronized at the west end and pipelined along the strip
  clp_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_sync_n)
  );

  clp_top_reset_fanout u_core_fanout (
    .clk(clk_core),
    .rst_in_n(core_sync_n),
    .rst_lane_n(core_lane_n),
    .rst_remap_n(core_remap_n)
  );

  clp_reset_sync u_dram_sync (
    .clk(clk_dram),
    .rst_async_n(rst_dram_n),
    .rst_sync_n(dram_sync_n)
  );

  clp_top_reset_fanout u_dram_fanout (
    .clk(clk_dram),
    .rst_in_n(dram_sync_n),
    .rst_lane_n(dram_lane_n),
    .rst_remap_n(dram_remap_n)
  );

  // the top's own units sit in the middle and share the remap's reset
  assign rst_n = core_remap_n;

  // host ingress
  clp_top_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_op(hw_op),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .sweep_busy(top_sweep_busy),
    .lookup_free(lookup_free),
    .buffer_ready(buffer_ready),
    .scoreboard_full(scoreboard_full),
    .hazard_entered(hazard_entered),
    .hazard_held(hazard_held),
    .credit_ok(credit_ok),
    .value_full(value_full),
    .flush_busy(flush_busy),
    .settle_busy(settle_busy),
    .writes_idle(writes_idle),
    .check_load(check_load),
    .check_addr(check_addr),
    .head_write(head_write),
    .dispatch_write(dispatch_write),
    .dispatch_read(dispatch_read),
    .dispatch_cfg_write(dispatch_cfg_write),
    .dispatch_cfg_read(dispatch_cfg_read),
    .head_addr(head_addr),
    .head_data(head_data)
  );

  clp_top_scoreboard u_scoreboard (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dispatch_write),
    .push_addr(head_addr),
    .ack_valid(top_ack_valid),
    .ack_lane(top_ack_lane),
    .check_load(check_load),
    .check_addr(check_addr),
    .head_write(head_write),
    .hazard_entered(hazard_entered),
    .hazard_held(hazard_held),
    .full(scoreboard_full),
    .idle(writes_idle)
  );

  // configuration
  clp_top_config u_config (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dispatch_write(dispatch_write),
    .dispatch_read(dispatch_read),
    .dispatch_cfg_write(dispatch_cfg_write),
    .head_register(head_addr[7:0]),
    .head_value(head_data[63:0]),
    .read_value(cfg_value),
    .flush_busy(flush_busy),
    .settle_busy(settle_busy),
    .writes_idle(writes_idle),
    .compress_en(compress_en),
    .seal_residue(seal_residue),
    .lane_flush(lane_flush),
    .lane_flush_done(lane_flush_done),
    .cf_fp_valid(top_fp_valid),
    .cf_fp_lane(top_fp_lane),
    .cf_fp_page(top_fp_page),
    .cf_low_water(top_low_water),
    .cf_flush(top_flush),
    .cf_flush_done(top_flush_done),
    .st_free_count0(top_free_count0),
    .st_free_count1(top_free_count1),
    .st_free_count2(top_free_count2),
    .st_free_count3(top_free_count3),
    .st_free_low(top_free_low),
    .st_sweep_busy(top_sweep_busy),
    .ev_hit(top_hit),
    .ev_miss(top_miss),
    .ev_writeback(top_writeback),
    .ev_ecc_corrected(top_ecc_corrected),
    .ev_ecc_fatal(top_ecc_fatal),
    .ev_poisoned(top_poisoned)
  );

  // write hub
  clp_top_write_hub u_write_hub (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dispatch_write(dispatch_write),
    .head_addr(head_addr),
    .head_data(head_data),
    .buffer_ready(buffer_ready),
    .lw_valid(hub_lw_valid),
    .lw_ready(hub_lw_ready),
    .lw_addr(hub_lw_addr),
    .lw_data(hub_lw_data),
    .lw_last(hub_lw_last)
  );

  // lookup path
  clp_top_lookup u_lookup (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dispatch_read(dispatch_read),
    .dispatch_cfg_read(dispatch_cfg_read),
    .head_addr(head_addr),
    .cfg_value(cfg_value),
    .lookup_free(lookup_free),
    .credit_ok(credit_ok),
    .value_full(value_full),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .credit_return(credit_return),
    .order_pop(order_pop),
    .order_valid(order_valid),
    .order_cfg(order_cfg),
    .order_lane(order_lane),
    .order_value(order_value)
  );

  // read hub
  clp_top_read_hub u_read_hub (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lr_valid(hub_lr_valid),
    .lr_ready(hub_lr_ready),
    .lr_data(hub_lr_data),
    .lr_last(hub_lr_last),
    .lr_status(hub_lr_status),
    .credit_return(credit_return),
    .order_valid(order_valid),
    .order_cfg(order_cfg),
    .order_lane(order_lane),
    .order_value(order_value),
    .order_pop(order_pop),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_status(hr_status),
    .hr_data(hr_data)
  );

  // repeaters beside each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clp_top_lane_links u_links (
      .clk(clk_core),
      .rst_n(core_lane_n[lane]),
      .scan_en(scan_en),
      .hub_lw_valid(hub_lw_valid[lane]),
      .hub_lw_ready(hub_lw_ready[lane]),
      .hub_lw_addr(hub_lw_addr[lane]),
      .hub_lw_data(hub_lw_data[lane]),
      .hub_lw_last(hub_lw_last[lane]),
      .lw_valid(lw_valid[lane]),
      .lw_ready(lw_ready[lane]),
      .lw_addr(lw_addr[lane]),
      .lw_data(lw_data[lane]),
      .lw_last(lw_last[lane]),
      .lr_valid(lr_valid[lane]),
      .lr_ready(lr_ready[lane]),
      .lr_data(lr_data[lane]),
      .lr_last(lr_last[lane]),
      .lr_status(lr_status[lane]),
      .hub_lr_valid(hub_lr_valid[lane]),
      .hub_lr_ready(hub_lr_ready[lane]),
      .hub_lr_data(hub_lr_data[lane]),
      .hub_lr_last(hub_lr_last[lane]),
      .hub_lr_status(hub_lr_status[lane]),
      .remap_mp_valid(remap_mp_valid[lane]),
      .remap_mp_kind(remap_mp_kind[lane]),
      .remap_mp_status(remap_mp_status[lane]),
      .remap_mp_page(remap_mp_page[lane]),
      .remap_mp_offset(remap_mp_offset[lane]),
      .remap_mp_size(remap_mp_size[lane]),
      .mp_valid(mp_valid[lane]),
      .mp_kind(mp_kind[lane]),
      .mp_status(mp_status[lane]),
      .mp_page(mp_page[lane]),
      .mp_offset(mp_offset[lane]),
      .mp_size(mp_size[lane]),
      .up_valid(up_valid[lane]),
      .up_ready(up_ready[lane]),
      .up_addr(up_addr[lane]),
      .up_page(up_page[lane]),
      .up_offset(up_offset[lane]),
      .up_size(up_size[lane]),
      .up_poison(up_poison[lane]),
      .remap_up_valid(remap_up_valid[lane]),
      .remap_up_ready(remap_up_ready[lane]),
      .remap_up_addr(remap_up_addr[lane]),
      .remap_up_page(remap_up_page[lane]),
      .remap_up_offset(remap_up_offset[lane]),
      .remap_up_size(remap_up_size[lane]),
      .remap_up_poison(remap_up_poison[lane]),
      .fp_req(fp_req[lane]),
      .fp_valid(fp_valid[lane]),
      .fp_page(fp_page[lane]),
      .fp_empty(fp_empty[lane]),
      .remap_fp_req(remap_fp_req[lane]),
      .remap_fp_valid(remap_fp_valid[lane]),
      .remap_fp_page(remap_fp_page[lane]),
      .remap_fp_empty(remap_fp_empty[lane]),
      .top_compress_en(compress_en),
      .top_seal_residue(seal_residue),
      .top_flush(lane_flush),
      .top_flush_done(lane_flush_done[lane]),
      .cfg_compress_en(cfg_compress_en[lane]),
      .cfg_seal_residue(cfg_seal_residue[lane]),
      .cfg_flush(cfg_flush[lane]),
      .cfg_flush_done(cfg_flush_done[lane])
    );
  end

  // repeaters beside the remap
  clp_top_remap_links u_remap_links (
    .clk(clk_core),
    .rst_n(core_remap_n),
    .ack_valid(ack_valid),
    .ack_lane(ack_lane),
    .top_ack_valid(top_ack_valid),
    .top_ack_lane(top_ack_lane),
    .top_fp_valid(top_fp_valid),
    .top_fp_lane(top_fp_lane),
    .top_fp_page(top_fp_page),
    .top_low_water(top_low_water),
    .top_flush(top_flush),
    .top_flush_done(top_flush_done),
    .cf_fp_valid(cf_fp_valid),
    .cf_fp_lane(cf_fp_lane),
    .cf_fp_page(cf_fp_page),
    .cf_low_water(cf_low_water),
    .cf_flush(cf_flush),
    .cf_flush_done(cf_flush_done),
    .st_free_count0(st_free_count0),
    .st_free_count1(st_free_count1),
    .st_free_count2(st_free_count2),
    .st_free_count3(st_free_count3),
    .st_free_low(st_free_low),
    .st_sweep_busy(st_sweep_busy),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_writeback(ev_writeback),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_fatal(ev_ecc_fatal),
    .ev_poisoned(ev_poisoned),
    .top_free_count0(top_free_count0),
    .top_free_count1(top_free_count1),
    .top_free_count2(top_free_count2),
    .top_free_count3(top_free_count3),
    .top_free_low(top_free_low),
    .top_sweep_busy(top_sweep_busy),
    .top_hit(top_hit),
    .top_miss(top_miss),
    .top_writeback(top_writeback),
    .top_ecc_corrected(top_ecc_corrected),
    .top_ecc_fatal(top_ecc_fatal),
    .top_poisoned(top_poisoned)
  );

  // lanes

  clp_lane u_lane0 (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(core_lane_n[0]),
    .rst_dram_n(dram_lane_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .lw_valid(lw_valid[0]),
    .lw_ready(lw_ready[0]),
    .lw_addr(lw_addr[0]),
    .lw_data(lw_data[0]),
    .lw_last(lw_last[0]),
    .mp_valid(mp_valid[0]),
    .mp_kind(mp_kind[0]),
    .mp_status(mp_status[0]),
    .mp_page(mp_page[0]),
    .mp_offset(mp_offset[0]),
    .mp_size(mp_size[0]),
    .cfg_seal_residue(cfg_seal_residue[0]),
    .cfg_compress_en(cfg_compress_en[0]),
    .cfg_flush(cfg_flush[0]),
    .cfg_flush_done(cfg_flush_done[0]),
    .lr_valid(lr_valid[0]),
    .lr_ready(lr_ready[0]),
    .lr_data(lr_data[0]),
    .lr_last(lr_last[0]),
    .lr_status(lr_status[0]),
    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_addr(up_addr[0]),
    .up_page(up_page[0]),
    .up_offset(up_offset[0]),
    .up_size(up_size[0]),
    .up_poison(up_poison[0]),
    .fp_req(fp_req[0]),
    .fp_valid(fp_valid[0]),
    .fp_page(fp_page[0]),
    .fp_empty(fp_empty[0]),
    .pg_wr_valid(pg0_wr_valid),
    .pg_wr_ready(pg0_wr_ready),
    .pg_wr_page(pg0_wr_page),
    .pg_wr_beat(pg0_wr_beat),
    .pg_wr_data(pg0_wr_data),
    .pg_rq_valid(pg0_rq_valid),
    .pg_rq_ready(pg0_rq_ready),
    .pg_rq_page(pg0_rq_page),
    .pg_rq_beat(pg0_rq_beat),
    .pg_rq_count(pg0_rq_count),
    .pg_rd_valid(pg0_rd_valid),
    .pg_rd_ready(pg0_rd_ready),
    .pg_rd_data(pg0_rd_data)
  );

  clp_lane u_lane1 (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(core_lane_n[1]),
    .rst_dram_n(dram_lane_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .lw_valid(lw_valid[1]),
    .lw_ready(lw_ready[1]),
    .lw_addr(lw_addr[1]),
    .lw_data(lw_data[1]),
    .lw_last(lw_last[1]),
    .mp_valid(mp_valid[1]),
    .mp_kind(mp_kind[1]),
    .mp_status(mp_status[1]),
    .mp_page(mp_page[1]),
    .mp_offset(mp_offset[1]),
    .mp_size(mp_size[1]),
    .cfg_seal_residue(cfg_seal_residue[1]),
    .cfg_compress_en(cfg_compress_en[1]),
    .cfg_flush(cfg_flush[1]),
    .cfg_flush_done(cfg_flush_done[1]),
    .lr_valid(lr_valid[1]),
    .lr_ready(lr_ready[1]),
    .lr_data(lr_data[1]),
    .lr_last(lr_last[1]),
    .lr_status(lr_status[1]),
    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_addr(up_addr[1]),
    .up_page(up_page[1]),
    .up_offset(up_offset[1]),
    .up_size(up_size[1]),
    .up_poison(up_poison[1]),
    .fp_req(fp_req[1]),
    .fp_valid(fp_valid[1]),
    .fp_page(fp_page[1]),
    .fp_empty(fp_empty[1]),
    .pg_wr_valid(pg1_wr_valid),
    .pg_wr_ready(pg1_wr_ready),
    .pg_wr_page(pg1_wr_page),
    .pg_wr_beat(pg1_wr_beat),
    .pg_wr_data(pg1_wr_data),
    .pg_rq_valid(pg1_rq_valid),
    .pg_rq_ready(pg1_rq_ready),
    .pg_rq_page(pg1_rq_page),
    .pg_rq_beat(pg1_rq_beat),
    .pg_rq_count(pg1_rq_count),
    .pg_rd_valid(pg1_rd_valid),
    .pg_rd_ready(pg1_rd_ready),
    .pg_rd_data(pg1_rd_data)
  );

  clp_lane u_lane2 (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(core_lane_n[2]),
    .rst_dram_n(dram_lane_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .lw_valid(lw_valid[2]),
    .lw_ready(lw_ready[2]),
    .lw_addr(lw_addr[2]),
    .lw_data(lw_data[2]),
    .lw_last(lw_last[2]),
    .mp_valid(mp_valid[2]),
    .mp_kind(mp_kind[2]),
    .mp_status(mp_status[2]),
    .mp_page(mp_page[2]),
    .mp_offset(mp_offset[2]),
    .mp_size(mp_size[2]),
    .cfg_seal_residue(cfg_seal_residue[2]),
    .cfg_compress_en(cfg_compress_en[2]),
    .cfg_flush(cfg_flush[2]),
    .cfg_flush_done(cfg_flush_done[2]),
    .lr_valid(lr_valid[2]),
    .lr_ready(lr_ready[2]),
    .lr_data(lr_data[2]),
    .lr_last(lr_last[2]),
    .lr_status(lr_status[2]),
    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_addr(up_addr[2]),
    .up_page(up_page[2]),
    .up_offset(up_offset[2]),
    .up_size(up_size[2]),
    .up_poison(up_poison[2]),
    .fp_req(fp_req[2]),
    .fp_valid(fp_valid[2]),
    .fp_page(fp_page[2]),
    .fp_empty(fp_empty[2]),
    .pg_wr_valid(pg2_wr_valid),
    .pg_wr_ready(pg2_wr_ready),
    .pg_wr_page(pg2_wr_page),
    .pg_wr_beat(pg2_wr_beat),
    .pg_wr_data(pg2_wr_data),
    .pg_rq_valid(pg2_rq_valid),
    .pg_rq_ready(pg2_rq_ready),
    .pg_rq_page(pg2_rq_page),
    .pg_rq_beat(pg2_rq_beat),
    .pg_rq_count(pg2_rq_count),
    .pg_rd_valid(pg2_rd_valid),
    .pg_rd_ready(pg2_rd_ready),
    .pg_rd_data(pg2_rd_data)
  );

  clp_lane u_lane3 (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(core_lane_n[3]),
    .rst_dram_n(dram_lane_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .lw_valid(lw_valid[3]),
    .lw_ready(lw_ready[3]),
    .lw_addr(lw_addr[3]),
    .lw_data(lw_data[3]),
    .lw_last(lw_last[3]),
    .mp_valid(mp_valid[3]),
    .mp_kind(mp_kind[3]),
    .mp_status(mp_status[3]),
    .mp_page(mp_page[3]),
    .mp_offset(mp_offset[3]),
    .mp_size(mp_size[3]),
    .cfg_seal_residue(cfg_seal_residue[3]),
    .cfg_compress_en(cfg_compress_en[3]),
    .cfg_flush(cfg_flush[3]),
    .cfg_flush_done(cfg_flush_done[3]),
    .lr_valid(lr_valid[3]),
    .lr_ready(lr_ready[3]),
    .lr_data(lr_data[3]),
    .lr_last(lr_last[3]),
    .lr_status(lr_status[3]),
    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_addr(up_addr[3]),
    .up_page(up_page[3]),
    .up_offset(up_offset[3]),
    .up_size(up_size[3]),
    .up_poison(up_poison[3]),
    .fp_req(fp_req[3]),
    .fp_valid(fp_valid[3]),
    .fp_page(fp_page[3]),
    .fp_empty(fp_empty[3]),
    .pg_wr_valid(pg3_wr_valid),
    .pg_wr_ready(pg3_wr_ready),
    .pg_wr_page(pg3_wr_page),
    .pg_wr_beat(pg3_wr_beat),
    .pg_wr_data(pg3_wr_data),
    .pg_rq_valid(pg3_rq_valid),
    .pg_rq_ready(pg3_rq_ready),
    .pg_rq_page(pg3_rq_page),
    .pg_rq_beat(pg3_rq_beat),
    .pg_rq_count(pg3_rq_count),
    .pg_rd_valid(pg3_rd_valid),
    .pg_rd_ready(pg3_rd_ready),
    .pg_rd_data(pg3_rd_data)
  );

  // remap
  clp_remap u_remap (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(core_remap_n),
    .rst_dram_n(dram_remap_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[37:32]),
    .scan_out(scan_out[37:32]),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .up0_valid(remap_up_valid[0]),
    .up0_ready(remap_up_ready[0]),
    .up0_addr(remap_up_addr[0]),
    .up0_page(remap_up_page[0]),
    .up0_offset(remap_up_offset[0]),
    .up0_size(remap_up_size[0]),
    .up0_poison(remap_up_poison[0]),
    .up1_valid(remap_up_valid[1]),
    .up1_ready(remap_up_ready[1]),
    .up1_addr(remap_up_addr[1]),
    .up1_page(remap_up_page[1]),
    .up1_offset(remap_up_offset[1]),
    .up1_size(remap_up_size[1]),
    .up1_poison(remap_up_poison[1]),
    .up2_valid(remap_up_valid[2]),
    .up2_ready(remap_up_ready[2]),
    .up2_addr(remap_up_addr[2]),
    .up2_page(remap_up_page[2]),
    .up2_offset(remap_up_offset[2]),
    .up2_size(remap_up_size[2]),
    .up2_poison(remap_up_poison[2]),
    .up3_valid(remap_up_valid[3]),
    .up3_ready(remap_up_ready[3]),
    .up3_addr(remap_up_addr[3]),
    .up3_page(remap_up_page[3]),
    .up3_offset(remap_up_offset[3]),
    .up3_size(remap_up_size[3]),
    .up3_poison(remap_up_poison[3]),
    .mp0_valid(remap_mp_valid[0]),
    .mp0_kind(remap_mp_kind[0]),
    .mp0_status(remap_mp_status[0]),
    .mp0_page(remap_mp_page[0]),
    .mp0_offset(remap_mp_offset[0]),
    .mp0_size(remap_mp_size[0]),
    .mp1_valid(remap_mp_valid[1]),
    .mp1_kind(remap_mp_kind[1]),
    .mp1_status(remap_mp_status[1]),
    .mp1_page(remap_mp_page[1]),
    .mp1_offset(remap_mp_offset[1]),
    .mp1_size(remap_mp_size[1]),
    .mp2_valid(remap_mp_valid[2]),
    .mp2_kind(remap_mp_kind[2]),
    .mp2_status(remap_mp_status[2]),
    .mp2_page(remap_mp_page[2]),
    .mp2_offset(remap_mp_offset[2]),
    .mp2_size(remap_mp_size[2]),
    .mp3_valid(remap_mp_valid[3]),
    .mp3_kind(remap_mp_kind[3]),
    .mp3_status(remap_mp_status[3]),
    .mp3_page(remap_mp_page[3]),
    .mp3_offset(remap_mp_offset[3]),
    .mp3_size(remap_mp_size[3]),
    .fp0_req(remap_fp_req[0]),
    .fp0_valid(remap_fp_valid[0]),
    .fp0_page(remap_fp_page[0]),
    .fp0_empty(remap_fp_empty[0]),
    .fp1_req(remap_fp_req[1]),
    .fp1_valid(remap_fp_valid[1]),
    .fp1_page(remap_fp_page[1]),
    .fp1_empty(remap_fp_empty[1]),
    .fp2_req(remap_fp_req[2]),
    .fp2_valid(remap_fp_valid[2]),
    .fp2_page(remap_fp_page[2]),
    .fp2_empty(remap_fp_empty[2]),
    .fp3_req(remap_fp_req[3]),
    .fp3_valid(remap_fp_valid[3]),
    .fp3_page(remap_fp_page[3]),
    .fp3_empty(remap_fp_empty[3]),
    .ack_valid(ack_valid),
    .ack_lane(ack_lane),
    .cf_fp_valid(cf_fp_valid),
    .cf_fp_lane(cf_fp_lane),
    .cf_fp_page(cf_fp_page),
    .cf_low_water(cf_low_water),
    .cf_flush(cf_flush),
    .cf_flush_done(cf_flush_done),
    .st_free_count0(st_free_count0),
    .st_free_count1(st_free_count1),
    .st_free_count2(st_free_count2),
    .st_free_count3(st_free_count3),
    .st_free_low(st_free_low),
    .st_sweep_busy(st_sweep_busy),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_writeback(ev_writeback),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_fatal(ev_ecc_fatal),
    .ev_poisoned(ev_poisoned),
    .rm_req_valid(rm_req_valid),
    .rm_req_ready(rm_req_ready),
    .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid),
    .rm_rsp_ready(rm_rsp_ready),
    .rm_rsp_data(rm_rsp_data)
  );

  // the top's own chains are stitched by the scan flow
  assign scan_out[41:38] = '0;

endmodule
