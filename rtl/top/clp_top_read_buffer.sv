module clp_top_read_buffer
  import clp_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // beats from the lane's read link
  input  logic in_valid,
  output logic in_ready,
  input  logic [LINK_BITS-1:0] in_data,
  input  logic in_last,

  // whole line to the merge
  output logic complete,
  input  logic merge,
  output logic [LINE_BITS-1:0] line
);

  localparam int BODY_BEATS = BEATS_PER_LINE - 1;

  logic body;
  logic body_clk;
  logic [LINK_BITS-1:0] slot [BODY_BEATS];

  // the last beat waits in the repeater's output register until its line is merged,
  // so the buffer holds only the beats before it and the line needs no complete flag
  assign body = in_valid && !in_last;
  assign complete = in_valid && in_last;
  assign in_ready = !in_last || merge;

  // beats shift down from the top slot, so beat 0 ends in slot 0
  clp_clock_gate u_body_gate (
    .clk(clk),
    .enable(body),
    .scan_en(scan_en),
    .gated_clk(body_clk)
  );

  always_ff @(posedge body_clk) begin
    for (int k = 0; k < BODY_BEATS - 1; k++)
      slot[k] <= slot[k+1];
    slot[BODY_BEATS-1] <= in_data;
  end

  for (genvar k = 0; k < BODY_BEATS; k++) begin : g_line
    assign line[k*LINK_BITS +: LINK_BITS] = slot[k];
  end

  assign line[BODY_BEATS*LINK_BITS +: LINK_BITS] = in_data;

endmodule
