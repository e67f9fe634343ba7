module clp_top_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0] count;
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (GATED) begin : g_gated
      clp_top_register #(.WIDTH(WIDTH)) u_entry (
        .clk(clk),
        .scan_en(scan_en),
        .load(push && write_ptr == PTR_BITS'(i)),
        .d(push_data),
        .q(entry[i])
      );
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (push && write_ptr == PTR_BITS'(i))
          entry[i] <= push_data;
      end
    end
  end

  assign full = count == (PTR_BITS+1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_data = entry[read_ptr];

endmodule
