module clp_top_write_buffer
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // line from dispatch
  input  logic load,
  input  logic [ADDR_BITS-3:0] load_addr,
  input  logic [LINE_BITS-1:0] load_data,
  output logic load_ready,

  // beats toward the lane
  output logic out_valid,
  input  logic out_ready,
  output logic [ADDR_BITS-3:0] out_addr,
  output logic [LINK_BITS-1:0] out_data,
  output logic out_last
);

  localparam int COUNT_BITS = $clog2(BEATS_PER_LINE);

  logic waiting;
  logic valid;
  logic [COUNT_BITS-1:0] beat;
  logic accept;
  logic last;
  logic move;
  logic [ADDR_BITS-3:0] waiting_addr;
  logic [LINE_BITS-1:0] waiting_line;
  logic [LINE_BITS-1:0] line;

  assign last = beat == COUNT_BITS'(BEATS_PER_LINE - 1);
  assign accept = valid && out_ready;

  // a second line waits here while the first is serialized. Every line passes through this register, which
  // keeps a mux off the line register at the cost of one cycle of latency
  assign move = waiting && (!valid || (accept && last));
  assign load_ready = !waiting || move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      valid <= 1'b0;
      beat <= '0;
    end else begin
      waiting <= load || (waiting && !move);
      valid <= move || (valid && !(accept && last));
      if (move)
        beat <= '0;
      else if (accept)
        beat <= beat + 1'b1;
    end
  end

  clp_top_register #(.WIDTH(LINE_BITS + ADDR_BITS - 2)) u_waiting (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .d({load_addr, load_data}),
    .q({waiting_addr, waiting_line})
  );

  clp_top_register #(.WIDTH(LINE_BITS + ADDR_BITS - 2)) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .load(move),
    .d({waiting_addr, waiting_line}),
    .q({out_addr, line})
  );

  assign out_valid = valid;
  assign out_data = line[beat*LINK_BITS +: LINK_BITS];
  assign out_last = last;

endmodule
