module clp_clock_divider (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_dram
);

  logic joint_reset;
  logic joint_seen;
  logic joint_seen_last;
  logic clear;
  logic phase;
  logic gated_clk;

  // both resets asserted, seen on clk_core
  assign joint_reset = !rst_core_n && !rst_dram_n;

  clp_sync #(.STAGES(2)) u_joint_sync (
    .clk(clk_core),
    .d(joint_reset),
    .q(joint_seen)
  );

  always_ff @(posedge clk_core) begin
    joint_seen_last <= joint_seen;
  end

  // the clear acts as the joint reset ends, because only then is the synchronizer known after power-up;
  // the partitions' resets are pipelined for longer, so no clk_dram flop sees the stretched period
  assign clear = joint_seen_last && !joint_seen;

  // the divider is never reset, so clk_dram runs through every reset and a clear stretches one
  // period at most. it is held at zero in test mode, which fixes the phase when test mode ends
  always_ff @(posedge clk_core) begin
    phase <= !phase && !clear && !test_mode;
  end

  clp_clock_gate u_gate (
    .clk(clk_core),
    .enable(phase),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  clp_clock_mux u_test_mux (
    .clk_func(gated_clk),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_dram)
  );

endmodule
