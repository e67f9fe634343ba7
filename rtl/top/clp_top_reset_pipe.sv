module clp_top_reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_n;

  generate
    if (STAGES == 1) begin : g_single
      always_ff @(posedge clk) begin
        stage_n <= rst_in_n;
      end
    end else begin : g_chain
      always_ff @(posedge clk) begin
        stage_n <= {stage_n[STAGES-2:0], rst_in_n};
      end
    end
  endgenerate

  assign rst_out_n = stage_n[STAGES-1];

endmodule
