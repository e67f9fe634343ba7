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

endmodule
