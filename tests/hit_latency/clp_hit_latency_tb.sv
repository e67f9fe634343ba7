`timescale 1ns/1ps
module clp_hit_latency_tb;

  import clp_pkg::*;

  localparam realtime HALF_PERIOD = 0.4705;
  localparam int RESIDENT_LINES = 1024;
  localparam int PAGES_PER_LANE = 48;
  localparam int MAPPING_TIMEOUT = 200;
  localparam int HISTOGRAM = 32;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dram_n = 1'b1;

  logic hw_valid = 1'b0;
  wire hw_ready;
  logic [1:0] hw_op = '0;
  logic [31:0] hw_addr = '0;
  logic [511:0] hw_data = '0;
  wire hr_valid;
  wire [1:0] hr_status;
  wire [511:0] hr_data;

  wire [3:0] wr_valid;
  wire [3:0][23:0] wr_page;
  wire [3:0][6:0] wr_beat;
  wire [3:0][255:0] wr_data;
  wire [3:0] rq_valid;
  wire [3:0][23:0] rq_page;
  wire [3:0][6:0] rq_beat;
  wire [3:0][1:0] rq_count;
  logic [3:0] rd_valid = '0;
  wire [3:0] rd_ready;

  wire rm_req_valid;
  wire [63:0] rm_req_data;
  logic rm_rsp_valid = 1'b0;
  wire rm_rsp_ready;
  wire [3:0] clk_dram_ch;
  wire clk_dram_rm;
  wire [41:0] scan_out;

  always #(HALF_PERIOD) clk_core = !clk_core;

  clp_top dut (
    .hw_valid(hw_valid), .hw_ready(hw_ready), .hw_op(hw_op), .hw_addr(hw_addr), .hw_data(hw_data),
    .hr_valid(hr_valid), .hr_ready(1'b1), .hr_status(hr_status), .hr_data(hr_data),
    .pg0_wr_valid(wr_valid[0]), .pg0_wr_ready(1'b1), .pg0_wr_page(wr_page[0]),
    .pg0_wr_beat(wr_beat[0]), .pg0_wr_data(wr_data[0]),
    .pg0_rq_valid(rq_valid[0]), .pg0_rq_ready(1'b1), .pg0_rq_page(rq_page[0]),
    .pg0_rq_beat(rq_beat[0]), .pg0_rq_count(rq_count[0]),
    .pg0_rd_valid(rd_valid[0]), .pg0_rd_ready(rd_ready[0]), .pg0_rd_data(256'd0),
    .pg1_wr_valid(wr_valid[1]), .pg1_wr_ready(1'b1), .pg1_wr_page(wr_page[1]),
    .pg1_wr_beat(wr_beat[1]), .pg1_wr_data(wr_data[1]),
    .pg1_rq_valid(rq_valid[1]), .pg1_rq_ready(1'b1), .pg1_rq_page(rq_page[1]),
    .pg1_rq_beat(rq_beat[1]), .pg1_rq_count(rq_count[1]),
    .pg1_rd_valid(rd_valid[1]), .pg1_rd_ready(rd_ready[1]), .pg1_rd_data(256'd0),
    .pg2_wr_valid(wr_valid[2]), .pg2_wr_ready(1'b1), .pg2_wr_page(wr_page[2]),
    .pg2_wr_beat(wr_beat[2]), .pg2_wr_data(wr_data[2]),
    .pg2_rq_valid(rq_valid[2]), .pg2_rq_ready(1'b1), .pg2_rq_page(rq_page[2]),
    .pg2_rq_beat(rq_beat[2]), .pg2_rq_count(rq_count[2]),
    .pg2_rd_valid(rd_valid[2]), .pg2_rd_ready(rd_ready[2]), .pg2_rd_data(256'd0),
    .pg3_wr_valid(wr_valid[3]), .pg3_wr_ready(1'b1), .pg3_wr_page(wr_page[3]),
    .pg3_wr_beat(wr_beat[3]), .pg3_wr_data(wr_data[3]),
    .pg3_rq_valid(rq_valid[3]), .pg3_rq_ready(1'b1), .pg3_rq_page(rq_page[3]),
    .pg3_rq_beat(rq_beat[3]), .pg3_rq_count(rq_count[3]),
    .pg3_rd_valid(rd_valid[3]), .pg3_rd_ready(rd_ready[3]), .pg3_rd_data(256'd0),
    .rm_req_valid(rm_req_valid), .rm_req_ready(1'b1), .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid), .rm_rsp_ready(rm_rsp_ready), .rm_rsp_data(64'd0),
    .clk_dram_ch0(clk_dram_ch[0]), .clk_dram_ch1(clk_dram_ch[1]), .clk_dram_ch2(clk_dram_ch[2]),
    .clk_dram_ch3(clk_dram_ch[3]), .clk_dram_rm(clk_dram_rm),
    .clk_core(clk_core), .rst_core_n(rst_core_n), .rst_dram_n(rst_dram_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(42'd0), .scan_out(scan_out)
  );

  // DRAM channels: every requested beat is returned as zeros, in order
  for (genvar lane = 0; lane < 4; lane++) begin : g_channel
    int owed = 0;

    always @(posedge clk_dram_ch[lane]) begin
      int next;
      next = owed;
      if (rd_valid[lane] && rd_ready[lane])
        next--;
      if (rq_valid[lane])
        next += rq_count[lane];
      owed <= next;
      rd_valid[lane] <= next > 0;
    end
  end

  // backing store: every fetch is answered with a never-written entry
  int fetches_owed = 0;
  bit writeback_data = 1'b0;

  always @(posedge clk_dram_rm) begin
    int next;
    next = fetches_owed;
    if (rm_rsp_valid && rm_rsp_ready)
      next--;
    if (rm_req_valid) begin
      if (!writeback_data && rm_req_data[63:60] == RM_FETCH)
        next++;
      writeback_data <= !writeback_data && rm_req_data[63:60] == RM_WRITEBACK;
    end
    fetches_owed <= next;
    rm_rsp_valid <= next > 0;
  end

  // lookups at the remap's lk_ port against mappings at each lane's mp_ port, sampled mid-cycle
  int cycle = 0;
  int limit;
  localparam int PENDING = 64;
  int accepted [4][PENDING];
  int head [4];
  int tail [4];
  logic [1:0] lookup_lane;
  int histogram [HISTOGRAM];
  int lookups = 0;
  int loaded = 0;
  int mappings = 0;
  int latency_max = 0;
  int misses = 0;
  int updates_inside = 0;
  int stray = 0;
  int lost = 0;
  int late = 0;
  bit measuring = 1'b0;
  logic [3:0] lane_mp_valid;
  logic [3:0] remap_up_taken;

  assign lane_mp_valid = {dut.u_lane3.mp_valid, dut.u_lane2.mp_valid, dut.u_lane1.mp_valid,
                          dut.u_lane0.mp_valid};
  assign remap_up_taken = {dut.u_remap.up3_valid && dut.u_remap.up3_ready,
                           dut.u_remap.up2_valid && dut.u_remap.up2_ready,
                           dut.u_remap.up1_valid && dut.u_remap.up1_ready,
                           dut.u_remap.up0_valid && dut.u_remap.up0_ready};

  always @(negedge clk_core) begin
    cycle++;
    if (rst_core_n) begin
      updates_inside += $countones(remap_up_taken) - (dut.u_remap.ack_valid ? 1 : 0);
      if (measuring && dut.u_remap.ev_miss)
        misses++;
      if (dut.u_remap.lk_valid && dut.u_remap.lk_ready && measuring) begin
        lookup_lane = dut.u_remap.lk_addr[1:0];
        accepted[lookup_lane][tail[lookup_lane] % PENDING] = cycle;
        tail[lookup_lane]++;
        lookups++;
        if (updates_inside > 0)
          loaded++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_mp_valid[lane] && head[lane] != tail[lane]) begin
          int latency;
          latency = cycle - accepted[lane][head[lane] % PENDING];
          head[lane]++;
          mappings++;
          histogram[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > limit && late < 5) begin
            $display("late hit: lane %0d, accepted in cycle %0d, %0d cycles", lane, cycle - latency, latency);
            late++;
          end
        end else if (lane_mp_valid[lane] && measuring) begin
          stray++;
        end
        if (head[lane] != tail[lane] && cycle - accepted[lane][head[lane] % PENDING] > MAPPING_TIMEOUT) begin
          lost++;
          head[lane]++;
        end
      end
    end
  end

  task automatic host(input logic [1:0] op, input logic [31:0] addr, input logic [511:0] data);
    @(negedge clk_core);
    hw_valid = 1'b1;
    hw_op = op;
    hw_addr = addr;
    hw_data = data;
    while (!hw_ready)
      @(negedge clk_core);
    @(posedge clk_core);
    #0.1;
    hw_valid = 1'b0;
  endtask

  // a repeated word, stored as 68 bits, so that pages seal only now and then
  function automatic logic [511:0] line_of(int addr, int version);
    return {8{addr[31:0], version[31:0]}};
  endfunction

  int reads;
  int seed;
  int written [RESIDENT_LINES];

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 7;
    if (!$value$plusargs("reads=%d", reads))
      reads = 2000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // both resets asserted after a few idle cycles, so that the divider's joint-reset clear is known
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    repeat (64) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_dram_n = 1'b1;

    // free pages, then every way of every set written once
    for (int page = 0; page < PAGES_PER_LANE; page++)
      for (int lane = 0; lane < 4; lane++)
        host(OP_CFG_WRITE, 32'(CFG_FREE_PAGE0) + 32'(lane), 512'(1000 * (lane + 1) + page));
    for (int addr = 0; addr < RESIDENT_LINES; addr++) begin
      host(OP_WRITE, 32'(addr), line_of(addr, 0));
      written[addr] = 1;
    end
    repeat (100) @(negedge clk_core);

    // reads of the lower half hit while rewrites of the upper half keep updates queued
    measuring = 1'b1;
    void'($urandom(seed));
    for (int n = 0; n < reads; n++) begin
      int addr;
      addr = $urandom % (RESIDENT_LINES / 2);
      host(OP_READ, 32'(addr), '0);
      addr = RESIDENT_LINES / 2 + $urandom % (RESIDENT_LINES / 2);
      written[addr]++;
      host(OP_WRITE, 32'(addr), line_of(addr, written[addr]));
    end
    repeat (MAPPING_TIMEOUT + 10) @(negedge clk_core);
    measuring = 1'b0;

    for (int latency = 0; latency < HISTOGRAM; latency++)
      if (histogram[latency] > 0)
        $display("remap_hit_cycles %0d: %0d", latency, histogram[latency]);
    $display("lookups %0d, mappings %0d, with updates inside the remap %0d, misses %0d", lookups, mappings,
             loaded, misses);
    $display("FIGURE remap_hit_cycles_max %0d", latency_max);

    if (lookups < reads)
      $display("CHECK FAIL: %0d of %0d reads reached lk_", lookups, reads);
    else if (lost > 0 || stray > 0 || mappings != lookups)
      $display("CHECK FAIL: lookups and mappings do not pair up (%0d lost, %0d without a lookup)", lost, stray);
    else if (misses > 0)
      $display("CHECK FAIL: %0d lookups missed, so hits are not measured alone", misses);
    else if (loaded < lookups / 4)
      $display("CHECK FAIL: only %0d of %0d lookups met updates inside the remap", loaded, lookups);
    else if (latency_max > limit)
      $display("CHECK FAIL: remap hit took %0d cycles, limit %0d", latency_max, limit);
    else
      $display("CHECK PASS: %0d hits, at most %0d cycles from lk_ to the lane's mp_, limit %0d", lookups,
               latency_max, limit);
    $finish;
  end

endmodule
