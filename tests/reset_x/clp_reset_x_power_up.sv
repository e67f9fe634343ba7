`timescale 1ns/1ps
module clp_reset_x_power_up;

  // the divider flop has no reset and toggles through the joint reset, so in four-state
  // simulation it stays unknown until the joint clear at release, and clk_dram gives no known
  // edge while the clk_dram resets are asserted. in silicon it powers up at 0 or 1: each run
  // holds it at one of them for its first cycles, then lets it run
  logic value;

  initial begin
    if (!$value$plusargs("divider_power_up=%d", value))
      value = 1'b0;
`ifdef NETLIST
    force clp_reset_x_tb.dut.\u_clock.phase_reg .QN = !value;
`else
    force clp_reset_x_tb.dut.u_clock.phase = value;
`endif
    repeat (3) @(posedge clp_reset_x_tb.clk_core);
    @(negedge clp_reset_x_tb.clk_core);
`ifdef NETLIST
    release clp_reset_x_tb.dut.\u_clock.phase_reg .QN;
`else
    release clp_reset_x_tb.dut.u_clock.phase;
`endif
    $display("power-up: divider flop at %0d", value);
  end

endmodule
