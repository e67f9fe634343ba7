module clp_lane_compress
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic compress_en,

  // write link
  input  logic in_valid,
  output logic in_ready,
  input  logic [29:0] in_addr,
  input  logic [LINK_BITS-1:0] in_data,
  input  logic in_last,

  // chunks to the packer
  output logic out_valid,
  input  logic out_ready,
  output logic [ROW_BITS-1:0] out_data,
  output logic [7:0] out_bits,
  output logic out_first,
  output logic out_last,
  output logic [SIZE_BITS-1:0] out_size,
  output logic [29:0] out_addr
);

endmodule
