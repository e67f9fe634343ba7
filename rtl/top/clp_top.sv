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

endmodule
