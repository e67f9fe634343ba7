module clp_remap
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out,

  // lookups
  input  logic lk_valid,
  output logic lk_ready,
  input  logic [ADDR_BITS-1:0] lk_addr,

  // updates from lane 0
  input  logic up0_valid,
  output logic up0_ready,
  input  logic [29:0] up0_addr,
  input  logic [PAGE_BITS-1:0] up0_page,
  input  logic [OFFSET_BITS-1:0] up0_offset,
  input  logic [SIZE_BITS-1:0] up0_size,
  input  logic up0_poison,

  // updates from lane 1
  input  logic up1_valid,
  output logic up1_ready,
  input  logic [29:0] up1_addr,
  input  logic [PAGE_BITS-1:0] up1_page,
  input  logic [OFFSET_BITS-1:0] up1_offset,
  input  logic [SIZE_BITS-1:0] up1_size,
  input  logic up1_poison,

  // updates from lane 2
  input  logic up2_valid,
  output logic up2_ready,
  input  logic [29:0] up2_addr,
  input  logic [PAGE_BITS-1:0] up2_page,
  input  logic [OFFSET_BITS-1:0] up2_offset,
  input  logic [SIZE_BITS-1:0] up2_size,
  input  logic up2_poison,

  // updates from lane 3
  input  logic up3_valid,
  output logic up3_ready,
  input  logic [29:0] up3_addr,
  input  logic [PAGE_BITS-1:0] up3_page,
  input  logic [OFFSET_BITS-1:0] up3_offset,
  input  logic [SIZE_BITS-1:0] up3_size,
  input  logic up3_poison,

  // mappings to lane 0
  output logic mp0_valid,
  output logic [1:0] mp0_kind,
  output logic [1:0] mp0_status,
  output logic [PAGE_BITS-1:0] mp0_page,
  output logic [OFFSET_BITS-1:0] mp0_offset,
  output logic [SIZE_BITS-1:0] mp0_size,

  // mappings to lane 1
  output logic mp1_valid,
  output logic [1:0] mp1_kind,
  output logic [1:0] mp1_status,
  output logic [PAGE_BITS-1:0] mp1_page,
  output logic [OFFSET_BITS-1:0] mp1_offset,
  output logic [SIZE_BITS-1:0] mp1_size,

  // mappings to lane 2
  output logic mp2_valid,
  output logic [1:0] mp2_kind,
  output logic [1:0] mp2_status,
  output logic [PAGE_BITS-1:0] mp2_page,
  output logic [OFFSET_BITS-1:0] mp2_offset,
  output logic [SIZE_BITS-1:0] mp2_size,

  // mappings to lane 3
  output logic mp3_valid,
  output logic [1:0] mp3_kind,
  output logic [1:0] mp3_status,
  output logic [PAGE_BITS-1:0] mp3_page,
  output logic [OFFSET_BITS-1:0] mp3_offset,
  output logic [SIZE_BITS-1:0] mp3_size,

  // free pages of lane 0
  input  logic fp0_req,
  output logic fp0_valid,
  output logic [PAGE_BITS-1:0] fp0_page,
  output logic fp0_empty,

  // free pages of lane 1
  input  logic fp1_req,
  output logic fp1_valid,
  output logic [PAGE_BITS-1:0] fp1_page,
  output logic fp1_empty,

  // free pages of lane 2
  input  logic fp2_req,
  output logic fp2_valid,
  output logic [PAGE_BITS-1:0] fp2_page,
  output logic fp2_empty,

  // free pages of lane 3
  input  logic fp3_req,
  output logic fp3_valid,
  output logic [PAGE_BITS-1:0] fp3_page,
  output logic fp3_empty,

  // update acknowledgments
  output logic ack_valid,
  output logic [1:0] ack_lane,

  // configuration
  input  logic cf_fp_valid,
  input  logic [1:0] cf_fp_lane,
  input  logic [PAGE_BITS-1:0] cf_fp_page,
  input  logic [6:0] cf_low_water,
  input  logic cf_flush,
  output logic cf_flush_done,

  // status
  output logic [6:0] st_free_count0,
  output logic [6:0] st_free_count1,
  output logic [6:0] st_free_count2,
  output logic [6:0] st_free_count3,
  output logic [3:0] st_free_low,
  output logic st_sweep_busy,
  output logic ev_hit,
  output logic ev_miss,
  output logic ev_writeback,
  output logic ev_ecc_corrected,
  output logic ev_ecc_fatal,
  output logic ev_poisoned,

  // backing store, clk_dram
  output logic rm_req_valid,
  input  logic rm_req_ready,
  output logic [63:0] rm_req_data,
  input  logic rm_rsp_valid,
  output logic rm_rsp_ready,
  input  logic [63:0] rm_rsp_data
);

  logic sweep_busy;
  logic sweep_busy_next;
  logic miss_busy;
  logic miss_busy_next;
  logic flush_busy_next;
  logic flush_walking;
  logic lk_refuse;
  logic up_refuse;

  logic lk_head_valid;
  logic [31:0] lk_head_addr;
  logic lk_issue;
  logic lk_commit;
  logic lk_rewind;
  logic lk_empty;

  logic [3:0] up_valid;
  logic [3:0] up_ready;
  logic [3:0][79:0] up_data;
  logic [3:0] up_head_valid;
  logic [3:0][79:0] up_head_data;
  logic [3:0] up_issue;
  logic [3:0] up_commit;
  logic up_rewind;
  logic [3:0] up_empty;

  logic miss_start;
  logic [31:0] miss_addr;
  logic [31:0] miss_line;
  logic pipe_empty;
  logic fill_busy;
  logic fill_request;
  logic [56:0] fill_data;
  logic fill_issued;
  logic fatal_request;
  logic miss_corrected;
  logic miss_fatal;
  logic fetch_start;
  logic fetch_done;
  logic [63:0] fetch_code;

  logic flush_quiet;
  logic flush_request;
  logic [9:0] flush_index;
  logic flush_issued;
  logic flush_retry;
  logic [9:0] flush_retry_index;

  logic wb_room;
  logic wb_empty;
  logic wb_wait;
  logic wb_reserve;
  logic wb_unreserve;
  logic wb_push;
  logic [31:0] wb_push_addr;
  logic [63:0] wb_push_code;
  logic wb_offer_valid;
  logic [31:0] wb_offer_addr;
  logic [63:0] wb_offer_code;
  logic wb_taken;
  logic wb_retire;
  logic wb_rewind;
  logic wb_found;
  logic [63:0] wb_found_code;

  logic [3:0] mp_valid;
  logic [3:0][1:0] mp_kind;
  logic [3:0][1:0] mp_status;
  logic [3:0][PAGE_BITS-1:0] mp_page;
  logic [3:0][OFFSET_BITS-1:0] mp_offset;
  logic [3:0][SIZE_BITS-1:0] mp_size;

  logic [3:0] fp_req;
  logic [3:0] fp_valid;
  logic [3:0][PAGE_BITS-1:0] fp_page;
  logic [3:0] fp_empty;
  logic [3:0][6:0] free_count;

  logic event_hit;
  logic event_miss;
  logic event_corrected;
  logic event_fatal;
  logic event_poisoned;

  assign scan_out = '0;

  // op queue, closed during the sweep and a flush, and to lookups while a miss is served
  assign lk_refuse = sweep_busy_next || miss_busy_next || flush_busy_next;
  assign up_refuse = sweep_busy_next || flush_busy_next;

  // a lookup is taken only with at most one older lookup waiting, which bounds its hit latency
  clp_remap_queue #(
    .WIDTH(32),
    .DEPTH_BITS(2),
    .WAIT_LIMIT(1)
  ) u_lookups (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .push_valid(lk_valid),
    .push_ready(lk_ready),
    .push_data(lk_addr),
    .refuse(lk_refuse),
    .issue(lk_issue),
    .commit(lk_commit),
    .rewind(lk_rewind),
    .head_valid(lk_head_valid),
    .head_data(lk_head_addr),
    .empty(lk_empty)
  );

  assign up_valid = {up3_valid, up2_valid, up1_valid, up0_valid};
  assign up_data[0] = {up0_poison, up0_size, up0_offset, up0_page, up0_addr};
  assign up_data[1] = {up1_poison, up1_size, up1_offset, up1_page, up1_addr};
  assign up_data[2] = {up2_poison, up2_size, up2_offset, up2_page, up2_addr};
  assign up_data[3] = {up3_poison, up3_size, up3_offset, up3_page, up3_addr};
  assign up0_ready = up_ready[0];
  assign up1_ready = up_ready[1];
  assign up2_ready = up_ready[2];
  assign up3_ready = up_ready[3];

  for (genvar n = 0; n < 4; n++) begin : g_updates
    clp_remap_queue #(
      .WIDTH(80),
      .DEPTH_BITS(1)
    ) u_updates (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .push_valid(up_valid[n]),
      .push_ready(up_ready[n]),
      .push_data(up_data[n]),
      .refuse(up_refuse),
      .issue(up_issue[n]),
      .commit(up_commit[n]),
      .rewind(up_rewind),
      .head_valid(up_head_valid[n]),
      .head_data(up_head_data[n]),
      .empty(up_empty[n])
    );
  end

  // pipeline
  clp_remap_pipe u_pipe (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .lk_head_valid(lk_head_valid),
    .lk_head_addr(lk_head_addr),
    .lk_issue(lk_issue),
    .lk_commit(lk_commit),
    .lk_rewind(lk_rewind),
    .up_head_valid(up_head_valid),
    .up_head_data(up_head_data),
    .up_issue(up_issue),
    .up_commit(up_commit),
    .up_rewind(up_rewind),
    .miss_start(miss_start),
    .miss_addr(miss_addr),
    .miss_busy(miss_busy),
    .fill_addr(miss_line),
    .fill_data(fill_data),
    .fill_request(fill_request),
    .fill_issued(fill_issued),
    .fatal_request(fatal_request),
    .pipe_empty(pipe_empty),
    .fill_busy(fill_busy),
    .flush_walking(flush_walking),
    .flush_request(flush_request),
    .flush_index(flush_index),
    .flush_issued(flush_issued),
    .flush_retry(flush_retry),
    .flush_retry_index(flush_retry_index),
    .wb_room(wb_room),
    .wb_wait(wb_wait),
    .wb_reserve(wb_reserve),
    .wb_unreserve(wb_unreserve),
    .wb_push(wb_push),
    .wb_push_addr(wb_push_addr),
    .wb_push_code(wb_push_code),
    .sweep_busy(sweep_busy),
    .sweep_busy_next(sweep_busy_next),
    .mp_valid(mp_valid),
    .mp_kind(mp_kind),
    .mp_status(mp_status),
    .mp_page(mp_page),
    .mp_offset(mp_offset),
    .mp_size(mp_size),
    .ack_valid(ack_valid),
    .ack_lane(ack_lane),
    .event_hit(event_hit),
    .event_miss(event_miss),
    .event_corrected(event_corrected),
    .event_fatal(event_fatal),
    .event_poisoned(event_poisoned)
  );

  assign st_sweep_busy = sweep_busy;

  assign mp0_valid = mp_valid[0];
  assign mp0_kind = mp_kind[0];
  assign mp0_status = mp_status[0];
  assign mp0_page = mp_page[0];
  assign mp0_offset = mp_offset[0];
  assign mp0_size = mp_size[0];
  assign mp1_valid = mp_valid[1];
  assign mp1_kind = mp_kind[1];
  assign mp1_status = mp_status[1];
  assign mp1_page = mp_page[1];
  assign mp1_offset = mp_offset[1];
  assign mp1_size = mp_size[1];
  assign mp2_valid = mp_valid[2];
  assign mp2_kind = mp_kind[2];
  assign mp2_status = mp_status[2];
  assign mp2_page = mp_page[2];
  assign mp2_offset = mp_offset[2];
  assign mp2_size = mp_size[2];
  assign mp3_valid = mp_valid[3];
  assign mp3_kind = mp_kind[3];
  assign mp3_status = mp_status[3];
  assign mp3_page = mp_page[3];
  assign mp3_offset = mp_offset[3];
  assign mp3_size = mp_size[3];

  // lookup miss
  clp_remap_miss u_miss (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .start(miss_start),
    .start_addr(miss_addr),
    .busy(miss_busy),
    .busy_next(miss_busy_next),
    .addr(miss_line),
    .pipe_empty(pipe_empty),
    .fill_busy(fill_busy),
    .wb_room(wb_room),
    .wb_found(wb_found),
    .wb_found_code(wb_found_code),
    .fetch_start(fetch_start),
    .fetch_done(fetch_done),
    .fetch_code(fetch_code),
    .fill_request(fill_request),
    .fill_data(fill_data),
    .fill_issued(fill_issued),
    .fatal_request(fatal_request),
    .event_corrected(miss_corrected),
    .event_fatal(miss_fatal)
  );

  // flush
  assign flush_quiet = lk_empty && (&up_empty) && !miss_busy && pipe_empty && !sweep_busy;

  clp_remap_flush u_flush (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cf_flush(cf_flush),
    .cf_flush_done(cf_flush_done),
    .busy_next(flush_busy_next),
    .walking(flush_walking),
    .quiet(flush_quiet),
    .pipe_empty(pipe_empty),
    .wb_empty(wb_empty),
    .wb_wait(wb_wait),
    .probe_request(flush_request),
    .probe_index(flush_index),
    .probe_issued(flush_issued),
    .probe_retry(flush_retry),
    .retry_index(flush_retry_index)
  );

  // write-back buffer and backing store
  clp_remap_wbuf u_wbuf (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .reserve(wb_reserve),
    .unreserve(wb_unreserve),
    .push(wb_push),
    .push_addr(wb_push_addr),
    .push_code(wb_push_code),
    .room(wb_room),
    .empty(wb_empty),
    .offer_valid(wb_offer_valid),
    .offer_addr(wb_offer_addr),
    .offer_code(wb_offer_code),
    .offer_taken(wb_taken),
    .retire(wb_retire),
    .rewind(wb_rewind),
    .find_addr(miss_line),
    .found(wb_found),
    .found_code(wb_found_code)
  );

  clp_remap_store u_store (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .fetch_start(fetch_start),
    .fetch_addr(miss_line),
    .fetch_done(fetch_done),
    .fetch_code(fetch_code),
    .wb_valid(wb_offer_valid),
    .wb_addr(wb_offer_addr),
    .wb_code(wb_offer_code),
    .wb_taken(wb_taken),
    .wb_retire(wb_retire),
    .wb_rewind(wb_rewind),
    .rm_req_valid(rm_req_valid),
    .rm_req_ready(rm_req_ready),
    .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid),
    .rm_rsp_ready(rm_rsp_ready),
    .rm_rsp_data(rm_rsp_data)
  );

  // free pages
  assign fp_req = {fp3_req, fp2_req, fp1_req, fp0_req};

  clp_remap_freelist u_free (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .cf_fp_valid(cf_fp_valid),
    .cf_fp_lane(cf_fp_lane),
    .cf_fp_page(cf_fp_page),
    .cf_low_water(cf_low_water),
    .fp_req(fp_req),
    .fp_valid(fp_valid),
    .fp_page(fp_page),
    .fp_empty(fp_empty),
    .free_count(free_count),
    .free_low(st_free_low)
  );

  assign fp0_valid = fp_valid[0];
  assign fp0_page = fp_page[0];
  assign fp0_empty = fp_empty[0];
  assign fp1_valid = fp_valid[1];
  assign fp1_page = fp_page[1];
  assign fp1_empty = fp_empty[1];
  assign fp2_valid = fp_valid[2];
  assign fp2_page = fp_page[2];
  assign fp2_empty = fp_empty[2];
  assign fp3_valid = fp_valid[3];
  assign fp3_page = fp_page[3];
  assign fp3_empty = fp_empty[3];
  assign st_free_count0 = free_count[0];
  assign st_free_count1 = free_count[1];
  assign st_free_count2 = free_count[2];
  assign st_free_count3 = free_count[3];

  // event pulses
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_writeback <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_fatal <= 1'b0;
      ev_poisoned <= 1'b0;
    end else begin
      ev_hit <= event_hit;
      ev_miss <= event_miss;
      ev_writeback <= wb_retire;
      ev_ecc_corrected <= event_corrected || miss_corrected;
      ev_ecc_fatal <= event_fatal || miss_fatal;
      ev_poisoned <= event_poisoned;
    end
  end

endmodule
