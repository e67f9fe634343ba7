module clp_reset_sync #(
  parameter int STAGES = 2,
  parameter int PIPELINE = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic synced_n;
  logic [PIPELINE-1:0] pipe_n;

  // assertion passes the synchronizer unfiltered but late; no scan flop has an asynchronous clear
  clp_sync #(.STAGES(STAGES)) u_sync (
    .clk(clk),
    .d(rst_async_n),
    .q(synced_n)
  );

  always_ff @(posedge clk) begin
    pipe_n <= {pipe_n[PIPELINE-2:0], synced_n};
  end

  assign rst_sync_n = pipe_n[PIPELINE-1];

endmodule
