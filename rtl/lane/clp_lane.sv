module clp_lane
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // write link
  input  logic lw_valid,
  output logic lw_ready,
  input  logic [29:0] lw_addr,
  input  logic [LINK_BITS-1:0] lw_data,
  input  logic lw_last,

  // mappings from the remap
  input  logic mp_valid,
  input  logic [1:0] mp_kind,
  input  logic [1:0] mp_status,
  input  logic [PAGE_BITS-1:0] mp_page,
  input  logic [OFFSET_BITS-1:0] mp_offset,
  input  logic [SIZE_BITS-1:0] mp_size,

  // configuration
  input  logic [5:0] cfg_seal_residue,
  input  logic cfg_compress_en,
  input  logic cfg_flush,
  output logic cfg_flush_done,

  // read link
  output logic lr_valid,
  input  logic lr_ready,
  output logic [LINK_BITS-1:0] lr_data,
  output logic lr_last,
  output logic [1:0] lr_status,

  // update to the remap
  output logic up_valid,
  input  logic up_ready,
  output logic [29:0] up_addr,
  output logic [PAGE_BITS-1:0] up_page,
  output logic [OFFSET_BITS-1:0] up_offset,
  output logic [SIZE_BITS-1:0] up_size,
  output logic up_poison,

  // free pages
  output logic fp_req,
  input  logic fp_valid,
  input  logic [PAGE_BITS-1:0] fp_page,
  input  logic fp_empty,

  // DRAM channel, clk_dram
  output logic pg_wr_valid,
  input  logic pg_wr_ready,
  output logic [PAGE_BITS-1:0] pg_wr_page,
  output logic [6:0] pg_wr_beat,
  output logic [BEAT_BITS-1:0] pg_wr_data,
  output logic pg_rq_valid,
  input  logic pg_rq_ready,
  output logic [PAGE_BITS-1:0] pg_rq_page,
  output logic [6:0] pg_rq_beat,
  output logic [1:0] pg_rq_count,
  input  logic pg_rd_valid,
  output logic pg_rd_ready,
  input  logic [BEAT_BITS-1:0] pg_rd_data
);

  // chunks
  logic chunk_valid;
  logic chunk_ready;
  logic [ROW_BITS-1:0] chunk_data;
  logic [7:0] chunk_bits;
  logic chunk_first;
  logic chunk_last;
  logic [SIZE_BITS-1:0] chunk_size;
  logic [29:0] chunk_addr;

  // free pages
  logic page_valid;
  logic [PAGE_BITS-1:0] page_number;
  logic page_poison;
  logic page_take;
  logic page_wait;
  logic page_poison_take;

  // flush
  logic flush_req;
  logic flush_ack;
  logic line_placed;
  logic pack_idle;

  // updates
  logic update_space;
  logic update_empty;
  logic update_push;
  logic [29:0] update_addr;
  logic [PAGE_BITS-1:0] update_page;
  logic [OFFSET_BITS-1:0] update_offset;
  logic [SIZE_BITS-1:0] update_size;
  logic update_poison;

  // page buffers
  logic [1:0] pack_write;
  logic [7:0] pack_row0;
  logic [7:0] pack_row1;
  logic [ROW_BITS-1:0] pack_data0;
  logic [ROW_BITS-1:0] pack_data1;
  logic [1:0] buf_free;
  logic [1:0] buf_open;
  logic [1:0] buf_draining;
  logic [1:0] buf_pinned;
  logic [PAGE_BITS-1:0] buf_page0;
  logic [PAGE_BITS-1:0] buf_page1;
  logic [7:0] residue_row;
  logic [ROW_BITS-1:0] residue_data;
  logic seal_valid;
  logic seal_buf;
  logic [PAGE_BITS-1:0] seal_page;
  logic drain_yield;
  logic drain_read;
  logic drain_buf;
  logic [7:0] drain_row;
  logic [ROW_BITS-1:0] drain_data;
  logic rd_req;
  logic rd_buf;
  logic [7:0] rd_row;
  logic rd_gnt;
  logic rd_data_valid;
  logic [ROW_BITS-1:0] rd_data;

  // stored lines to the decompressor
  logic ex_valid;
  logic ex_ready;
  logic [LINE_BITS-1:0] ex_stream;
  logic [SIZE_BITS-1:0] ex_size;
  logic [1:0] ex_kind;
  logic [1:0] ex_status;

  // chains are stitched in the flow
  assign scan_out = 8'd0;

  // write path
  clp_lane_compress u_compress (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .compress_en(cfg_compress_en),
    .in_valid(lw_valid),
    .in_ready(lw_ready),
    .in_addr(lw_addr),
    .in_data(lw_data),
    .in_last(lw_last),
    .out_valid(chunk_valid),
    .out_ready(chunk_ready),
    .out_data(chunk_data),
    .out_bits(chunk_bits),
    .out_first(chunk_first),
    .out_last(chunk_last),
    .out_size(chunk_size),
    .out_addr(chunk_addr)
  );

  clp_lane_pack u_pack (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(chunk_valid),
    .in_ready(chunk_ready),
    .in_data(chunk_data),
    .in_bits(chunk_bits),
    .in_first(chunk_first),
    .in_last(chunk_last),
    .in_size(chunk_size),
    .in_addr(chunk_addr),
    .page_valid(page_valid),
    .page_number(page_number),
    .page_poison(page_poison),
    .page_take(page_take),
    .page_wait(page_wait),
    .page_poison_take(page_poison_take),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .line_placed(line_placed),
    .pack_idle(pack_idle),
    .update_space(update_space),
    .update_push(update_push),
    .update_addr(update_addr),
    .update_page(update_page),
    .update_offset(update_offset),
    .update_size(update_size),
    .update_poison(update_poison),
    .pack_write(pack_write),
    .pack_row0(pack_row0),
    .pack_row1(pack_row1),
    .pack_data0(pack_data0),
    .pack_data1(pack_data1),
    .buf_free(buf_free),
    .buf_draining(buf_draining),
    .buf_open(buf_open),
    .buf_page0(buf_page0),
    .buf_page1(buf_page1),
    .residue_row(residue_row),
    .residue_data(residue_data),
    .seal_valid(seal_valid),
    .seal_buf(seal_buf),
    .seal_page(seal_page)
  );

  clp_lane_free_page u_free_page (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .fp_req(fp_req),
    .fp_valid(fp_valid),
    .fp_page(fp_page),
    .fp_empty(fp_empty),
    .page_take(page_take),
    .page_wait(page_wait),
    .page_poison_take(page_poison_take),
    .page_valid(page_valid),
    .page_number(page_number),
    .page_poison(page_poison)
  );

  clp_lane_update u_update (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .push(update_push),
    .push_addr(update_addr),
    .push_page(update_page),
    .push_offset(update_offset),
    .push_size(update_size),
    .push_poison(update_poison),
    .space(update_space),
    .empty(update_empty),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_addr(up_addr),
    .up_page(up_page),
    .up_offset(up_offset),
    .up_size(up_size),
    .up_poison(up_poison)
  );

  clp_lane_flush u_flush (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cfg_flush(cfg_flush),
    .cfg_flush_done(cfg_flush_done),
    .lw_valid(lw_valid),
    .lw_ready(lw_ready),
    .lw_last(lw_last),
    .line_placed(line_placed),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .pack_idle(pack_idle),
    .buf_draining(buf_draining),
    .update_empty(update_empty)
  );

  // page buffers and drain
  clp_lane_pagebuf u_pagebuf (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .pack_write(pack_write),
    .pack_row0(pack_row0),
    .pack_row1(pack_row1),
    .pack_data0(pack_data0),
    .pack_data1(pack_data1),
    .drain_read(drain_read),
    .drain_buf(drain_buf),
    .drain_row(drain_row),
    .drain_data(drain_data),
    .rd_req(rd_req),
    .rd_buf(rd_buf),
    .rd_row(rd_row),
    .rd_gnt(rd_gnt),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .buf_open(buf_open),
    .buf_draining(buf_draining),
    .buf_pinned(buf_pinned),
    .buf_free(buf_free)
  );

  assign drain_yield = rd_req && buf_draining[rd_buf];

  clp_lane_drain u_drain (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .seal_valid(seal_valid),
    .seal_buf(seal_buf),
    .seal_page(seal_page),
    .buf_draining(buf_draining),
    .read_yield(drain_yield),
    .read_en(drain_read),
    .read_buf(drain_buf),
    .read_row(drain_row),
    .read_data(drain_data),
    .pg_wr_valid(pg_wr_valid),
    .pg_wr_ready(pg_wr_ready),
    .pg_wr_page(pg_wr_page),
    .pg_wr_beat(pg_wr_beat),
    .pg_wr_data(pg_wr_data)
  );

  // read path
  clp_lane_read u_read (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .mp_valid(mp_valid),
    .mp_kind(mp_kind),
    .mp_status(mp_status),
    .mp_page(mp_page),
    .mp_offset(mp_offset),
    .mp_size(mp_size),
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
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .pg_rq_valid(pg_rq_valid),
    .pg_rq_ready(pg_rq_ready),
    .pg_rq_page(pg_rq_page),
    .pg_rq_beat(pg_rq_beat),
    .pg_rq_count(pg_rq_count),
    .pg_rd_valid(pg_rd_valid),
    .pg_rd_ready(pg_rd_ready),
    .pg_rd_data(pg_rd_data),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_stream(ex_stream),
    .ex_size(ex_size),
    .ex_kind(ex_kind),
    .ex_status(ex_status)
  );

  clp_lane_expand u_expand (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(ex_valid),
    .in_ready(ex_ready),
    .in_stream(ex_stream),
    .in_size(ex_size),
    .in_kind(ex_kind),
    .in_status(ex_status),
    .lr_valid(lr_valid),
    .lr_ready(lr_ready),
    .lr_data(lr_data),
    .lr_last(lr_last),
    .lr_status(lr_status)
  );

endmodule
