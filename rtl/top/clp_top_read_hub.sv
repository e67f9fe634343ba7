module clp_top_read_hub
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // read links, one per lane
  input  logic [LANES-1:0] lr_valid,
  output logic [LANES-1:0] lr_ready,
  input  logic [LANES-1:0][LINK_BITS-1:0] lr_data,
  input  logic [LANES-1:0] lr_last,
  input  logic [LANES-1:0][1:0] lr_status,
  output logic [LANES-1:0] credit_return,

  // response order
  input  logic order_valid,
  input  logic order_cfg,
  input  logic [1:0] order_lane,
  input  logic [63:0] order_value,
  output logic order_pop,

  // host read response
  output logic hr_valid,
  input  logic hr_ready,
  output logic [1:0] hr_status,
  output logic [LINE_BITS-1:0] hr_data
);

  logic [LANES-1:0] complete;
  logic [LANES-1:0] merge;
  logic [LANES-1:0] select;
  logic [LANES-1:0][LINE_BITS-1:0] line;
  logic out_ready;
  logic candidate;
  logic [LINE_BITS-1:0] merged_data;
  logic [1:0] merged_status;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clp_top_read_buffer u_buffer (
      .clk(clk),
      .scan_en(scan_en),
      .in_valid(lr_valid[lane]),
      .in_ready(lr_ready[lane]),
      .in_data(lr_data[lane]),
      .in_last(lr_last[lane]),
      .complete(complete[lane]),
      .merge(merge[lane]),
      .line(line[lane])
    );

    // accepting lr_last returns the lane's mapping credit
    assign select[lane] = !order_cfg && order_lane == 2'(lane);
    assign merge[lane] = order_pop && select[lane];
    assign credit_return[lane] = merge[lane];
  end

  // in-order merge
  assign candidate = order_valid && (order_cfg || complete[order_lane]);
  assign order_pop = candidate && out_ready;

  always_comb begin
    merged_data = '0;
    merged_status = ST_OK;
    for (int lane = 0; lane < LANES; lane++) begin
      merged_data = merged_data | ({LINE_BITS{select[lane]}} & line[lane]);
      merged_status = merged_status | ({2{select[lane]}} & lr_status[lane]);
    end
    merged_data[63:0] = merged_data[63:0] | ({64{order_cfg}} & order_value);
  end

  // port register with a skid entry, so that hr_ready reaches no further than this slice
  clp_top_slice #(.WIDTH(LINE_BITS + 2)) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(candidate),
    .in_ready(out_ready),
    .in_data({merged_status, merged_data}),
    .out_valid(hr_valid),
    .out_ready(hr_ready),
    .out_data({hr_status, hr_data})
  );

endmodule
