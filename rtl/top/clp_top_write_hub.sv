module clp_top_write_hub
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes at dispatch
  input  logic dispatch_write,
  input  logic [ADDR_BITS-1:0] head_addr,
  input  logic [LINE_BITS-1:0] head_data,
  output logic [LANES-1:0] buffer_ready,

  // write links, one per lane
  output logic [LANES-1:0] lw_valid,
  input  logic [LANES-1:0] lw_ready,
  output logic [LANES-1:0][ADDR_BITS-3:0] lw_addr,
  output logic [LANES-1:0][LINK_BITS-1:0] lw_data,
  output logic [LANES-1:0] lw_last
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clp_top_write_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(dispatch_write && head_addr[1:0] == 2'(lane)),
      .load_addr(head_addr[ADDR_BITS-1:2]),
      .load_data(head_data),
      .load_ready(buffer_ready[lane]),
      .out_valid(lw_valid[lane]),
      .out_ready(lw_ready[lane]),
      .out_addr(lw_addr[lane]),
      .out_data(lw_data[lane]),
      .out_last(lw_last[lane])
    );
  end

endmodule
