// simulation model of the fakeram7_256x32 macro: a write replaces the word, and read_data holds while the macro is idle
module fakeram7_256x32 (
  output reg [32-1:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [32-1:0] wd_in,
  input  clk,
  input  ce_in
);

  reg [32-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
