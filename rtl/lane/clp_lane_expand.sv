module clp_lane_expand
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stored line from the extractor
  input  logic in_valid,
  output logic in_ready,
  input  logic [LINE_BITS-1:0] in_stream,
  input  logic [SIZE_BITS-1:0] in_size,
  input  logic [1:0] in_kind,
  input  logic [1:0] in_status,

  // read link
  output logic lr_valid,
  input  logic lr_ready,
  output logic [LINK_BITS-1:0] lr_data,
  output logic lr_last,
  output logic [1:0] lr_status
);

endmodule
