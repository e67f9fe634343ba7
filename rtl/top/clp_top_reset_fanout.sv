module clp_top_reset_fanout (
  input  logic clk,
  input  logic rst_in_n,
  output logic [3:0] rst_lane_n,
  output logic rst_remap_n
);

  // one trunk register per band segment, west to east: lane 0, lane 1, remap, lane 2, lane 3
  logic [4:0] trunk_n;

  always_ff @(posedge clk) begin
    trunk_n <= {trunk_n[3:0], rst_in_n};
  end

  // padding at each partition gives every partition the same depth of five registers
  clp_top_reset_pipe #(.STAGES(4)) u_pad_lane0 (
    .clk(clk),
    .rst_in_n(trunk_n[0]),
    .rst_out_n(rst_lane_n[0])
  );

  clp_top_reset_pipe #(.STAGES(3)) u_pad_lane1 (
    .clk(clk),
    .rst_in_n(trunk_n[1]),
    .rst_out_n(rst_lane_n[1])
  );

  clp_top_reset_pipe #(.STAGES(2)) u_pad_remap (
    .clk(clk),
    .rst_in_n(trunk_n[2]),
    .rst_out_n(rst_remap_n)
  );

  clp_top_reset_pipe #(.STAGES(1)) u_pad_lane2 (
    .clk(clk),
    .rst_in_n(trunk_n[3]),
    .rst_out_n(rst_lane_n[2])
  );

  assign rst_lane_n[3] = trunk_n[4];

endmodule
