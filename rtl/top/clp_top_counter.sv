module clp_top_counter #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic increment,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clp_clock_gate u_gate (
    .clk(clk),
    .enable(increment || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      value <= '0;
    else
      value <= value + 1'b1;
  end

endmodule
