`timescale 1ns/1ps
module clp_reset_x_tb;

  localparam realtime HALF_PERIOD = 0.4705;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic rst_dram_n;
  logic released;
  int window;

  // inputs held idle
  logic hw_valid = 1'b0;
  logic [1:0] hw_op = '0;
  logic [31:0] hw_addr = '0;
  logic [511:0] hw_data = '0;
  logic hr_ready = 1'b0;
  logic [3:0] wr_ready = '0;
  logic [3:0] rq_ready = '0;
  logic [3:0] rd_valid = '0;
  logic [255:0] rd_data = '0;
  logic rm_req_ready = 1'b0;
  logic rm_rsp_valid = 1'b0;
  logic [63:0] rm_rsp_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [41:0] scan_in = '0;

  // control outputs
  wire hw_ready;
  wire hr_valid;
  wire [3:0] wr_valid;
  wire [3:0] rq_valid;
  wire [3:0] rd_ready;
  wire rm_req_valid;
  wire rm_rsp_ready;
  wire [3:0] clk_dram_ch;
  wire clk_dram_rm;

  // data outputs, unchecked
  wire [1:0] hr_status;
  wire [511:0] hr_data;
  wire [3:0][23:0] wr_page;
  wire [3:0][6:0] wr_beat;
  wire [3:0][255:0] wr_data;
  wire [3:0][23:0] rq_page;
  wire [3:0][6:0] rq_beat;
  wire [3:0][1:0] rq_count;
  wire [63:0] rm_req_data;
  wire [41:0] scan_out;

  always #(HALF_PERIOD) clk_core = !clk_core;

  clp_reset_x_hold u_hold (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .released(released)
  );

  clp_top dut (
    .hw_valid(hw_valid), .hw_ready(hw_ready), .hw_op(hw_op), .hw_addr(hw_addr), .hw_data(hw_data),
    .hr_valid(hr_valid), .hr_ready(hr_ready), .hr_status(hr_status), .hr_data(hr_data),
    .pg0_wr_valid(wr_valid[0]), .pg0_wr_ready(wr_ready[0]), .pg0_wr_page(wr_page[0]),
    .pg0_wr_beat(wr_beat[0]), .pg0_wr_data(wr_data[0]),
    .pg0_rq_valid(rq_valid[0]), .pg0_rq_ready(rq_ready[0]), .pg0_rq_page(rq_page[0]),
    .pg0_rq_beat(rq_beat[0]), .pg0_rq_count(rq_count[0]),
    .pg0_rd_valid(rd_valid[0]), .pg0_rd_ready(rd_ready[0]), .pg0_rd_data(rd_data),
    .pg1_wr_valid(wr_valid[1]), .pg1_wr_ready(wr_ready[1]), .pg1_wr_page(wr_page[1]),
    .pg1_wr_beat(wr_beat[1]), .pg1_wr_data(wr_data[1]),
    .pg1_rq_valid(rq_valid[1]), .pg1_rq_ready(rq_ready[1]), .pg1_rq_page(rq_page[1]),
    .pg1_rq_beat(rq_beat[1]), .pg1_rq_count(rq_count[1]),
    .pg1_rd_valid(rd_valid[1]), .pg1_rd_ready(rd_ready[1]), .pg1_rd_data(rd_data),
    .pg2_wr_valid(wr_valid[2]), .pg2_wr_ready(wr_ready[2]), .pg2_wr_page(wr_page[2]),
    .pg2_wr_beat(wr_beat[2]), .pg2_wr_data(wr_data[2]),
    .pg2_rq_valid(rq_valid[2]), .pg2_rq_ready(rq_ready[2]), .pg2_rq_page(rq_page[2]),
    .pg2_rq_beat(rq_beat[2]), .pg2_rq_count(rq_count[2]),
    .pg2_rd_valid(rd_valid[2]), .pg2_rd_ready(rd_ready[2]), .pg2_rd_data(rd_data),
    .pg3_wr_valid(wr_valid[3]), .pg3_wr_ready(wr_ready[3]), .pg3_wr_page(wr_page[3]),
    .pg3_wr_beat(wr_beat[3]), .pg3_wr_data(wr_data[3]),
    .pg3_rq_valid(rq_valid[3]), .pg3_rq_ready(rq_ready[3]), .pg3_rq_page(rq_page[3]),
    .pg3_rq_beat(rq_beat[3]), .pg3_rq_count(rq_count[3]),
    .pg3_rd_valid(rd_valid[3]), .pg3_rd_ready(rd_ready[3]), .pg3_rd_data(rd_data),
    .rm_req_valid(rm_req_valid), .rm_req_ready(rm_req_ready), .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid), .rm_rsp_ready(rm_rsp_ready), .rm_rsp_data(rm_rsp_data),
    .clk_dram_ch0(clk_dram_ch[0]), .clk_dram_ch1(clk_dram_ch[1]), .clk_dram_ch2(clk_dram_ch[2]),
    .clk_dram_ch3(clk_dram_ch[3]), .clk_dram_rm(clk_dram_rm),
    .clk_core(clk_core), .rst_core_n(rst_core_n), .rst_dram_n(rst_dram_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  localparam int SIGNALS = 21;

  string names [SIGNALS];
  int first_bad [SIGNALS];
  logic bad_value [SIGNALS];
  logic [SIGNALS-1:0] sample;

  assign sample = {clk_dram_rm, clk_dram_ch, rm_rsp_ready, rm_req_valid, rd_ready, rq_valid, wr_valid,
                   hr_valid, hw_ready};

  initial begin
    names[0] = "hw_ready";
    names[1] = "hr_valid";
    for (int n = 0; n < 4; n++) begin
      names[2 + n] = $sformatf("pg%0d_wr_valid", n);
      names[6 + n] = $sformatf("pg%0d_rq_valid", n);
      names[10 + n] = $sformatf("pg%0d_rd_ready", n);
      names[16 + n] = $sformatf("clk_dram_ch%0d", n);
    end
    names[14] = "rm_req_valid";
    names[15] = "rm_rsp_ready";
    names[20] = "clk_dram_rm";
  end

  // every half cycle once the reset has left the distribution pipeline, 9 edges after the release;
  // the divider's clear acts within those edges, and clk_dram is unknown before it from power-up
  initial begin
    int failures;
    int settle;
    if (!$value$plusargs("window=%d", window))
      window = 400;
    if (!$value$plusargs("settle=%d", settle))
      settle = 10;
    for (int n = 0; n < SIGNALS; n++)
      first_bad[n] = -1;

    wait (released === 1'b1);
    repeat (settle) @(posedge clk_core);
    for (int half = 0; half < 2 * window; half++) begin
      @(clk_core);
      #0.1;
      for (int n = 0; n < SIGNALS; n++)
        if (first_bad[n] < 0 && $isunknown(sample[n])) begin
          first_bad[n] = half;
          bad_value[n] = sample[n];
        end
    end

    failures = 0;
    for (int n = 0; n < SIGNALS; n++)
      if (first_bad[n] >= 0) begin
        $display("CHECK FAIL: %s is %b at cycle %0d after release", names[n],
                 bad_value[n], settle + first_bad[n] / 2);
        failures++;
      end
    if (failures == 0)
      $display("CHECK PASS: %0d control outputs known for %0d cycles after release", SIGNALS, window);
    $finish;
  end

endmodule
