module clp_remap_plru (
  input  logic clk,

  input  logic [7:0] read_set,
  output logic [2:0] read_bits,

  input  logic write,
  input  logic [7:0] write_set,
  input  logic [2:0] write_bits
);

  logic [2:0] bits [256];

  assign read_bits = bits[read_set];

  always_ff @(posedge clk) begin
    if (write) begin
      bits[write_set] <= write_bits;
    end
  end

endmodule
