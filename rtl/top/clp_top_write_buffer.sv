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

  logic valid;
  logic [COUNT_BITS-1:0] beat;
  logic accept;
  logic last;
  logic [LINE_BITS-1:0] line;

  assign last = beat == COUNT_BITS'(BEATS_PER_LINE - 1);
  assign accept = valid && out_ready;

  // the next line loads in the cycle the last beat leaves
  assign load_ready = !valid || (out_ready && last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      beat <= '0;
    end else begin
      valid <= load || (valid && !(accept && last));
      if (load)
        beat <= '0;
      else if (accept)
        beat <= beat + 1'b1;
    end
  end

  clp_top_register #(.WIDTH(LINE_BITS + ADDR_BITS - 2)) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .d({load_addr, load_data}),
    .q({out_addr, line})
  );

  assign out_valid = valid;
  assign out_data = line[beat*LINK_BITS +: LINK_BITS];
  assign out_last = last;

endmodule
