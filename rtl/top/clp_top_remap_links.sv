module clp_top_remap_links
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // acknowledgments
  input  logic ack_valid,
  input  logic [1:0] ack_lane,
  output logic top_ack_valid,
  output logic [1:0] top_ack_lane,

  // configuration to the remap
  input  logic top_fp_valid,
  input  logic [1:0] top_fp_lane,
  input  logic [PAGE_BITS-1:0] top_fp_page,
  input  logic [6:0] top_low_water,
  input  logic top_flush,
  output logic top_flush_done,
  output logic cf_fp_valid,
  output logic [1:0] cf_fp_lane,
  output logic [PAGE_BITS-1:0] cf_fp_page,
  output logic [6:0] cf_low_water,
  output logic cf_flush,
  input  logic cf_flush_done,

  // status and events from the remap
  input  logic [6:0] st_free_count0,
  input  logic [6:0] st_free_count1,
  input  logic [6:0] st_free_count2,
  input  logic [6:0] st_free_count3,
  input  logic [3:0] st_free_low,
  input  logic st_sweep_busy,
  input  logic ev_hit,
  input  logic ev_miss,
  input  logic ev_writeback,
  input  logic ev_ecc_corrected,
  input  logic ev_ecc_fatal,
  input  logic ev_poisoned,
  output logic [6:0] top_free_count0,
  output logic [6:0] top_free_count1,
  output logic [6:0] top_free_count2,
  output logic [6:0] top_free_count3,
  output logic [3:0] top_free_low,
  output logic top_sweep_busy,
  output logic top_hit,
  output logic top_miss,
  output logic top_writeback,
  output logic top_ecc_corrected,
  output logic top_ecc_fatal,
  output logic top_poisoned
);

  clp_top_stage #(
    .WIDTH(3),
    .CLEARED(1)
  ) u_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d({ack_lane, ack_valid}),
    .q({top_ack_lane, top_ack_valid})
  );

  clp_top_stage #(
    .WIDTH(PAGE_BITS + 11),
    .CLEARED(2)
  ) u_cf (
    .clk(clk),
    .rst_n(rst_n),
    .d({top_low_water, top_fp_page, top_fp_lane, top_flush, top_fp_valid}),
    .q({cf_low_water, cf_fp_page, cf_fp_lane, cf_flush, cf_fp_valid})
  );

  clp_top_stage #(
    .WIDTH(1),
    .CLEARED(1)
  ) u_cf_done (
    .clk(clk),
    .rst_n(rst_n),
    .d(cf_flush_done),
    .q(top_flush_done)
  );

  clp_top_stage #(
    .WIDTH(39),
    .CLEARED(6)
  ) u_status (
    .clk(clk),
    .rst_n(rst_n),
    .d({st_sweep_busy, st_free_low, st_free_count3, st_free_count2, st_free_count1, st_free_count0,
        ev_poisoned, ev_ecc_fatal, ev_ecc_corrected, ev_writeback, ev_miss, ev_hit}),
    .q({top_sweep_busy, top_free_low, top_free_count3, top_free_count2, top_free_count1, top_free_count0,
        top_poisoned, top_ecc_fatal, top_ecc_corrected, top_writeback, top_miss, top_hit})
  );

endmodule
