module clp_lane_read
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,

  // mappings
  input  logic mp_valid,
  input  logic [1:0] mp_kind,
  input  logic [1:0] mp_status,
  input  logic [PAGE_BITS-1:0] mp_page,
  input  logic [OFFSET_BITS-1:0] mp_offset,
  input  logic [SIZE_BITS-1:0] mp_size,

  // page buffer state
  input  logic [1:0] buf_open,
  input  logic [1:0] buf_draining,
  input  logic [PAGE_BITS-1:0] buf_page0,
  input  logic [PAGE_BITS-1:0] buf_page1,
  input  logic [7:0] residue_row,
  input  logic [ROW_BITS-1:0] residue_data,
  output logic [1:0] buf_pinned,

  // page buffer row reads
  output logic rd_req,
  output logic rd_buf,
  output logic [7:0] rd_row,
  input  logic rd_gnt,
  input  logic rd_data_valid,
  input  logic [ROW_BITS-1:0] rd_data,

  // DRAM reads, clk_dram
  output logic pg_rq_valid,
  input  logic pg_rq_ready,
  output logic [PAGE_BITS-1:0] pg_rq_page,
  output logic [6:0] pg_rq_beat,
  output logic [1:0] pg_rq_count,
  input  logic pg_rd_valid,
  output logic pg_rd_ready,
  input  logic [BEAT_BITS-1:0] pg_rd_data,

  // stored line to the decompressor
  output logic ex_valid,
  input  logic ex_ready,
  output logic [LINE_BITS-1:0] ex_stream,
  output logic [SIZE_BITS-1:0] ex_size,
  output logic [1:0] ex_kind,
  output logic [1:0] ex_status
);

  localparam int INDEX_BITS = $clog2(MAP_CREDITS);

  logic dram_reset;

  assign dram_reset = !rst_dram_n;

  // mapping queue
  logic [INDEX_BITS-1:0] decide_index;
  logic [1:0] decide_kind;
  logic [PAGE_BITS-1:0] decide_page;
  logic [OFFSET_BITS-1:0] decide_offset;
  logic [SIZE_BITS-1:0] decide_size;
  logic decide_reset_seen;
  logic [INDEX_BITS-1:0] fill_index;
  logic [1:0] fill_kind;
  logic [1:0] fill_status;
  logic [OFFSET_BITS-1:0] fill_offset;
  logic [SIZE_BITS-1:0] fill_size;

  clp_lane_read_queue #(
    .ENTRIES(MAP_CREDITS)
  ) u_queue (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .dram_reset(dram_reset),
    .in_valid(mp_valid),
    .in_kind(mp_kind),
    .in_status(mp_status),
    .in_page(mp_page),
    .in_offset(mp_offset),
    .in_size(mp_size),
    .decide_index(decide_index),
    .decide_kind(decide_kind),
    .decide_page(decide_page),
    .decide_offset(decide_offset),
    .decide_size(decide_size),
    .decide_reset_seen(decide_reset_seen),
    .fill_index(fill_index),
    .fill_kind(fill_kind),
    .fill_status(fill_status),
    .fill_offset(fill_offset),
    .fill_size(fill_size)
  );

  // source decision and piece sequencer
  logic req_push;
  logic [PAGE_BITS-1:0] req_page;
  logic [6:0] req_beat;
  logic [1:0] req_last;
  logic [INDEX_BITS-1:0] req_tag;
  logic req_full;
  logic commit_valid;
  logic [INDEX_BITS-1:0] commit_tag;
  logic beat_valid;
  logic beat_index;
  logic beat_pop;
  logic land_row;
  logic land_residue;
  logic land_beat;
  logic land_beat_index;
  logic [1:0] land_slot;
  logic land_odd;
  logic land_last;
  logic land_data;
  logic [1:0] land_kind;
  logic [1:0] land_status;
  logic [SIZE_BITS-1:0] land_size;
  logic [6:0] land_shift;
  logic [ROW_BITS-1:0] residue_hold;
  logic [BEAT_BITS-1:0] beat_data;
  logic window_full;
  logic coarse_full;
  logic stream_full;

  clp_lane_read_issue #(
    .ENTRIES(MAP_CREDITS)
  ) u_issue (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .dram_reset(dram_reset),
    .scan_en(scan_en),
    .map_arrive(mp_valid),
    .decide_index(decide_index),
    .decide_kind(decide_kind),
    .decide_page(decide_page),
    .decide_offset(decide_offset),
    .decide_size(decide_size),
    .decide_reset_seen(decide_reset_seen),
    .fill_index(fill_index),
    .fill_kind(fill_kind),
    .fill_status(fill_status),
    .fill_offset(fill_offset),
    .fill_size(fill_size),
    .buf_open(buf_open),
    .buf_draining(buf_draining),
    .buf_page0(buf_page0),
    .buf_page1(buf_page1),
    .residue_row(residue_row),
    .residue_data(residue_data),
    .buf_pinned(buf_pinned),
    .rd_req(rd_req),
    .rd_buf(rd_buf),
    .rd_row(rd_row),
    .rd_gnt(rd_gnt),
    .req_push(req_push),
    .req_page(req_page),
    .req_beat(req_beat),
    .req_last(req_last),
    .req_tag(req_tag),
    .req_full(req_full),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_pop(beat_pop),
    .land_row(land_row),
    .land_residue(land_residue),
    .land_beat(land_beat),
    .land_beat_index(land_beat_index),
    .land_slot(land_slot),
    .land_odd(land_odd),
    .land_last(land_last),
    .land_data(land_data),
    .land_kind(land_kind),
    .land_status(land_status),
    .land_size(land_size),
    .land_shift(land_shift),
    .residue_hold(residue_hold),
    .window_full(window_full),
    .coarse_full(coarse_full),
    .stream_full(stream_full)
  );

  // DRAM requests and beats, both clocks
  clp_lane_read_dram #(
    .TAGS(MAP_CREDITS)
  ) u_dram (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .req_push(req_push),
    .req_page(req_page),
    .req_beat(req_beat),
    .req_last(req_last),
    .req_tag(req_tag),
    .req_full(req_full),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_pop(beat_pop),
    .read_index(land_beat_index),
    .read_data(beat_data),
    .pg_rq_valid(pg_rq_valid),
    .pg_rq_ready(pg_rq_ready),
    .pg_rq_page(pg_rq_page),
    .pg_rq_beat(pg_rq_beat),
    .pg_rq_count(pg_rq_count),
    .pg_rd_valid(pg_rd_valid),
    .pg_rd_ready(pg_rd_ready),
    .pg_rd_data(pg_rd_data)
  );

  // extractor
  clp_lane_read_extract u_extract (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .land_row(land_row),
    .land_residue(land_residue),
    .land_beat(land_beat),
    .land_slot(land_slot),
    .land_odd(land_odd),
    .land_last(land_last),
    .land_data(land_data),
    .land_kind(land_kind),
    .land_status(land_status),
    .land_size(land_size),
    .land_shift(land_shift),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .residue_hold(residue_hold),
    .beat_data(beat_data),
    .window_full(window_full),
    .coarse_full(coarse_full),
    .stream_full(stream_full),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_stream(ex_stream),
    .ex_size(ex_size),
    .ex_kind(ex_kind),
    .ex_status(ex_status)
  );

endmodule
