module clp_dram_phase (
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_dram_n,
  output logic dram_edge_next
);

  logic toggle;
  logic toggle_seen;

  always_ff @(posedge clk_dram) begin
    if (!rst_dram_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end

  // sampled on the shared edge, so a change shows in the first clk_core cycle of a clk_dram cycle
  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle;
  end

  assign dram_edge_next = (toggle == toggle_seen);

endmodule
