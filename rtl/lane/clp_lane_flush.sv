module clp_lane_flush (
  input  logic clk,
  input  logic rst_n,

  // configuration
  input  logic cfg_flush,
  output logic cfg_flush_done,

  // lines entering and leaving the write path
  input  logic lw_valid,
  input  logic lw_ready,
  input  logic lw_last,
  input  logic line_placed,

  // packer and drain
  output logic flush_req,
  input  logic flush_ack,
  input  logic pack_idle,
  input  logic [1:0] buf_draining,
  input  logic update_empty
);

  logic mid_line_q;
  logic [4:0] lines_q;
  logic [4:0] lines_next;
  logic line_in;
  logic armed_q;
  logic [4:0] count_q;
  logic wait_q;
  logic finished;

  // lines accepted on lw_ and not yet placed by the packer
  assign line_in = lw_valid && lw_ready && !mid_line_q;
  assign lines_next = lines_q + {4'd0, line_in} - {4'd0, line_placed};

  assign flush_req = armed_q && (count_q == 5'd0);
  assign finished = wait_q && pack_idle && !(|buf_draining) && update_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_line_q <= 1'b0;
      lines_q <= 5'd0;
      armed_q <= 1'b0;
      count_q <= 5'd0;
      wait_q <= 1'b0;
      cfg_flush_done <= 1'b0;
    end else begin
      if (lw_valid && lw_ready)
        mid_line_q <= !lw_last;
      lines_q <= lines_next;

      // the count holds the lines accepted before the pulse that are still to be placed
      if (cfg_flush) begin
        armed_q <= 1'b1;
        count_q <= lines_next;
      end else if (flush_ack) begin
        armed_q <= 1'b0;
      end else if (armed_q && line_placed && (count_q != 5'd0)) begin
        count_q <= count_q - 5'd1;
      end

      if (flush_ack)
        wait_q <= 1'b1;
      else if (finished)
        wait_q <= 1'b0;
      cfg_flush_done <= finished;
    end
  end

endmodule
