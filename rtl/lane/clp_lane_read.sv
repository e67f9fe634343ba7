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

endmodule
