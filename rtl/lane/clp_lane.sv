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

endmodule
