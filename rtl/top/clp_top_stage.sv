module clp_top_stage #(
  parameter int WIDTH = 1,
  parameter int CLEARED = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // valids and pulses sit in the low CLEARED bits and are cleared in reset
  generate
    if (CLEARED > 0) begin : g_cleared
      logic [CLEARED-1:0] cleared_q;

      always_ff @(posedge clk) begin
        if (!rst_n)
          cleared_q <= '0;
        else
          cleared_q <= d[CLEARED-1:0];
      end

      assign q[CLEARED-1:0] = cleared_q;
    end

    if (CLEARED < WIDTH) begin : g_plain
      logic [WIDTH-CLEARED-1:0] plain_q;

      always_ff @(posedge clk) begin
        plain_q <= d[WIDTH-1:CLEARED];
      end

      assign q[WIDTH-1:CLEARED] = plain_q;
    end
  endgenerate

endmodule
