`timescale 1ns/1ps
// releases both resets without asserting them first; check_reset_x.sh must fail on it
module clp_reset_x_hold (
  input  logic clk,
  output logic rst_core_n,
  output logic rst_dram_n,
  output logic released
);

  int cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", cycles))
      cycles = 64;
    rst_core_n = 1'b1;
    rst_dram_n = 1'b1;
    released = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    released = 1'b1;
    $display("reset: never asserted, released after %0d clk_core cycles", cycles);
  end

endmodule
