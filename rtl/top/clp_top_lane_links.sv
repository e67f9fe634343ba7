module clp_top_lane_links
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write link from the write hub
  input  logic hub_lw_valid,
  output logic hub_lw_ready,
  input  logic [ADDR_BITS-3:0] hub_lw_addr,
  input  logic [LINK_BITS-1:0] hub_lw_data,
  input  logic hub_lw_last,

  // write link to the lane
  output logic lw_valid,
  input  logic lw_ready,
  output logic [ADDR_BITS-3:0] lw_addr,
  output logic [LINK_BITS-1:0] lw_data,
  output logic lw_last,

  // read link from the lane
  input  logic lr_valid,
  output logic lr_ready,
  input  logic [LINK_BITS-1:0] lr_data,
  input  logic lr_last,
  input  logic [1:0] lr_status,

  // read link to the read hub
  output logic hub_lr_valid,
  input  logic hub_lr_ready,
  output logic [LINK_BITS-1:0] hub_lr_data,
  output logic hub_lr_last,
  output logic [1:0] hub_lr_status,

  // mapping from the remap
  input  logic remap_mp_valid,
  input  logic [1:0] remap_mp_kind,
  input  logic [1:0] remap_mp_status,
  input  logic [PAGE_BITS-1:0] remap_mp_page,
  input  logic [OFFSET_BITS-1:0] remap_mp_offset,
  input  logic [SIZE_BITS-1:0] remap_mp_size,

  // mapping to the lane
  output logic mp_valid,
  output logic [1:0] mp_kind,
  output logic [1:0] mp_status,
  output logic [PAGE_BITS-1:0] mp_page,
  output logic [OFFSET_BITS-1:0] mp_offset,
  output logic [SIZE_BITS-1:0] mp_size,

  // update from the lane
  input  logic up_valid,
  output logic up_ready,
  input  logic [ADDR_BITS-3:0] up_addr,
  input  logic [PAGE_BITS-1:0] up_page,
  input  logic [OFFSET_BITS-1:0] up_offset,
  input  logic [SIZE_BITS-1:0] up_size,
  input  logic up_poison,

  // update to the remap
  output logic remap_up_valid,
  input  logic remap_up_ready,
  output logic [ADDR_BITS-3:0] remap_up_addr,
  output logic [PAGE_BITS-1:0] remap_up_page,
  output logic [OFFSET_BITS-1:0] remap_up_offset,
  output logic [SIZE_BITS-1:0] remap_up_size,
  output logic remap_up_poison,

  // free pages
  input  logic fp_req,
  output logic fp_valid,
  output logic [PAGE_BITS-1:0] fp_page,
  output logic fp_empty,
  output logic remap_fp_req,
  input  logic remap_fp_valid,
  input  logic [PAGE_BITS-1:0] remap_fp_page,
  input  logic remap_fp_empty,

  // configuration
  input  logic top_compress_en,
  input  logic [5:0] top_seal_residue,
  input  logic top_flush,
  output logic top_flush_done,
  output logic cfg_compress_en,
  output logic [5:0] cfg_seal_residue,
  output logic cfg_flush,
  input  logic cfg_flush_done
);

  localparam int LW_BITS = ADDR_BITS - 2 + LINK_BITS + 1;
  localparam int LR_BITS = LINK_BITS + 3;
  localparam int MP_BITS = 5 + PAGE_BITS + OFFSET_BITS + SIZE_BITS;
  localparam int UP_BITS = ADDR_BITS - 2 + PAGE_BITS + OFFSET_BITS + SIZE_BITS + 1;

  // write link
  clp_top_slice #(.WIDTH(LW_BITS)) u_lw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(hub_lw_valid),
    .in_ready(hub_lw_ready),
    .in_data({hub_lw_last, hub_lw_addr, hub_lw_data}),
    .out_valid(lw_valid),
    .out_ready(lw_ready),
    .out_data({lw_last, lw_addr, lw_data})
  );

  // read link
  clp_top_slice #(.WIDTH(LR_BITS)) u_lr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(lr_valid),
    .in_ready(lr_ready),
    .in_data({lr_status, lr_last, lr_data}),
    .out_valid(hub_lr_valid),
    .out_ready(hub_lr_ready),
    .out_data({hub_lr_status, hub_lr_last, hub_lr_data})
  );

  // update link, at half rate because a lane stores at most one line in BEATS_PER_LINE cycles
  clp_top_slice #(
    .WIDTH(UP_BITS),
    .FULL_RATE(1'b0)
  ) u_up (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(up_valid),
    .in_ready(up_ready),
    .in_data({up_poison, up_size, up_offset, up_page, up_addr}),
    .out_valid(remap_up_valid),
    .out_ready(remap_up_ready),
    .out_data({remap_up_poison, remap_up_size, remap_up_offset, remap_up_page, remap_up_addr})
  );

  // mapping link, the only stage between the remap and the lane
  clp_top_stage #(
    .WIDTH(MP_BITS),
    .CLEARED(1)
  ) u_mp (
    .clk(clk),
    .rst_n(rst_n),
    .d({remap_mp_size, remap_mp_offset, remap_mp_page, remap_mp_status, remap_mp_kind, remap_mp_valid}),
    .q({mp_size, mp_offset, mp_page, mp_status, mp_kind, mp_valid})
  );

  // free-page request and answer
  clp_top_stage #(
    .WIDTH(1),
    .CLEARED(1)
  ) u_fp_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(fp_req),
    .q(remap_fp_req)
  );

  clp_top_stage #(
    .WIDTH(PAGE_BITS + 2),
    .CLEARED(1)
  ) u_fp (
    .clk(clk),
    .rst_n(rst_n),
    .d({remap_fp_empty, remap_fp_page, remap_fp_valid}),
    .q({fp_empty, fp_page, fp_valid})
  );

  // configuration levels and flush pulses
  clp_top_stage #(
    .WIDTH(8),
    .CLEARED(1)
  ) u_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .d({top_seal_residue, top_compress_en, top_flush}),
    .q({cfg_seal_residue, cfg_compress_en, cfg_flush})
  );

  clp_top_stage #(
    .WIDTH(1),
    .CLEARED(1)
  ) u_flush_done (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_flush_done),
    .q(top_flush_done)
  );

endmodule
