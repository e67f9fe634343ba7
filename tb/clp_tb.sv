`timescale 1ns/1ps
module clp_tb;

  import clp_pkg::*;
  import clp_ref_pkg::*;

  // figures of the interface specification
  localparam int CORE_RESET_ACTS_CYCLES = 10;
  localparam int DRAM_RESET_ACTS_CYCLES = 20;
  localparam int CORE_RESET_MIN_CYCLES = 12;
  localparam int DRAM_RESET_MIN_CYCLES = 24;
  localparam int JOINT_RESET_MIN_CYCLES = 26;
  localparam int FIRST_READY_CYCLES = 10 + 256;
  localparam int DRAM_FIRST_RISE_EDGE = 5;
  localparam int MAPPING_CREDITS = 12;

  // outcomes that the specification does not fix yet, checked as set here
  localparam int FIRST_READY_SLACK = 4;
  localparam int ABORT_WINDOW_CYCLES = 64;
  localparam int DIVIDER_SETTLE_CYCLES = 8;
  localparam int DRAM_CLOCK_GAP_LIMIT = 4;
  localparam bit PUSH_SERVES_ONLY_LATER_LINES = 0;
  localparam bit SEAL_WITHOUT_PAGE = 1;
  localparam bit WRITES_COUNT_POISONED = 1;

  // bench limits
  localparam int STALL_LIMIT = 6000;
  localparam int ERROR_LIMIT = 40;
  localparam int IN_FLIGHT_DISTANCE = 192;

  // ports of the design
  logic hw_valid;
  logic hw_ready;
  logic [1:0] hw_op;
  logic [ADDR_BITS-1:0] hw_addr;
  logic [LINE_BITS-1:0] hw_data;
  logic hr_valid;
  logic hr_ready;
  logic [1:0] hr_status;
  logic [LINE_BITS-1:0] hr_data;

  logic pg0_wr_valid, pg0_wr_ready, pg0_rq_valid, pg0_rq_ready, pg0_rd_valid, pg0_rd_ready;
  logic pg1_wr_valid, pg1_wr_ready, pg1_rq_valid, pg1_rq_ready, pg1_rd_valid, pg1_rd_ready;
  logic pg2_wr_valid, pg2_wr_ready, pg2_rq_valid, pg2_rq_ready, pg2_rd_valid, pg2_rd_ready;
  logic pg3_wr_valid, pg3_wr_ready, pg3_rq_valid, pg3_rq_ready, pg3_rd_valid, pg3_rd_ready;
  logic [PAGE_BITS-1:0] pg0_wr_page, pg1_wr_page, pg2_wr_page, pg3_wr_page;
  logic [PAGE_BITS-1:0] pg0_rq_page, pg1_rq_page, pg2_rq_page, pg3_rq_page;
  logic [6:0] pg0_wr_beat, pg1_wr_beat, pg2_wr_beat, pg3_wr_beat;
  logic [6:0] pg0_rq_beat, pg1_rq_beat, pg2_rq_beat, pg3_rq_beat;
  logic [1:0] pg0_rq_count, pg1_rq_count, pg2_rq_count, pg3_rq_count;
  logic [BEAT_BITS-1:0] pg0_wr_data, pg1_wr_data, pg2_wr_data, pg3_wr_data;
  logic [BEAT_BITS-1:0] pg0_rd_data, pg1_rd_data, pg2_rd_data, pg3_rd_data;

  logic rm_req_valid;
  logic rm_req_ready;
  logic [63:0] rm_req_data;
  logic rm_rsp_valid;
  logic rm_rsp_ready;
  logic [63:0] rm_rsp_data;

  logic clk_dram_ch0, clk_dram_ch1, clk_dram_ch2, clk_dram_ch3, clk_dram_rm;
  logic clk_core;
  logic rst_core_n;
  logic rst_dram_n;
  logic scan_en;
  logic test_mode;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  clp_top dut (.*);

  // clock; its edge count and time are kept before the edge, since clk_dram rises in the same step
  real period_ns;
  longint core_edges = 0;
  realtime core_rise = 0;
  realtime clock_high;
  realtime clock_low;

  initial begin
    model = clp_ref_pkg::the_model();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clock_high = realtime'($rtoi(period_ns * 500.0)) / 1000.0;
    clock_low = period_ns - clock_high;
    clp_ref_pkg::drive_skew = period_ns / 8.0;
    clk_core = 0;
    forever begin
      #(clock_low);
      core_edges++;
      core_rise = $realtime;
      clk_core = 1;
      #(clock_high);
      clk_core = 0;
    end
  end

  // DRAM channels and backing store, on the forwarded clocks
  longint dram_requests [LANES];
  longint dram_beats [LANES];
  logic dram_busy [LANES];
  longint store_fetches;
  longint store_writebacks;
  logic store_busy;

  clp_tb_dram #(.LANE(0)) u_channel0 (
    .clk_core(clk_core), .clk_dram(clk_dram_ch0), .rst_dram_n(rst_dram_n),
    .wr_valid(pg0_wr_valid), .wr_ready(pg0_wr_ready), .wr_page(pg0_wr_page), .wr_beat(pg0_wr_beat), .wr_data(pg0_wr_data),
    .rq_valid(pg0_rq_valid), .rq_ready(pg0_rq_ready), .rq_page(pg0_rq_page), .rq_beat(pg0_rq_beat), .rq_count(pg0_rq_count),
    .rd_valid(pg0_rd_valid), .rd_ready(pg0_rd_ready), .rd_data(pg0_rd_data),
    .requests(dram_requests[0]), .beats_written(dram_beats[0]), .busy(dram_busy[0])
  );

  clp_tb_dram #(.LANE(1)) u_channel1 (
    .clk_core(clk_core), .clk_dram(clk_dram_ch1), .rst_dram_n(rst_dram_n),
    .wr_valid(pg1_wr_valid), .wr_ready(pg1_wr_ready), .wr_page(pg1_wr_page), .wr_beat(pg1_wr_beat), .wr_data(pg1_wr_data),
    .rq_valid(pg1_rq_valid), .rq_ready(pg1_rq_ready), .rq_page(pg1_rq_page), .rq_beat(pg1_rq_beat), .rq_count(pg1_rq_count),
    .rd_valid(pg1_rd_valid), .rd_ready(pg1_rd_ready), .rd_data(pg1_rd_data),
    .requests(dram_requests[1]), .beats_written(dram_beats[1]), .busy(dram_busy[1])
  );

  clp_tb_dram #(.LANE(2)) u_channel2 (
    .clk_core(clk_core), .clk_dram(clk_dram_ch2), .rst_dram_n(rst_dram_n),
    .wr_valid(pg2_wr_valid), .wr_ready(pg2_wr_ready), .wr_page(pg2_wr_page), .wr_beat(pg2_wr_beat), .wr_data(pg2_wr_data),
    .rq_valid(pg2_rq_valid), .rq_ready(pg2_rq_ready), .rq_page(pg2_rq_page), .rq_beat(pg2_rq_beat), .rq_count(pg2_rq_count),
    .rd_valid(pg2_rd_valid), .rd_ready(pg2_rd_ready), .rd_data(pg2_rd_data),
    .requests(dram_requests[2]), .beats_written(dram_beats[2]), .busy(dram_busy[2])
  );

  clp_tb_dram #(.LANE(3)) u_channel3 (
    .clk_core(clk_core), .clk_dram(clk_dram_ch3), .rst_dram_n(rst_dram_n),
    .wr_valid(pg3_wr_valid), .wr_ready(pg3_wr_ready), .wr_page(pg3_wr_page), .wr_beat(pg3_wr_beat), .wr_data(pg3_wr_data),
    .rq_valid(pg3_rq_valid), .rq_ready(pg3_rq_ready), .rq_page(pg3_rq_page), .rq_beat(pg3_rq_beat), .rq_count(pg3_rq_count),
    .rd_valid(pg3_rd_valid), .rd_ready(pg3_rd_ready), .rd_data(pg3_rd_data),
    .requests(dram_requests[3]), .beats_written(dram_beats[3]), .busy(dram_busy[3])
  );

  clp_tb_store u_store (
    .clk_core(clk_core), .clk_dram(clk_dram_rm), .rst_dram_n(rst_dram_n),
    .req_valid(rm_req_valid), .req_ready(rm_req_ready), .req_data(rm_req_data),
    .rsp_valid(rm_rsp_valid), .rsp_ready(rm_rsp_ready), .rsp_data(rm_rsp_data),
    .fetches(store_fetches), .writebacks(store_writebacks), .busy(store_busy)
  );

  // run state
  clp_ref_model model = clp_ref_pkg::the_model();
  string test_name;
  longint cycle = 0;
  longint max_cycles;
  int seed;

  typedef struct {
    logic [1:0] op;
    logic [31:0] addr;
    line_t data;
    bit counted;
    bit exact;
    logic [63:0] value;
    logic [63:0] mask;
  } host_op_t;

  host_op_t host_queue [$];
  clp_ref_expect expected [$];
  int gap_pct = 0;
  int stall_pct = 0;
  bit host_pause = 0;
  bit hr_hold = 0;
  bit randomize_ignored = 0;
  int pushes_queued [LANES];
  bit starved [LANES];
  logic [31:0] last_written [LANES] = '{default: 32'hffff_ffff};

  // measured window
  longint window_ops = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint host_write_count = 0;
  longint host_read_count = 0;

  // reset state
  int core_low = 0;
  int dram_low = 0;
  longint core_release_cycle = -1;
  longint dram_release_cycle = -1;
  longint joint_release_cycle = -1;
  longint joint_low_cycle = -1;
  bit sweep_pending = 0;
  longint core_assert_cycle = -1;
  longint dram_assert_cycle = -1;
  bit core_touched = 0;
  bit clocks_checked = 0;
  longint last_ready_wait = 0;

  always @(posedge clk_core) begin
    cycle++;
    model.cycle = cycle;
    core_low = rst_core_n ? 0 : core_low + 1;
    dram_low = rst_dram_n ? 0 : dram_low + 1;
    if (!rst_core_n && !rst_dram_n)
      joint_low_cycle = cycle;

    // the first edge that samples a release after a joint reset is edge 1 of the divider's phase
    if (!rst_core_n && !rst_dram_n)
      joint_active = 1;
    else if (joint_active) begin
      joint_active = 0;
      phase_edge_one = cycle;
    end
    if (phase_edge_one >= 0 && cycle > phase_edge_one + DRAM_FIRST_RISE_EDGE)
      model.fail("clk_dram did not rise at its edge after a joint reset");
    if (core_low >= CORE_RESET_ACTS_CYCLES || dram_low >= DRAM_RESET_ACTS_CYCLES)
      clocks_checked = 1;

    // a drain under way until the DRAM reset has left the logic starts again from beat 0
    if (rst_dram_n && dram_release_cycle >= 0 && cycle == dram_release_cycle + DRAM_RESET_ACTS_CYCLES)
      model.dram_reset();

    // a released core reset still reaches the logic late: until then responses may come and operations may be lost
    if (rst_core_n && model.core_limbo && cycle >= core_release_cycle + CORE_RESET_ACTS_CYCLES) begin
      expected.delete();
      model.core_limbo = 0;
    end

    // a core reset may withdraw a DRAM-side transfer that its logic fed
    model.core_window = !rst_core_n || (core_release_cycle >= 0 && cycle - core_release_cycle <= CORE_RESET_ACTS_CYCLES);
    model.dram_window = !rst_dram_n || (dram_release_cycle >= 0 && cycle - dram_release_cycle <= DRAM_RESET_ACTS_CYCLES);
    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish_run();
    end
    if (model.errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", model.errors);
      $finish;
    end
  end

  // forwarded clocks: every rising edge of clk_dram falls on a rising edge of clk_core
  longint phase_edge_one = -1;
  bit joint_active = 0;

  longint last_dram_rise = -1;

  task automatic check_dram_edge(int index);
    if (clocks_checked && (clk_core !== 1'b1 || $realtime != core_rise))
      model.fail($sformatf("forwarded clock %0d rose at %0t, away from a clk_core rising edge", index, $realtime));
    if (index == 0) begin
      if (clocks_checked && core_edges - joint_low_cycle > DIVIDER_SETTLE_CYCLES && last_dram_rise >= 0 && core_edges - last_dram_rise != 2)
        model.fail($sformatf("clk_dram rose %0d clk_core cycles after its last rise", core_edges - last_dram_rise));
      // the divider runs until its clear, so one rise may come at edge 1, 2 or 3 before the phase is fixed
      if (phase_edge_one >= 0 && core_edges >= phase_edge_one + DRAM_FIRST_RISE_EDGE - 2) begin
        if (core_edges != phase_edge_one + DRAM_FIRST_RISE_EDGE - 1)
          model.fail($sformatf("after a joint reset clk_dram rose at edge %0d, not at edge %0d", core_edges - phase_edge_one + 1,
                               DRAM_FIRST_RISE_EDGE));
        phase_edge_one = -1;
      end
      last_dram_rise = core_edges;
    end
  endtask

  always @(posedge clk_dram_ch0) check_dram_edge(0);
  always @(posedge clk_dram_ch1) check_dram_edge(1);
  always @(posedge clk_dram_ch2) check_dram_edge(2);
  always @(posedge clk_dram_ch3) check_dram_edge(3);
  always @(posedge clk_dram_rm) check_dram_edge(4);

  // the forwarded clocks are one clock, and it keeps running
  always @(clk_core) begin
    if (clocks_checked) begin
      if (!(clk_dram_ch0 === clk_dram_ch1 && clk_dram_ch0 === clk_dram_ch2 && clk_dram_ch0 === clk_dram_ch3
            && clk_dram_ch0 === clk_dram_rm))
        model.fail("forwarded clocks differ");
      if (clk_core && last_dram_rise >= 0
          && cycle - last_dram_rise > ((cycle - joint_low_cycle > DIVIDER_SETTLE_CYCLES) ? 2 : DRAM_CLOCK_GAP_LIMIT))
        model.fail($sformatf("clk_dram has not risen for %0d clk_core cycles", cycle - last_dram_rise));
    end
  end

  // ports held quiet while their domain is in reset
  always @(negedge clk_core) begin
    if (core_low >= CORE_RESET_ACTS_CYCLES && (hw_ready !== 1'b0 || hr_valid !== 1'b0))
      model.fail($sformatf("%0d cycles into rst_core_n: hw_ready %0d hr_valid %0d", core_low, hw_ready, hr_valid));
    if (dram_low >= DRAM_RESET_ACTS_CYCLES
        && ({pg0_wr_valid, pg0_rq_valid, pg0_rd_ready, pg1_wr_valid, pg1_rq_valid, pg1_rd_ready,
             pg2_wr_valid, pg2_rq_valid, pg2_rd_ready, pg3_wr_valid, pg3_rq_valid, pg3_rd_ready,
             rm_req_valid, rm_rsp_ready} !== '0))
      model.fail($sformatf("%0d cycles into rst_dram_n: pgN_wr_valid %b pgN_rq_valid %b pgN_rd_ready %b rm_req_valid %0d rm_rsp_ready %0d",
                           dram_low, {pg3_wr_valid, pg2_wr_valid, pg1_wr_valid, pg0_wr_valid},
                           {pg3_rq_valid, pg2_rq_valid, pg1_rq_valid, pg0_rq_valid},
                           {pg3_rd_ready, pg2_rd_ready, pg1_rd_ready, pg0_rd_ready}, rm_req_valid, rm_rsp_ready));
    if (rst_core_n && sweep_pending && cycle == core_assert_cycle + CORE_RESET_ACTS_CYCLES && hw_ready !== 1'b0)
      model.fail($sformatf("hw_ready still high %0d cycles after rst_core_n fell", CORE_RESET_ACTS_CYCLES));
    if (rst_core_n && sweep_pending && cycle > core_assert_cycle + CORE_RESET_ACTS_CYCLES) begin
      if (hw_ready === 1'b1) begin
        last_ready_wait = cycle - core_release_cycle;
        sweep_pending = 0;
        if (last_ready_wait < FIRST_READY_CYCLES)
          model.fail($sformatf("hw_ready rose %0d cycles after rst_core_n, before the tag sweep could end", last_ready_wait));
        if (last_ready_wait > FIRST_READY_CYCLES + FIRST_READY_SLACK)
          model.fail($sformatf("hw_ready rose only %0d cycles after rst_core_n", last_ready_wait));
      end else if (cycle - core_release_cycle > FIRST_READY_CYCLES + FIRST_READY_SLACK) begin
        model.fail($sformatf("hw_ready still low %0d cycles after rst_core_n", cycle - core_release_cycle));
        sweep_pending = 0;
      end
    end
  end

  // host side: sample before the edge, act after it
  logic seen_hw_fire;
  logic seen_hr_fire;
  logic [1:0] seen_hr_status;
  line_t seen_hr_data;
  logic hr_held = 0;
  logic [1:0] held_status;
  line_t held_data;
  int idle_cycles = 0;

  initial begin
    hw_valid = 0;
    hw_op = '0;
    hw_addr = '0;
    hw_data = '0;
    hr_ready = 0;
    forever begin
      @(negedge clk_core);
      seen_hw_fire = hw_valid && hw_ready;
      seen_hr_fire = hr_valid && hr_ready;
      seen_hr_status = hr_status;
      seen_hr_data = hr_data;
      if (hr_held && !core_touched && !(hr_valid === 1'b1 && hr_status == held_status && hr_data == held_data))
        model.fail("hr_ dropped or changed a response before it was accepted");
      hr_held = hr_valid && !hr_ready;
      held_status = hr_status;
      held_data = hr_data;
      core_touched = !rst_core_n;

      @(posedge clk_core);
      #(clp_ref_pkg::drive_skew);
      if (seen_hw_fire) begin
        accept(host_queue.pop_front());
        hw_valid = 0;
      end
      // before a core reset has reached the read hub, what it sends belongs to no request
      if (seen_hr_fire && !(model.core_limbo && expected.size() == 0))
        check_response(seen_hr_status, seen_hr_data);
      if (rst_dram_n && model.dram_limbo && cycle > dram_release_cycle + DRAM_RESET_ACTS_CYCLES + ABORT_WINDOW_CYCLES)
        model.dram_limbo = 0;

      // progress watchdog
      if ((hw_valid || expected.size() != 0) && !seen_hw_fire && !seen_hr_fire)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles > STALL_LIMIT && rst_core_n && rst_dram_n) begin
        model.fail($sformatf("no progress for %0d cycles: %0d operations waiting, %0d responses due (hw_valid %0d hw_ready %0d)",
                             STALL_LIMIT, host_queue.size(), expected.size(), hw_valid, hw_ready));
        finish_run();
      end

      // next operation
      if (!hw_valid && host_queue.size() != 0 && !host_pause && !model.chance(gap_pct)) begin
        hw_valid = 1;
        hw_op = host_queue[0].op;
        hw_addr = host_queue[0].addr;
        hw_data = host_queue[0].data;
      end
      hr_ready = !hr_hold && !model.chance(stall_pct);
    end
  end

  task automatic accept(host_op_t op);
    if (model.trace)
      $display("trace %0d: hw_ op %0d addr %08h data %016h", cycle, op.op, op.addr, op.data[63:0]);
    if (op.counted) begin
      window_ops++;
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
    end
    case (op.op)
      OP_WRITE: begin
        host_write_count++;
        void'(model.host_write(op.addr, op.data));
      end
      OP_READ: begin
        host_read_count++;
        expected.push_back(model.host_read(op.addr));
        mark_flush();
      end
      OP_CFG_WRITE: begin
        if (op.addr[7:2] == 6'(CFG_FREE_PAGE0 >> 2))
          pushes_queued[op.addr[1:0]]--;
        model.config_write(op.addr[7:0], op.data[63:0]);
      end
      default: begin
        expected.push_back(model.config_read(op.addr[7:0]));
        if (op.exact && !expected[$].any) begin
          expected[$].ranged = 0;
          expected[$].data = line_t'(op.value);
          expected[$].mask = op.mask;
        end
        mark_flush();
      end
    endcase
  endtask

  // the first response after a flush comes once the flush has ended
  bit flush_marked = 0;

  task automatic mark_flush();
    if (model.flush_pending && !flush_marked && !model.core_limbo) begin
      expected[$].after_flush = 1;
      flush_marked = 1;
    end
  endtask

  function automatic int first_word_difference(line_t a, line_t b);
    for (int i = 0; i < 8; i++)
      if (a[64*i +: 64] != b[64*i +: 64])
        return i;
    return -1;
  endfunction

  task automatic check_response(logic [1:0] status, line_t data);
    clp_ref_expect expect_item;
    logic [63:0] value;
    if (expected.size() == 0) begin
      model.fail($sformatf("response with status %0d and no request (data word 0 %016h, %0d cycles after rst_core_n)", status,
                           data[63:0], cycle - core_release_cycle));
      return;
    end
    expect_item = expected.pop_front();
    if (expect_item.after_flush && model.flush_pending) begin
      model.flush_check();
      flush_marked = 0;
    end
    if (expect_item.any)
      return;
    if (expect_item.config_read) begin
      value = data[63:0];
      if (status != ST_OK || data[LINE_BITS-1:64] != '0)
        model.fail($sformatf("%s: status %0d or bits above 63 set", expect_item.what, status));
      else if (expect_item.ranged && (longint'(value) < expect_item.low || longint'(value) > expect_item.high))
        model.fail($sformatf("%s gave %0d, expected %0d to %0d", expect_item.what, value, expect_item.low, expect_item.high));
      else if (!expect_item.ranged && ((value ^ expect_item.data[63:0]) & expect_item.mask) != 0)
        model.fail($sformatf("%s gave %016h, expected %016h under mask %016h", expect_item.what, value,
                             expect_item.data[63:0], expect_item.mask));
      return;
    end
    if (expect_item.abort_ok && status == ST_ABORTED && data == '0)
      return;
    if (status != expect_item.status)
      model.fail($sformatf("%s: status %0d, expected %0d", expect_item.what, status, expect_item.status));
    else if (data != expect_item.data) begin
      int word;
      word = first_word_difference(data, expect_item.data);
      model.fail($sformatf("%s: word %0d is %016h, expected %016h", expect_item.what, word, data[64*word +: 64],
                           expect_item.data[64*word +: 64]));
    end
  endtask

  // stimulus

  function automatic line_t filler();
    return randomize_ignored ? model.random_line() : '0;
  endfunction

  task automatic send(logic [1:0] op, logic [31:0] addr, line_t data, bit counted = 0);
    host_op_t item;
    item.op = op;
    item.addr = addr;
    item.data = data;
    item.counted = counted;
    item.exact = 0;
    item.value = '0;
    item.mask = '0;
    host_queue.push_back(item);
    if (op == OP_WRITE)
      last_written[addr[1:0]] = addr;
  endtask

  task automatic write_line(logic [31:0] addr, line_t data, bit counted = 0);
    send(OP_WRITE, addr, data, counted);
  endtask

  task automatic read_line(logic [31:0] addr, bit counted = 0);
    send(OP_READ, addr, filler(), counted);
  endtask

  task automatic config_write(logic [7:0] address, logic [63:0] value);
    line_t data;
    logic [31:0] addr;
    data = filler();
    data[63:0] = value;
    addr = randomize_ignored ? 32'(model.next64()) : '0;
    addr[7:0] = address;
    send(OP_CFG_WRITE, addr, data);
  endtask

  task automatic config_read(logic [7:0] address);
    logic [31:0] addr;
    addr = randomize_ignored ? 32'(model.next64()) : '0;
    addr[7:0] = address;
    send(OP_CFG_READ, addr, filler());
  endtask

  // a register read whose value the run knows exactly, under a mask
  task automatic config_read_exact(logic [7:0] address, logic [63:0] value, logic [63:0] mask = '1);
    config_read(address);
    host_queue[$].exact = 1;
    host_queue[$].value = value;
    host_queue[$].mask = mask;
  endtask

  task automatic push_pages(int lane, int count);
    logic [63:0] value;
    // which lines a push serves is not fixed while earlier lines of the lane are still on their way, so a read of
    // the lane's last written line, which waits for that write's update, settles them first
    if (!PUSH_SERVES_ONLY_LATER_LINES && count > 0 && model.lanes[lane].available + pushes_queued[lane] == 0) begin
      if (last_written[lane] != 32'hffff_ffff)
        read_line(last_written[lane]);
      wait_idle(8);
    end
    for (int i = 0; i < count; i++) begin
      value = randomize_ignored ? model.next64() : 64'd0;
      value[23:0] = 24'(model.new_page_number());
      config_write(8'(CFG_FREE_PAGE0 + lane), value);
      pushes_queued[lane]++;
    end
  endtask

  // keep every lane's list between low and high, counting pushes still queued
  task automatic keep_pages(int low, int high);
    for (int l = 0; l < LANES; l++)
      if (!starved[l] && model.lanes[l].available + pushes_queued[l] < low)
        push_pages(l, high - model.lanes[l].available - pushes_queued[l]);
  endtask

  // a stored line whose page has been written to DRAM in full, so that a read of it goes to DRAM
  function automatic bit in_dram(logic [31:0] addr);
    clp_ref_line line;
    if (!model.current.exists(addr) || model.unknown.exists(addr) || model.ecc_fatal.exists(addr))
      return 0;
    line = model.current[addr];
    return !line.poison && !line.corrupt && line.page != null && line.page.drained && !line.page.abandoned;
  endfunction

  function automatic void pick_lines(int lane, logic [31:0] base, int span, int count, ref logic [31:0] picked [$]);
    int first;
    logic [31:0] addr;
    picked.delete();
    first = model.below(span);
    for (int i = 0; i < span && picked.size() < count; i++) begin
      addr = base + 32'(4 * ((first + i) % span) + lane);
      if (in_dram(addr))
        picked.push_back(addr);
    end
    if (picked.size() < count)
      model.fail($sformatf("only %0d lines of lane %0d found in DRAM", picked.size(), lane));
  endfunction

  // wait until a lane's page-read requests reach the given total, and then it sends none and takes no beat for
  // 64 cycles
  task automatic wait_lane_settled(int lane, longint total);
    longint requests;
    longint beats;
    longint since;
    requests = -1;
    beats = -1;
    since = cycle;
    while (cycle - since < 64 || (dram_requests[lane] < total && cycle - since < 1000)) begin
      @(posedge clk_core);
      if (dram_requests[lane] != requests || model.beats_taken[lane] != beats) begin
        requests = dram_requests[lane];
        beats = model.beats_taken[lane];
        since = cycle;
      end
    end
  endtask

  // with a lane's page reads accepted but never answered, exactly MAPPING_CREDITS requests go out before hw_ stops
  task automatic credit_check(int lane, logic [31:0] base, int span);
    logic [31:0] picked [$];
    longint requests;
    wait_idle(8);
    pick_lines(lane, base, span, MAPPING_CREDITS + 4, picked);
    model.rd_hold[lane] = 1;
    requests = dram_requests[lane];
    foreach (picked[k])
      read_line(picked[k]);
    wait_lane_settled(lane, requests + MAPPING_CREDITS);
    @(negedge clk_core);
    $display("FIGURE lane%0d_reads_held_by_credit %0d", lane, dram_requests[lane] - requests);
    if (dram_requests[lane] - requests != MAPPING_CREDITS)
      model.fail($sformatf("lane %0d sent %0d page-read requests with none answered, not %0d", lane,
                           dram_requests[lane] - requests, MAPPING_CREDITS));
    if (!(hw_valid && !hw_ready))
      model.fail($sformatf("hw_ took every read of lane %0d while its reads were unanswered", lane));
    model.rd_hold[lane] = 0;
    wait_idle(8);
  endtask

  // rst_dram_n while reads of one lane wait behind a stalled hr_: a read whose last beat was taken on pgN_rd_
  // returns its line, every later one ABORTED
  task automatic dram_reset_reads(int lane, logic [31:0] base, int span);
    logic [31:0] picked [$];
    clp_ref_expect reads [$];
    longint requests;
    longint beats;
    int total;
    int received;
    wait_idle(8);
    pick_lines(lane, base, span, MAPPING_CREDITS, picked);
    model.request_counts[lane].delete();
    requests = dram_requests[lane];
    beats = model.beats_taken[lane];
    hr_hold = 1;
    foreach (picked[k])
      read_line(picked[k]);
    wait_sent();
    wait_lane_settled(lane, requests + picked.size());
    if (expected.size() != picked.size() || model.request_counts[lane].size() != picked.size())
      model.fail($sformatf("lane %0d: %0d reads accepted and %0d page reads sent for %0d lines", lane, expected.size(),
                           model.request_counts[lane].size(), picked.size()));
    foreach (expected[k])
      reads.push_back(expected[k]);

    // lines whose beats were all taken before the reset
    total = 0;
    received = 0;
    for (int k = 0; k < model.request_counts[lane].size(); k++) begin
      total += model.request_counts[lane][k];
      if (total > model.beats_taken[lane] - beats)
        break;
      received++;
    end
    $display("FIGURE lane%0d_lines_received_before_dram_reset %0d", lane, received);
    reset_pulse(0, 1, 0, DRAM_RESET_MIN_CYCLES + 8, clp_ref_pkg::drive_skew * 3);
    foreach (reads[k]) begin
      reads[k].abort_ok = 0;
      if (k >= received) begin
        reads[k].status = ST_ABORTED;
        reads[k].data = '0;
      end
    end
    wait_cycles(DRAM_RESET_ACTS_CYCLES);
    hr_hold = 0;
    wait_idle(8);
  endtask

  // wait for a write-back to stand on rm_ while the backing store takes nothing
  task automatic wait_writeback_offered();
    for (int c = 0; c < 3000; c++) begin
      @(negedge clk_core);
      if (rm_req_valid === 1'b1 && rm_req_data[63:60] == RM_WRITEBACK)
        return;
    end
    model.fail("no write-back reached rm_ while the backing store was held");
  endtask

  // drop what waits, except an operation already offered on hw_
  task automatic drop_queue();
    while (host_queue.size() > (hw_valid ? 1 : 0))
      void'(host_queue.pop_back());
    for (int l = 0; l < LANES; l++)
      pushes_queued[l] = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent();
    while (host_queue.size() != 0 || hw_valid)
      @(posedge clk_core);
  endtask

  task automatic wait_idle(int extra = 64);
    longint since;
    wait_sent();
    since = cycle;
    while (expected.size() != 0 || store_busy || dram_busy[0] || dram_busy[1] || dram_busy[2] || dram_busy[3]) begin
      @(posedge clk_core);
      if (cycle - since > STALL_LIMIT) begin
        model.fail($sformatf("still busy after %0d cycles: %0d responses due, channels busy %b, backing store busy %0d (pgN_rd_ready %b, rm_rsp_ready %0d)",
                             STALL_LIMIT, expected.size(), {dram_busy[3], dram_busy[2], dram_busy[1], dram_busy[0]}, store_busy,
                             {pg3_rd_ready, pg2_rd_ready, pg1_rd_ready, pg0_rd_ready}, rm_rsp_ready));
        finish_run();
      end
    end
    wait_cycles(extra);
  endtask

  // counters are exact after the traffic has settled
  task automatic read_counters();
    wait_idle(256);
    model.quiet = 1;
    for (int r = 0; r < 8; r++)
      config_read(8'(CFG_CNT_WRITES + r));
    config_read(CFG_STATUS);
    for (int l = 0; l < LANES; l++)
      config_read(8'(CFG_FREE_PAGE0 + l));
    wait_idle();
  endtask

  task automatic flush();
    config_write(CFG_FLUSH, 64'd1);
    config_read(CFG_FLUSH);
    config_read(CFG_STATUS);
    wait_idle();
  endtask

  // resets, asserted and released away from the clock edges as asynchronous inputs
  task automatic reset_assert(bit core, bit dram);
    if (core) begin
      rst_core_n = 0;
      core_assert_cycle = cycle;
      flush_marked = 0;
      core_touched = 1;
      model.core_reset();
      model.core_limbo = 1;
      for (int l = 0; l < LANES; l++)
        pushes_queued[l] = 0;
    end
    if (dram) begin
      rst_dram_n = 0;
      dram_assert_cycle = cycle;
      model.dram_reset();
      model.dram_limbo = 1;
      foreach (expected[i])
        expected[i].abort_ok = 1;
    end
  endtask

  task automatic reset_release(bit core, bit dram);
    if (core) begin
      rst_core_n = 1;
      core_release_cycle = cycle;
      sweep_pending = 1;
    end
    if (dram) begin
      rst_dram_n = 1;
      dram_release_cycle = cycle;
      model.dram_reset();
    end
    if (core && dram)
      joint_release_cycle = cycle;
  endtask

  task automatic reset_pulse(bit core, bit dram, int core_cycles, int dram_cycles, realtime offset);
    int longest;
    longest = (core && dram) ? ((core_cycles > dram_cycles) ? core_cycles : dram_cycles) : (core ? core_cycles : dram_cycles);
    @(posedge clk_core);
    #(offset);
    reset_assert(core, dram);
    for (int c = 1; c <= longest; c++) begin
      @(posedge clk_core);
      #(offset);
      if (core && c == core_cycles)
        reset_release(1, 0);
      if (dram && c == dram_cycles)
        reset_release(0, 1);
    end
    if (core && dram)
      joint_release_cycle = cycle;
  endtask

  // wait out the tag sweep with an operation waiting, so that it enters in the first ready cycle
  task automatic after_core_reset(int pages);
    for (int l = 0; l < LANES; l++)
      push_pages(l, pages);
    wait_sent();
  endtask

  // data mixes

  // mix-a, in percent of written lines: zero 10, repeated word 10, b8d1 20, b4d1 15, b8d2 15, b4d2 10, b8d4 10, raw 10
  function automatic line_t mix_line();
    int pick;
    pick = model.below(100);
    if (pick < 10) return model.line_of_code(0);
    if (pick < 20) return model.line_of_code(1);
    if (pick < 40) return model.line_of_code(2);
    if (pick < 55) return model.line_of_code(5);
    if (pick < 70) return model.line_of_code(3);
    if (pick < 80) return model.line_of_code(6);
    if (pick < 90) return model.line_of_code(4);
    return model.line_of_code(CODE_RAW);
  endfunction

  function automatic void print_rate(string name, longint ops, longint first, longint last);
    longint span;
    span = (first < 0) ? 0 : last - first + 1;
    if (span > 0)
      $display("FIGURE %s %0d", name, (ops * 1000) / span);
    else
      $display("FIGURE %s 0", name);
  endfunction

  task automatic start_window();
    window_ops = 0;
    window_first = -1;
    window_last = -1;
  endtask

  // random operations over a set of lines; reads skip lines written in the last few operations when asked
  logic [31:0] recent [$];

  task automatic random_traffic(int count, logic [31:0] base, int span, int read_pct, bit counted, bit avoid_in_flight,
                                int hot_pct = 0, int config_pct = 0);
    logic [31:0] addr;
    bit busy_line;
    for (int n = 0; n < count; n++) begin
      if (config_pct > 0 && model.chance(config_pct)) begin
        random_config();
        continue;
      end
      addr = base + 32'(model.below(span));
      if (hot_pct > 0 && model.chance(hot_pct))
        addr = base + 32'(model.below(16));
      if (model.chance(read_pct)) begin
        if (avoid_in_flight) begin
          for (int tries = 0; tries < 32; tries++) begin
            busy_line = 0;
            foreach (recent[i])
              if (recent[i] == addr)
                busy_line = 1;
            if (!busy_line)
              break;
            addr = base + 32'(model.below(span));
          end
        end
        read_line(addr, counted);
      end else begin
        write_line(addr, mix_line(), counted);
        recent.push_back(addr);
        if (recent.size() > IN_FLIGHT_DISTANCE / 2)
          void'(recent.pop_front());
      end
    end
  endtask

  task automatic random_config();
    int pick;
    pick = model.below(10);
    case (pick)
      0: config_write(CFG_CTRL, {63'd0, model.chance(80) ? 1'b1 : 1'b0});
      1: config_write(CFG_SEAL_RESIDUE, model.next64());
      2: config_write(CFG_LOW_WATER, 64'(model.below(12)));
      3: config_read(CFG_CTRL);
      4: config_read(CFG_SEAL_RESIDUE);
      5: config_read(CFG_LOW_WATER);
      6: config_read(8'(CFG_CNT_WRITES + model.below(8)));
      7: config_read(CFG_STATUS);
      8: config_read(8'(CFG_FREE_PAGE0 + model.below(4)));
      default: config_read(8'(model.below(256)));
    endcase
  endtask

  // the runs

  task automatic start(int core_cycles, int dram_cycles);
    rst_core_n = 0;
    rst_dram_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    model.core_reset();
    model.core_limbo = 1;
    repeat (2) @(negedge clk_core);
    reset_pulse_from_low(core_cycles, dram_cycles);
  endtask

  task automatic reset_pulse_from_low(int core_cycles, int dram_cycles);
    int longest;
    longest = (core_cycles > dram_cycles) ? core_cycles : dram_cycles;
    for (int c = 1; c <= longest; c++) begin
      @(posedge clk_core);
      #(clp_ref_pkg::drive_skew * 2);
      if (c == core_cycles)
        reset_release(1, 0);
      if (c == dram_cycles)
        reset_release(0, 1);
    end
    joint_release_cycle = cycle;
  endtask

  task automatic run_workload();
    logic [31:0] base;
    base = 32'h0004_0000;
    start(32, 32);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 56);
    wait_sent();

    // warm-up: every line of the window once, which fills the remap cache
    for (int i = 0; i < 1024; i++)
      write_line(base + 32'(i), mix_line());
    for (int i = 0; i < 1024; i += 4)
      read_line(base + 32'(i));
    wait_idle();

    // measured window, at most 1,024 resident lines
    start_window();
    recent.delete();
    random_traffic(window_length, base, 1024, 50, 1, 1);
    wait_idle();
    print_rate("lines_per_kcycle", window_ops, window_first, window_last);
    $display("FIGURE words_per_cycle %0d", WORDS_PER_CYCLE);
    $display("FIGURE window_cycles %0d", window_last - window_first + 1);
    read_counters();
    flush();
  endtask

  int window_length = 8192;

  task automatic run_basic();
    logic [31:0] base;
    logic [31:0] addr;
    start(32, 32);

    // reset values, never-written lines, unlisted registers
    config_read(CFG_CTRL);
    config_read(CFG_SEAL_RESIDUE);
    config_read(CFG_FLUSH);
    config_read(CFG_LOW_WATER);
    config_read(CFG_STATUS);
    for (int l = 0; l < LANES; l++)
      config_read(8'(CFG_FREE_PAGE0 + l));
    for (int r = 0; r < 8; r++)
      config_read(8'(CFG_CNT_WRITES + r));
    config_read(8'h09);
    config_read(8'h0f);
    config_read(8'h18);
    config_read(8'hff);
    for (int i = 0; i < 8; i++)
      read_line(32'h1234_5600 + 32'(i));

    // register writes, with the ignored bits random
    randomize_ignored = 1;
    config_write(CFG_SEAL_RESIDUE, 64'hffff_ffff_ffff_ffea);
    config_write(CFG_LOW_WATER, 64'h0000_0000_0000_00ff);
    config_write(CFG_CTRL, 64'hffff_ffff_ffff_fffe);
    config_write(8'h09, 64'h1234);
    config_write(8'h20, 64'h5678);
    config_write(CFG_STATUS, 64'hffff);
    config_write(CFG_CNT_READS, 64'hffff);
    config_read(CFG_SEAL_RESIDUE);
    config_read(CFG_LOW_WATER);
    config_read(CFG_CTRL);
    config_read(8'h09);
    config_read(8'h20);
    config_read(CFG_STATUS);
    config_write(CFG_CTRL, 64'd1);
    config_write(CFG_LOW_WATER, 64'd4);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 24);
    config_read(CFG_STATUS);
    wait_idle();

    // every encoding, its edges, read back from the open page
    base = 32'h0100_0000;
    addr = base;
    for (int code = 0; code <= CODE_RAW; code++) begin
      if (code > 6 && code < CODE_RAW)
        continue;
      for (int k = 0; k < 12; k++) begin
        write_line(addr, (k < 6) ? model.edge_line(code, k) : model.line_of_code(code));
        read_line(addr);
        addr++;
      end
    end
    for (logic [31:0] a = base; a < addr; a++)
      read_line(a);

    // compression disabled, then enabled again
    config_write(CFG_CTRL, 64'd0);
    for (int code = 0; code <= 6; code++) begin
      write_line(addr, model.line_of_code(code));
      read_line(addr);
      addr++;
    end
    config_read(CFG_CTRL);
    config_write(CFG_CTRL, 64'd1);
    wait_idle();

    // read after write and write after read on one line, back to back
    randomize_ignored = 0;
    for (int round = 0; round < 8; round++) begin
      addr = 32'h0200_0000 + 32'(round);
      write_line(addr, mix_line());
      read_line(addr);
      write_line(addr, mix_line());
      read_line(addr);
      read_line(addr);
      write_line(addr, mix_line());
      write_line(addr, mix_line());
      read_line(addr);
    end
    for (int round = 0; round < 8; round++) begin
      addr = 32'h0200_0100 + 32'(round);
      read_line(addr);
      write_line(addr, mix_line());
      read_line(addr);
    end

    // neighbouring lines of all four lanes, one remap set
    for (int group = 0; group < 4; group++) begin
      base = 32'h0000_0400 + 32'(group) * 32'h100;
      for (int l = 0; l < 4; l++)
        write_line(base + 32'(l), mix_line());
      for (int l = 3; l >= 0; l--)
        read_line(base + 32'(l));
    end
    wait_idle();

    // single-lane read stream
    base = 32'h0300_0000;
    for (int i = 0; i < 96; i++)
      write_line(base + 32'(4 * i), mix_line());
    wait_idle();
    for (int i = 0; i < 288; i++)
      read_line(base + 32'(4 * (i % 96)));
    wait_idle();

    seal_boundary();

    read_counters();
    flush();
    for (int i = 0; i < 96; i++)
      read_line(32'h0300_0000 + 32'(4 * i));
    for (int i = 0; i < 100; i++)
      read_line(32'h0100_0000 + 32'(i));
    wait_idle();

    // mapping credits, one lane at a time
    for (int l = 0; l < LANES; l++)
      credit_check(l, 32'h0100_0000, 25);
    read_counters();
  endtask

  // pages filled to exactly 32,768 bits, read while open, draining and in DRAM
  task automatic seal_boundary();
    logic [31:0] base;
    logic [31:0] addr;
    int count;
    flush();
    base = 32'h0400_0000;

    // lane 1: 63 raw lines, then 324 + 164 + 6 x 4 bits, exactly full
    addr = base + 1;
    count = 0;
    for (int i = 0; i < 63; i++) begin
      write_line(addr, model.line_of_code(CODE_RAW));
      addr += 4;
    end
    write_line(addr, model.line_of_code(4));
    addr += 4;
    write_line(addr, model.line_of_code(5));
    addr += 4;
    for (int i = 0; i < 6; i++) begin
      write_line(addr, '0);
      addr += 4;
    end
    for (logic [31:0] a = base + 1; a < addr; a += 4)
      read_line(a);
    wait_idle();

    // the next line seals it; the drain is held so that reads find it draining
    model.wr_hold[1] = 1;
    write_line(addr, model.line_of_code(1));
    addr += 4;
    for (logic [31:0] a = base + 1; a < addr; a += 4)
      read_line(a);
    wait_idle();
    model.wr_hold[1] = 0;
    wait_cycles(600);
    for (logic [31:0] a = base + 1; a < addr; a += 4)
      read_line(a);
    wait_idle();

    // lane 3: a raw line that fits only without its alignment seals the page
    addr = base + 3;
    for (int i = 0; i < 63; i++) begin
      write_line(addr, model.line_of_code(CODE_RAW));
      addr += 4;
    end
    write_line(addr, model.line_of_code(2));
    addr += 4;
    write_line(addr, model.line_of_code(CODE_RAW));
    addr += 4;
    write_line(addr, model.line_of_code(3));
    addr += 4;
    for (logic [31:0] a = base + 3; a < addr; a += 4)
      read_line(a);

    // lane 2: raw lines between compressed ones take the next 256-bit boundary
    addr = base + 2;
    for (int i = 0; i < 40; i++) begin
      write_line(addr, model.line_of_code((i % 3 == 0) ? CODE_RAW : model.below(7)));
      addr += 4;
    end
    for (logic [31:0] a = base + 2; a < addr; a += 4)
      read_line(a);
    wait_idle();
  endtask

  task automatic run_stress();
    logic [31:0] base;
    base = 32'h0008_0000;
    start(32, 32);
    gap_pct = 15 + model.below(15);
    stall_pct = 20 + model.below(20);
    model.wr_ready_pct = 60 + model.below(30);
    model.rq_ready_pct = 60 + model.below(30);
    model.rd_gap_pct = 10 + model.below(20);
    model.rm_ready_pct = 60 + model.below(30);
    model.dram_latency = 2 + model.below(12);
    model.rm_latency = 2 + model.below(12);
    randomize_ignored = 1;
    for (int l = 0; l < LANES; l++)
      push_pages(l, 6);
    for (int round = 0; round < 12; round++) begin
      keep_pages(3, 8);
      // one lane runs dry for a while
      starved[2] = (round >= 5 && round < 8);
      random_traffic(300, base, (round % 3 == 2) ? 1600 : 700, 45, 0, 0, 25, 4);
      if (round % 4 == 3)
        flush();
      while (host_queue.size() > 64)
        @(posedge clk_core);
    end
    wait_idle();
    read_counters();
    flush();
  endtask

  task automatic run_rates();
    logic [31:0] base;
    base = 32'h0010_0000;
    start(32, 32);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 60);
    wait_sent();
    for (int i = 0; i < 1024; i++)
      write_line(base + 32'(i), '0);
    wait_idle();

    // raw stream in both directions
    start_window();
    for (int i = 0; i < 1024; i++)
      write_line(base + 32'(i), model.line_of_code(CODE_RAW), 1);
    wait_idle();
    print_rate("raw_write_lines_per_kcycle", window_ops, window_first, window_last);
    flush();
    rate_of_reads("raw", base);

    // codes 4 and 6
    for (int code = 4; code <= 6; code += 2) begin
      for (int i = 0; i < 1024; i++)
        write_line(base + 32'(i), model.line_of_code(code));
      flush();
      rate_of_reads($sformatf("code%0d", code), base);
    end
    read_counters();
  endtask

  task automatic rate_of_reads(string name, logic [31:0] base);
    longint requests_before;
    requests_before = dram_requests[0] + dram_requests[1] + dram_requests[2] + dram_requests[3];
    start_window();
    for (int i = 0; i < 1024; i++)
      read_line(base + 32'(i), 1);
    wait_idle();
    print_rate($sformatf("%s_read_lines_per_kcycle", name), window_ops, window_first, window_last);
    $display("FIGURE %s_dram_requests %0d", name,
             dram_requests[0] + dram_requests[1] + dram_requests[2] + dram_requests[3] - requests_before);
  endtask

  task automatic run_remap();
    logic [31:0] base;
    logic [31:0] addr;
    longint writebacks_before;
    start(32, 32);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 60);
    wait_sent();

    // beyond the cache: 4,096 lines written, then mixed traffic over them
    base = 32'h0020_0000;
    start_window();
    for (int i = 0; i < 4096; i++)
      write_line(base + 32'(i), mix_line(), 1);
    wait_idle();
    print_rate("out_of_cache_write_lines_per_kcycle", window_ops, window_first, window_last);
    start_window();
    recent.delete();
    random_traffic(2048, base, 4096, 50, 1, 1);
    wait_idle();
    print_rate("out_of_cache_lines_per_kcycle", window_ops, window_first, window_last);
    for (int i = 0; i < 256; i++)
      read_line(base + 32'(model.below(4096)));
    wait_idle();
    keep_pages(30, 60);

    // a miss on a line that waits in the write-back buffer
    for (int round = 0; round < 4; round++) begin
      base = 32'h0030_0000 + 32'(round) * 32'h1000 + 32'h45;
      for (int way = 0; way < 4; way++)
        read_line(base + 32'(way) * 32'h100);
      wait_idle();
      model.rm_hold = 1;
      write_line(base + 32'h400, mix_line());
      for (int way = 0; way < 4; way++)
        write_line(base + 32'h500 + 32'(way) * 32'h100, mix_line());
      read_line(base + 32'h400);
      writebacks_before = store_writebacks;
      wait_cycles(120);
      $display("FIGURE writeback_buffer_hit_%0d %0d", round, (expected.size() == 0 && store_writebacks == writebacks_before) ? 1 : 0);
      model.rm_hold = 0;
      wait_idle();
    end

    // back-to-back updates and lookups on one set, with evictions
    base = 32'h0037_0037;
    for (int n = 0; n < 320; n++) begin
      addr = base + 32'(model.below(8)) * 32'h100;
      if (model.chance(50))
        write_line(addr, mix_line());
      else
        read_line(addr);
    end
    wait_idle();

    // an update that allocates in set 0, then reads of 0x100 and 0x004, both lane 0
    for (int round = 0; round < 8; round++) begin
      base = 32'h0000_0000;
      if (round == 0) begin
        write_line(32'h100, mix_line());
        write_line(32'h004, mix_line());
        wait_idle();
      end
      if (round % 2 == 1)
        for (int way = 0; way < 4; way++)
          write_line(32'h0100_0000 + 32'(round) * 32'h1000 + 32'(way) * 32'h100, mix_line());
      write_line(32'h200 + 32'(round) * 32'h100, mix_line());
      read_line(32'h100);
      read_line(32'h004);
      wait_idle();
    end
    read_counters();
    flush();
  endtask

  task automatic run_poison();
    logic [31:0] base;
    logic [31:0] addr;
    start(32, 32);

    // no page configured yet: the first lines are poisoned, and hw_ never stalls on it
    base = 32'h0050_0000;
    for (int i = 0; i < 16; i++)
      write_line(base + 32'(i), mix_line());
    wait_sent();
    for (int i = 0; i < 16; i++)
      read_line(base + 32'(i));
    config_read(CFG_STATUS);
    read_counters();

    // one page for lane 0: its next lines are stored, the other lanes still poison
    push_pages(0, 1);
    for (int i = 16; i < 48; i++)
      write_line(base + 32'(i), mix_line());
    for (int i = 0; i < 48; i++)
      read_line(base + 32'(i));
    read_counters();

    // lane 0 fills its page and finds the list empty at the seal
    addr = base + 32'h1000;
    for (int i = 0; i < 70; i++) begin
      write_line(addr, model.line_of_code(CODE_RAW));
      addr += 4;
    end
    for (logic [31:0] a = base + 32'h1000; a < addr; a += 4)
      read_line(a);
    read_counters();

    // refill, then lines stored again
    push_pages(0, 2);
    push_pages(1, 1);
    for (int i = 0; i < 16; i++) begin
      write_line(addr, mix_line());
      addr += 4;
      write_line(base + 32'h2001 + 32'(4 * i), mix_line());
    end
    for (logic [31:0] a = base + 32'h1000; a < addr; a += 4)
      read_line(a);
    for (int i = 0; i < 16; i++)
      read_line(base + 32'h2001 + 32'(4 * i));
    read_counters();

    // pages in a trickle during traffic
    gap_pct = 10;
    for (int round = 0; round < 10; round++) begin
      for (int l = 0; l < LANES; l++)
        if (model.chance(60))
          push_pages(l, 1);
      random_traffic(150, base + 32'h4000, 300, 40, 0, 0);
      config_read(CFG_STATUS);
    end
    wait_idle();
    read_counters();
    keep_pages(8, 12);
    flush();
    for (int i = 0; i < 300; i++)
      read_line(base + 32'h4000 + 32'(i));
    wait_idle();
    read_counters();
  endtask

  task automatic run_persist();
    logic [31:0] base;
    int corrupted;
    int singles;
    int doubles;
    int first;
    logic [31:0] addr;
    start(32, 32);
    for (int l = 0; l < 3; l++)
      push_pages(l, 40);
    push_pages(3, 2);
    base = 32'h0060_0000;

    // more lines than the cache holds, some poisoned on lane 3
    for (int i = 0; i < 1536; i++)
      write_line(base + 32'(i), mix_line());
    wait_idle();
    for (int i = 0; i < 1536; i += 7)
      write_line(base + 32'(i), mix_line());
    wait_idle();
    flush();

    // a core reset loses no flushed line
    wait_idle(200);
    reset_pulse(1, 0, 40, 0, clp_ref_pkg::drive_skew * 3);
    after_core_reset(16);
    wait_idle();

    // stored headers with reserved codes; in fetched entries a single-bit error at each of the 64 bit positions, and
    // double errors
    corrupted = 0;
    singles = 0;
    doubles = 0;
    for (int i = 0; i < 1536; i += 11) begin
      addr = base + 32'(i);
      if (corrupted < 12 && model.corrupt_header(addr, 7 + corrupted % 9))
        corrupted++;
    end
    for (int i = 3; i < 1536 && (singles < 64 || doubles < 8); i += 7) begin
      addr = base + 32'(i);
      if (!in_dram(addr))
        continue;
      if (doubles < 8 && i % 5 == 0) begin
        first = model.below(64);
        model.flips[addr] = (64'd1 << first) | (64'd1 << ((first + 1 + model.below(63)) % 64));
        model.ecc_fatal[addr] = 1;
        doubles++;
      end else if (singles < 64) begin
        model.flips[addr] = 64'd1 << singles;
        singles++;
      end
    end
    if (singles < 64 || doubles < 8)
      model.fail($sformatf("only %0d single and %0d double errors placed", singles, doubles));
    $display("FIGURE corrupted_headers %0d", corrupted);
    $display("FIGURE ecc_single %0d", singles);
    $display("FIGURE ecc_double %0d", doubles);
    for (int i = 0; i < 1536; i++)
      read_line(base + 32'(i));
    wait_idle();
    read_counters();

    // traffic after the reset
    random_traffic(600, base + 32'h1_0000, 400, 40, 0, 0);
    wait_idle();
    flush();
  endtask

  task automatic run_reset_alone();
    logic [31:0] base;
    start(32, 32);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 30);
    base = 32'h0070_0000;
    for (int i = 0; i < 512; i++)
      write_line(base + 32'(i), mix_line());
    flush();

    // core reset alone in mid-traffic, with dirty victims of one set held on rm_; the operation waiting at hw_
    // enters after the sweep, and the write-back under way is finished only then
    gap_pct = 10;
    model.rm_hold = 1;
    for (int k = 0; k < 7; k++)
      write_line(base + 32'h1_0000 + 32'(k) * 32'h100 + 32'h35, mix_line());
    random_traffic(400, base, 512, 50, 0, 0);
    wait_writeback_offered();
    wait_cycles(150);
    reset_pulse(1, 0, 40, 0, clp_ref_pkg::drive_skew * 3);
    drop_queue();
    write_line(base + 32'h0800, mix_line());
    read_line(base + 32'h0800);
    wait_cycles(CORE_RESET_ACTS_CYCLES + 20);
    model.rm_hold = 0;
    after_core_reset(12);
    $display("FIGURE core_reset_to_ready_cycles %0d", last_ready_wait);
    random_traffic(400, base, 512, 50, 0, 0);
    wait_idle();
    flush();

    // DRAM reset alone in mid-traffic, during drains and page reads
    model.wr_ready_pct = 50;
    model.rd_gap_pct = 30;
    random_traffic(120, base, 512, 50, 0, 0);
    for (int i = 0; i < 200; i++)
      write_line(base + 32'h1000 + 32'(i), model.line_of_code(CODE_RAW));
    for (int i = 0; i < 100; i++)
      read_line(base + 32'(model.below(512)));
    wait_cycles(250);
    host_pause = 1;
    reset_pulse(0, 1, 0, 40, clp_ref_pkg::drive_skew * 3);

    // operations in the first cycle after rst_dram_n
    for (int i = 0; i < 64; i++)
      read_line(base + 32'(model.below(512)));
    host_pause = 0;
    wait_idle();
    model.wr_ready_pct = 100;
    model.rd_gap_pct = 0;
    random_traffic(300, base, 512, 50, 0, 0);
    wait_idle();
    flush();
    for (int i = 0; i < 512; i++)
      read_line(base + 32'(i));
    wait_idle();
    read_counters();

    // DRAM reset with one lane's reads frozen at every point of its read path
    for (int round = 0; round < 6; round++)
      dram_reset_reads((round % 2 == 0) ? 3 : round / 2, base, 128);
    read_counters();

    // answers owed across back-to-back core resets
    run_reset_owed();
  endtask

  // reset at minimum length from a random state, at each clk_core cycle of a clk_dram transfer
  task automatic wait_transfer(int kind);
    for (int c = 0; c < 2000; c++) begin
      @(negedge clk_core);
      case (kind)
        0: if ((pg0_wr_valid && pg0_wr_ready) || (pg1_wr_valid && pg1_wr_ready) || (pg2_wr_valid && pg2_wr_ready)
               || (pg3_wr_valid && pg3_wr_ready)) return;
        1: if ((pg0_rd_valid && pg0_rd_ready) || (pg1_rd_valid && pg1_rd_ready) || (pg2_rd_valid && pg2_rd_ready)
               || (pg3_rd_valid && pg3_rd_ready) || (pg0_rq_valid && pg0_rq_ready)) return;
        default: if (rm_req_valid && rm_req_ready) return;
      endcase
    end
    $display("note: no transfer of kind %0d seen before the reset", kind);
  endtask

  task automatic recover_check(logic [31:0] base);
    for (int i = 0; i < 8; i++)
      write_line(base + 32'(i), mix_line());
    for (int i = 0; i < 8; i++)
      read_line(base + 32'(i));
    wait_idle();
  endtask

  task automatic run_reset_min();
    logic [31:0] base;
    logic [31:0] addr;
    int kind;
    int pulses;
    start(JOINT_RESET_MIN_CYCLES, JOINT_RESET_MIN_CYCLES);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 40);
    base = 32'h0080_0000;
    recover_check(base);
    pulses = 0;
    for (int which = 0; which < 3; which++) begin
      for (int phase = 0; phase < 4; phase++) begin
        bit core;
        bit dram;
        core = (which != 1);
        dram = (which != 0);
        kind = phase % 3;
        // one lane fills and seals a page of raw lines, then reads it from DRAM while the next page drains
        addr = base + 32'h1_0000 + 32'(pulses) * 32'h400 + 32'(pulses % 4);
        model.wr_ready_pct = 60;
        for (int i = 0; i < 72; i++)
          write_line(addr + 32'(4 * i), model.line_of_code(CODE_RAW));
        wait_idle(500);
        for (int i = 0; i < 48; i++)
          read_line(addr + 32'(4 * i));
        for (int i = 0; i < 16; i++)
          read_line(32'h0900_0000 + 32'(model.below(1 << 20)));
        for (int i = 72; i < 144; i++)
          write_line(addr + 32'(4 * i), model.line_of_code(CODE_RAW));
        wait_transfer(kind);
        wait_cycles(phase / 2);
        $display("note: cycle %0d, reset pulse %0d: core %0d dram %0d after a transfer of kind %0d", cycle, pulses, core, dram, kind);
        reset_pulse(core, dram, ((core && dram) ? JOINT_RESET_MIN_CYCLES : CORE_RESET_MIN_CYCLES) + phase % 2,
                    ((core && dram) ? JOINT_RESET_MIN_CYCLES : DRAM_RESET_MIN_CYCLES) + phase % 2,
                    clp_ref_pkg::drive_skew * (1 + model.below(6)));
        drop_queue();
        model.wr_ready_pct = 100;
        if (core) begin
          write_line(base + 32'h0f00 + 32'(pulses), mix_line());
          read_line(base + 32'h0f00 + 32'(pulses));
          after_core_reset(8);
        end
        else
          keep_pages(4, 10);
        recover_check(base + 32'h100 * 32'(pulses + 1));
        pulses++;
      end
    end
    $display("FIGURE reset_pulses %0d", pulses);
    read_counters();
    flush();
  endtask

  // core resets back to back, each finding a fetch unanswered

  localparam logic [31:0] OWED_BASE = 32'h0e00_0000;
  localparam int OWED_LINES = 100;
  localparam int OWED_ANSWER_CYCLES = 1500;
  localparam int OWED_READS = 8;

  task automatic wait_fetch_taken(longint fetches_before, int limit);
    longint since;
    since = cycle;
    while (store_fetches == fetches_before && cycle - since < limit)
      @(posedge clk_core);
    if (store_fetches == fetches_before)
      model.fail($sformatf("no fetch was taken on rm_req_ within %0d cycles of a read after rst_core_n", limit));
  endtask

  // The backing store answers a fetch only after several core resets with their sweeps, so a remap that sends each
  // fetch at once owes one answer for every reset before the last. All must be discarded, and each read gets its line.
  task automatic owed_answers(int owed, ref int next_line);
    longint fetches_before;
    model.rm_latency = OWED_ANSWER_CYCLES;
    for (int k = 0; k < owed; k++) begin
      reset_pulse(1, 0, CORE_RESET_MIN_CYCLES, 0, clp_ref_pkg::drive_skew * 3);
      drop_queue();
      fetches_before = store_fetches;
      read_line(OWED_BASE + 32'(next_line));
      next_line++;
      wait_fetch_taken(fetches_before, 4 * OWED_ANSWER_CYCLES);
    end
    reset_pulse(1, 0, CORE_RESET_MIN_CYCLES, 0, clp_ref_pkg::drive_skew * 3);
    drop_queue();
    $display("FIGURE owed_answers_%0d %0d", owed, u_store.pending.size());

    model.rm_latency = 1;
    for (int k = 0; k < OWED_READS; k++) begin
      read_line(OWED_BASE + 32'(next_line));
      next_line++;
    end
    wait_idle();
  endtask

  task automatic run_reset_owed();
    int next_line;
    start(32, 32);
    for (int l = 0; l < LANES; l++)
      push_pages(l, 4);
    for (int i = 0; i < OWED_LINES; i++)
      write_line(OWED_BASE + 32'(i), model.line_of_code(CODE_RAW));
    flush();
    wait_idle(200);

    next_line = 0;
    owed_answers(4, next_line);
    owed_answers(8, next_line);
    read_counters();
  endtask

  // directed run

  // remap shadow with the replacement rule that the run checks: an allocation takes the lowest invalid way, and
  // once all four ways are valid, the way that the set's tree points to. The tree has a bit that names the pair
  // of the next victim (0 for ways 0 and 1) and a bit for the way within each pair, and every hit or allocation
  // turns the bits on its path away from its way.
  logic [31:0] shadow_line [256][4];
  bit shadow_valid [256][4];
  bit shadow_dirty [256][4];
  bit shadow_pair [256];
  bit shadow_low [256];
  bit shadow_high [256];
  longint shadow_hits = 0;
  longint shadow_misses = 0;
  logic [31:0] shadow_victims [$];
  int victims_checked = 0;
  int writebacks_before = 0;

  localparam int VICTIM_WAIT_CYCLES = 400;
  localparam int VICTIM_SETTLE_CYCLES = 100;
  localparam logic [31:0] VICTIM_BASE = 32'h0500_0000;
  localparam logic [31:0] STREAM_BASE = 32'h0a00_0000;
  localparam logic [31:0] ALLOCATE_BASE = 32'h0600_0040;
  localparam int STREAM_LINES = 64;

  function automatic void shadow_touch(int set, int way);
    shadow_pair[set] = (way < 2);
    if (way < 2)
      shadow_low[set] = (way == 0);
    else
      shadow_high[set] = (way == 2);
  endfunction

  function automatic void shadow_access(logic [31:0] addr, bit update);
    int set;
    int way;
    set = int'(addr[7:0]);
    way = -1;
    for (int w = 0; w < 4; w++)
      if (shadow_valid[set][w] && shadow_line[set][w] == addr)
        way = w;
    if (way >= 0) begin
      shadow_hits++;
      if (update)
        shadow_dirty[set][way] = 1;
      shadow_touch(set, way);
      return;
    end

    // a lookup miss fills clean, an update allocates dirty
    if (!update)
      shadow_misses++;
    for (int w = 3; w >= 0; w--)
      if (!shadow_valid[set][w])
        way = w;
    if (way < 0)
      way = shadow_pair[set] ? 2 + int'(shadow_high[set]) : int'(shadow_low[set]);
    if (shadow_valid[set][way] && shadow_dirty[set][way])
      shadow_victims.push_back(shadow_line[set][way]);
    shadow_line[set][way] = addr;
    shadow_valid[set][way] = 1;
    shadow_dirty[set][way] = update;
    shadow_touch(set, way);
  endfunction

  task automatic directed_write(logic [31:0] addr, line_t data);
    write_line(addr, data);
    shadow_access(addr, 1);
  endtask

  task automatic directed_read(logic [31:0] addr);
    read_line(addr);
    shadow_access(addr, 0);
  endtask

  // the write-backs on rm_ since the last check are the shadow's dirty victims, in order
  task automatic check_victims(string step);
    int seen;
    longint since;
    since = cycle;
    while (u_store.writeback_lines.size() - writebacks_before < shadow_victims.size() && cycle - since < VICTIM_WAIT_CYCLES)
      @(posedge clk_core);
    wait_cycles(VICTIM_SETTLE_CYCLES);
    seen = u_store.writeback_lines.size() - writebacks_before;
    for (int k = victims_checked; k < seen || k < shadow_victims.size(); k++) begin
      if (k >= seen)
        model.fail($sformatf("%s: line %08h was not written back", step, shadow_victims[k]));
      else if (k >= shadow_victims.size())
        model.fail($sformatf("%s: line %08h was written back, none expected", step, u_store.writeback_lines[writebacks_before + k]));
      else if (u_store.writeback_lines[writebacks_before + k] != shadow_victims[k])
        model.fail($sformatf("%s: line %08h was written back, expected %08h", step, u_store.writeback_lines[writebacks_before + k],
                             shadow_victims[k]));
    end
    // after a difference the next step is judged on its own
    victims_checked = shadow_victims.size();
    writebacks_before = u_store.writeback_lines.size() - shadow_victims.size();
  endtask

  task automatic victim_step(byte kind, int set, int tag);
    logic [31:0] addr;
    string what;
    addr = VICTIM_BASE + 32'(tag) * 32'h100 + 32'(set);
    what = "read";
    if (kind == "W") begin
      what = "write";
      directed_write(addr, mix_line());
    end else
      directed_read(addr);
    wait_idle(0);
    check_victims($sformatf("set %02h, %s of line %08h", set, what, addr));
  endtask

  // two sets whose index differs in bit 5, stepped in turn; each step is a write or read of tag 0 to 7 of its set
  task automatic victim_order();
    string first;
    string second;
    first = "W0W1W2W3R0W4W1W5R4R2W6R1W7W0W3R5R6W2W4R3W1W6";
    second = "W0W1W2W3W4R1W3W5R2R0W6W4W7R3W1R6W0W2R7W5W3W6";
    for (int k = 0; k < first.len(); k += 2) begin
      victim_step(first[k], 8'h04, int'(first[k + 1]) - int'("0"));
      victim_step(second[k], 8'h24, int'(second[k + 1]) - int'("0"));
    end
  endtask

  // free lists
  int pushed [LANES][$];

  task automatic push_listed(int lane, int count);
    int page;
    for (int i = 0; i < count; i++) begin
      page = model.new_page_number();
      config_write(8'(CFG_FREE_PAGE0 + lane), 64'(page));
      pushes_queued[lane]++;
      pushed[lane].push_back(page);
    end
  endtask

  // a lane with an open page holds the next one as its prefetch once traffic has settled
  function automatic int settled_free_count(int lane);
    int count;
    count = model.lanes[lane].available;
    return (model.lanes[lane].open != null && count > 0) ? count - 1 : count;
  endfunction

  task automatic lists_exact();
    logic [63:0] status;
    int count;
    wait_idle(300);
    status = '0;
    for (int l = 0; l < LANES; l++) begin
      count = settled_free_count(l);
      status[l] = (count <= int'(model.low_water));
      status[4 + l] = (count == 0);
      config_read_exact(8'(CFG_FREE_PAGE0 + l), 64'(count));
    end
    config_read_exact(CFG_STATUS, status);
    wait_idle(0);
  endtask

  // the pages that a lane began to write to DRAM are the first of its pushed pages, in push order
  task automatic check_pages(int lane, int count);
    int begun [$];
    case (lane)
      0: begun = u_channel0.pages_begun;
      1: begun = u_channel1.pages_begun;
      2: begun = u_channel2.pages_begun;
      default: begun = u_channel3.pages_begun;
    endcase
    if (begun.size() != count)
      model.fail($sformatf("lane %0d began %0d pages in DRAM, expected %0d", lane, begun.size(), count));
    for (int k = 0; k < begun.size() && k < count && k < pushed[lane].size(); k++)
      if (begun[k] != pushed[lane][k]) begin
        model.fail($sformatf("lane %0d took page %06h as its page %0d, but page %06h was pushed in that place", lane, begun[k], k,
                             pushed[lane][k]));
        break;
      end
  endtask

  // the lowest tag of the victim lines that its set no longer holds
  function automatic logic [31:0] absent_line(logic [7:0] set);
    logic [31:0] addr;
    bit held;
    for (int tag = 0; tag < 8; tag++) begin
      addr = VICTIM_BASE + 32'(tag) * 32'h100 + 32'(set);
      held = 0;
      for (int way = 0; way < 4; way++)
        if (shadow_valid[set][way] && shadow_line[set][way] == addr)
          held = 1;
      if (!held)
        return addr;
    end
    return addr;
  endfunction

  function automatic logic [31:0] stream_line(int lane, int index);
    return STREAM_BASE + 32'(4 * index + lane);
  endfunction

  task automatic remap_counters_exact();
    wait_idle(256);
    config_read_exact(CFG_CNT_HITS, 64'(shadow_hits));
    config_read_exact(CFG_CNT_MISSES, 64'(shadow_misses));
    config_read_exact(CFG_CNT_WRITEBACKS, 64'(shadow_victims.size()));
    read_counters();
  endtask

  task automatic run_directed();
    start(32, 32);
    lists_exact();

    // lane 1 list filled to its capacity; one more push is dropped
    push_listed(1, FREE_LIST_PAGES);
    config_write(CFG_FREE_PAGE1, 64'(model.new_page_number()));
    pushes_queued[1]++;
    lists_exact();
    config_write(CFG_LOW_WATER, 64'(FREE_LIST_PAGES));
    lists_exact();
    config_write(CFG_LOW_WATER, 64'(FREE_LIST_PAGES - 1));
    lists_exact();
    config_write(CFG_LOW_WATER, 64'd4);

    // victims of the pseudo-LRU
    push_listed(0, 8);
    victim_order();
    remap_counters_exact();
    lists_exact();

    // lane 2 pushes a page ahead of each page it opens, so its list stays at one or two pages while the head
    // passes every slot; lane 1 uses its 64 pages and then poisons a line
    push_listed(2, 3);
    for (int k = 0; k < STREAM_LINES; k++) begin
      directed_write(stream_line(1, k), model.line_of_code(CODE_RAW));
      directed_write(stream_line(2, k), model.line_of_code(CODE_RAW));
    end
    wait_idle(64);
    for (int n = STREAM_LINES; n <= FREE_LIST_PAGES * STREAM_LINES; n++) begin
      if (n % STREAM_LINES == 0)
        push_listed(2, 1);
      directed_write(stream_line(1, n % STREAM_LINES), model.line_of_code(CODE_RAW));
      directed_write(stream_line(2, n % STREAM_LINES), model.line_of_code(CODE_RAW));
      if (n == 4 * STREAM_LINES || n == 33 * STREAM_LINES) begin
        lists_exact();
        check_pages(1, n / STREAM_LINES);
        check_pages(2, n / STREAM_LINES);
      end
      while (host_queue.size() > 32)
        @(posedge clk_core);
    end
    lists_exact();
    check_pages(1, FREE_LIST_PAGES);
    check_pages(2, FREE_LIST_PAGES);
    check_victims("line stream");
    remap_counters_exact();

    // hits back to back, poisoned updates on lane 1 among them
    for (int k = 0; k < STREAM_LINES; k++) begin
      directed_read(stream_line(1, k));
      directed_read(stream_line(2, k));
    end
    for (int k = 0; k < 16; k++) begin
      directed_write(stream_line(1 + k % 2, k), mix_line());
      directed_read(stream_line(1 + k % 2, k));
    end
    check_victims("hit stream");
    remap_counters_exact();

    // hits right behind allocations and lookup misses, which replay or stall them
    for (int round = 0; round < 8; round++) begin
      directed_write(ALLOCATE_BASE + 32'(4 * round), mix_line());
      for (int k = 0; k < 4; k++)
        directed_read(stream_line(2, 4 * round + k));
      directed_read(absent_line(8'h04));
      for (int k = 0; k < 4; k++)
        directed_write(stream_line(2, 32 + 4 * round + k), mix_line());
      directed_read(absent_line(8'h24));
      for (int k = 0; k < 4; k++)
        directed_read(stream_line(1, 4 * round + k));
    end
    check_victims("hits behind misses");
    remap_counters_exact();
    lists_exact();
    $display("FIGURE directed_hits %0d", shadow_hits);
    $display("FIGURE directed_misses %0d", shadow_misses);
    $display("FIGURE directed_victims %0d", shadow_victims.size());
  endtask

  // corner cases

  localparam logic [31:0] COMPARE_BASE = 32'h0b00_0000;
  localparam logic [31:0] NARROW_BASE = 32'h0b08_0000;
  localparam logic [31:0] FULL_PAGE_BASE = 32'h0b10_0000;
  localparam logic [31:0] HELD_FLUSH_BASE = 32'h0b20_0000;
  localparam logic [31:0] STORE_HELD_BASE = 32'h0c00_0000;
  localparam logic [31:0] LIST_BASE = 32'h0b40_0000;
  localparam int DRAIN_WAIT_CYCLES = 2000;
  localparam int FLUSH_HOLD_CYCLES = 3000;
  localparam int STORE_HOLD_CYCLES = 600;
  localparam int STORE_HELD_TRIES = 16;
  localparam int LIST_PAGES = 40;
  localparam int LIST_PAGES_USED = 34;

  // A line whose words sit close to the base but one, whose 64-bit delta fits no wide code because the high half
  // of the delta is -2^position, with a borrow out of the low half (up), or 2^position - 1 without one (down).
  // One line for each bit position of the high half, so that a fit test wrong at a single position shows.
  function automatic line_t compare_edge_line(bit up, int position, int word);
    line_t line;
    logic [63:0] base;
    logic [63:0] far;
    if (up) begin
      base = {32'hffff_ffff, 32'hffff_fffe};
      far = {-(32'd1 << position), 32'h0000_0003};
    end else begin
      base = {-(32'd1 << position), 32'h0000_0000};
      far = {32'hffff_ffff, 32'hffff_fff8};
    end
    line[63:0] = base;
    for (int i = 1; i < 8; i++)
      line[64*i +: 64] = base + 64'(model.below(16)) - 64'd8;
    line[64*word +: 64] = far;
    return line;
  endfunction

  // the far word is even and odd in turn, since at two words a beat they are tested in different halves of a beat
  task automatic compare_edges();
    int index;
    int word;
    index = 0;
    for (int position = 0; position < 32; position++)
      for (int up = 0; up < 2; up++)
        for (int odd = 0; odd < 2; odd++) begin
          word = odd ? 1 + 2 * (position % 4) : 2 + 2 * (position % 3);
          for (int l = 0; l < LANES; l++)
            write_line(COMPARE_BASE + 32'(4 * index + l), compare_edge_line(up[0], position, word));
          index++;
        end
    for (int i = 0; i < 4 * index; i++)
      read_line(COMPARE_BASE + 32'(i));
    wait_idle();
  endtask

  // A line whose 32-bit words sit within a narrow code's range of the base word but one, whose delta misses that
  // range at a single bit: the delta's bits from width - 1 up are all ones but the bit at the position (below the
  // range), or all zeros but that bit (above it). Its right code comes after the narrow code in the order of
  // size, so a fit test that ignores that bit puts the line in the narrow code and loses the far word's delta.
  function automatic line_t narrow_edge_line(int width, bit below, int position, int word);
    line_t line;
    logic [63:0] draw;
    logic [31:0] base;
    logic [31:0] far;
    encoding_t encoding;
    for (int attempt = 0; attempt < 100; attempt++) begin
      draw = model.next64();
      base = draw[31:0];
      line[31:0] = base;
      for (int j = 1; j < 16; j++)
        line[32*j +: 32] = base + 32'(model.below(64)) - 32'd32;
      far = below ? ~(32'd1 << position) : (32'd1 << position);
      for (int b = 0; b < width - 1; b++)
        far[b] = draw[32 + b];
      line[32*word +: 32] = base + far;
      encoding = compress(line, 1);
      if (width == 8 ? encoding.code inside {CODE_B8D2, CODE_B4D2, CODE_B8D4, CODE_RAW}
                     : encoding.code inside {CODE_B8D4, CODE_RAW})
        return line;
    end
    model.fail($sformatf("no narrow edge line for width %0d, position %0d", width, position));
    return line;
  endfunction

  // codes 5 (8-bit deltas, bits 7 to 31 tested) and 6 (16-bit deltas, bits 15 to 31), both signs, with the far
  // word the even (low) and the odd (high) half of a 64-bit word, on every lane
  task automatic narrow_edges();
    int index;
    int word;
    int width;
    index = 0;
    for (int code = 0; code < 2; code++) begin
      width = code ? 16 : 8;
      for (int position = width - 1; position < 32; position++)
        for (int below = 0; below < 2; below++)
          for (int odd = 0; odd < 2; odd++) begin
            word = odd ? 1 + 2 * (position % 8) : 2 + 2 * (position % 7);
            for (int l = 0; l < LANES; l++)
              write_line(NARROW_BASE + 32'(4 * index + l), narrow_edge_line(width, below[0], position, word));
            index++;
          end
    end
    for (int i = 0; i < 4 * index; i++)
      read_line(NARROW_BASE + 32'(i));
    wait_idle();
  endtask

  // wait for every response due, up to a limit
  task automatic wait_answered(int limit, output bit answered);
    longint since;
    since = cycle;
    while ((host_queue.size() != 0 || hw_valid || expected.size() != 0) && cycle - since < limit)
      @(posedge clk_core);
    answered = (host_queue.size() == 0 && !hw_valid && expected.size() == 0);
  endtask

  task automatic answered_within(int limit, string what);
    bit answered;
    wait_answered(limit, answered);
    if (!answered)
      model.fail($sformatf("%s: %0d operations and %0d responses still due after %0d cycles", what, host_queue.size(),
                           expected.size(), limit));
  endtask

  // lane 0 fills a page to exactly 32,768 bits, with its first two lines in row 0, and the lines are read while
  // the page is open, while it drains and from DRAM
  task automatic full_page_rows();
    logic [31:0] addr;
    logic [31:0] sealing;
    logic [31:0] lines [$];
    longint beats_before;
    longint since;
    addr = FULL_PAGE_BASE;
    write_line(addr, model.line_of_code(1));
    write_line(addr + 4, '0);
    addr += 8;
    for (int i = 0; i < 63; i++) begin
      write_line(addr, model.line_of_code(CODE_RAW));
      addr += 4;
    end
    write_line(addr, model.line_of_code(2));
    addr += 4;
    for (int i = 0; i < 31; i++) begin
      write_line(addr, '0);
      addr += 4;
    end
    for (logic [31:0] a = FULL_PAGE_BASE; a < addr; a += 4)
      lines.push_back(a);

    // the last line first: its read waits for its update, so the page is full when the others take their mappings
    read_line(lines[$]);
    for (int k = 0; k < 8; k++)
      read_line(lines[k]);
    read_line(lines[$ - 1]);
    read_line(lines[$ - 31]);
    wait_idle();

    // reads come before the drain on the draining buffer, so reads that arrive as the drain starts are answered
    // long before its last beat
    beats_before = dram_beats[0];
    sealing = addr;
    write_line(sealing, model.line_of_code(3));
    wait_sent();
    wait_cycles(24);
    for (int k = 0; k < 12; k++)
      read_line(lines[k]);
    answered_within(DRAIN_WAIT_CYCLES, "reads of the draining page");
    $display("FIGURE draining_page_reads_done_at_beat %0d", dram_beats[0] - beats_before);
    if (dram_beats[0] - beats_before >= BEATS_PER_PAGE)
      model.fail($sformatf("reads of lane 0's draining page were answered only after %0d of its beats", dram_beats[0] - beats_before));
    since = cycle;
    while (dram_beats[0] - beats_before < BEATS_PER_PAGE && cycle - since < DRAIN_WAIT_CYCLES)
      @(posedge clk_core);
    foreach (lines[k])
      read_line(lines[k]);
    read_line(sealing);
    wait_idle();
  endtask

  // a flush ends only when every lane has written its sealed pages, however long a channel holds a page write
  task automatic held_flush();
    for (int i = 0; i < 8; i++)
      write_line(HELD_FLUSH_BASE + 32'(4 * i), mix_line());
    wait_idle();
    model.wr_hold[0] = 1;
    config_write(CFG_FLUSH, 64'd1);
    config_read(CFG_FLUSH);
    wait_sent();
    wait_cycles(FLUSH_HOLD_CYCLES);
    if (expected.size() == 0 && host_queue.size() == 0)
      model.fail($sformatf("a flush ended while pg0_wr_ took no beat for %0d cycles", FLUSH_HOLD_CYCLES));
    model.wr_hold[0] = 0;
    wait_idle();
    for (int i = 0; i < 8; i++)
      read_line(HELD_FLUSH_BASE + 32'(4 * i));
    wait_idle();
  endtask

  // With the backing store taking nothing, dirty victims fill the write-back buffer. Updates that hit need no
  // room, so with the buffer full and no allocation waiting they go on. Once an update waits there for room to
  // allocate, every younger update of every lane waits behind it.
  function automatic logic [31:0] store_held_line(int lane, int tag);
    return STORE_HELD_BASE + 32'(tag) * 32'h100 + 32'h30 + 32'(lane);
  endfunction

  task automatic held_store();
    int tag;
    int entries;
    int unanswered;
    bit answered;
    flush();

    // four allocations fill every way of a set, and four more into the full set take four different ways, so
    // each set then holds exactly tags 0 to 3. No lookup may touch the set in between.
    for (int l = 0; l < LANES; l++)
      for (tag = 12; tag < 16; tag++)
        write_line(store_held_line(l, tag), mix_line());
    for (int l = 0; l < LANES; l++)
      for (tag = 0; tag < 4; tag++)
        write_line(store_held_line(l, tag), mix_line());
    wait_idle(200);
    for (int l = 0; l < LANES; l++)
      for (tag = 0; tag < 4; tag++)
        read_line(store_held_line(l, tag));
    wait_idle();

    // the depth of the write-back buffer: allocations of lane 0 with dirty victims, each read back, until one
    // has to wait for room
    model.rm_hold = 1;
    entries = -1;
    for (tag = 4; tag < 4 + STORE_HELD_TRIES && entries < 0; tag++) begin
      write_line(store_held_line(0, tag), mix_line());
      read_line(store_held_line(0, tag));
      wait_answered(STORE_HOLD_CYCLES, answered);
      if (!answered)
        entries = tag - 4;
    end
    $display("FIGURE writeback_buffer_entries %0d", entries);
    model.rm_hold = 0;
    wait_idle();
    if (entries < 0) begin
      model.fail($sformatf("with rm_ held, %0d allocations with dirty victims all found room", STORE_HELD_TRIES));
      return;
    end

    // the buffer full again and no allocation waiting: hits in the full sets of every lane
    model.rm_hold = 1;
    for (int k = 0; k < entries; k++) begin
      write_line(store_held_line(0, tag), mix_line());
      read_line(store_held_line(0, tag));
      tag++;
    end
    answered_within(STORE_HOLD_CYCLES, "allocations into a write-back buffer with room");
    wait_writeback_offered();
    for (int k = tag - 4; k < tag; k++)
      write_line(store_held_line(0, k), mix_line());
    for (int l = 1; l < LANES; l++)
      for (int k = 0; k < 4; k++)
        write_line(store_held_line(l, k), mix_line());
    for (int k = tag - 4; k < tag; k++)
      read_line(store_held_line(0, k));
    for (int l = 1; l < LANES; l++)
      for (int k = 0; k < 4; k++)
        read_line(store_held_line(l, k));
    answered_within(STORE_HOLD_CYCLES, "updates that hit while the write-back buffer was full");

    // One more allocation waits, and hits of lanes 1 to 3 behind it. A read held for its write stalls every
    // later operation, so only the first read shows whether its update was taken. Lane 3 goes first, as the last
    // after lane 0 in the remap's turn among lanes.
    write_line(store_held_line(0, tag), mix_line());
    wait_sent();
    wait_cycles(64);
    for (int l = 1; l < LANES; l++)
      write_line(store_held_line(l, 0), mix_line());
    for (int l = LANES - 1; l > 0; l--)
      read_line(store_held_line(l, 0));
    wait_cycles(STORE_HOLD_CYCLES);
    unanswered = host_queue.size() + expected.size();
    if (unanswered != LANES - 1)
      model.fail($sformatf("%0d of %0d reads of younger hits were answered while an allocation of lane 0 waited for write-back room",
                           LANES - 1 - unanswered, LANES - 1));
    model.rm_hold = 0;
    wait_idle();
    read_line(store_held_line(0, tag));
    wait_idle();
  endtask

  // lane 0 uses more than half of a full list of pages, all in push order
  task automatic long_list();
    int begun;
    int pages;
    flush();
    begun = u_channel0.pages_begun.size();
    pages = LIST_PAGES_USED - begun;
    for (int i = 0; i < 64 * pages; i++) begin
      write_line(LIST_BASE + 32'(4 * (i % 256)), model.line_of_code(CODE_RAW));
      while (host_queue.size() > 32)
        @(posedge clk_core);
    end
    wait_idle(300);
    config_read_exact(CFG_FREE_PAGE0, 64'(settled_free_count(0)));
    flush();
    check_pages(0, LIST_PAGES_USED);
  endtask

  task automatic run_corners();
    start(32, 32);
    push_listed(0, LIST_PAGES);
    for (int l = 1; l < LANES; l++)
      push_pages(l, 16);
    wait_sent();
    compare_edges();
    narrow_edges();
    flush();
    check_pages(0, u_channel0.pages_begun.size());
    full_page_rows();
    held_flush();
    held_store();
    long_list();
    read_counters();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE host_reads %0d", host_read_count);
    $display("FIGURE host_writes %0d", host_write_count);
    $display("FIGURE writebacks %0d", store_writebacks);
    $display("FIGURE fetches %0d", store_fetches);
    if (expected.size() != 0)
      model.fail($sformatf("%0d responses never came", expected.size()));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", model.errors, test_name);
    $finish;
  endtask

  initial begin
    model = clp_ref_pkg::the_model();
    model.seal_without_page = SEAL_WITHOUT_PAGE;
    model.writes_count_poisoned = WRITES_COUNT_POISONED;
    for (int l = 0; l < LANES; l++) begin
      pushes_queued[l] = 0;
      starved[l] = 0;
    end
    rst_core_n = 0;
    rst_dram_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 150000;
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("window=%d", window_length))
      window_length = 8192;
    model.seed = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(model.next64());
    self_check();
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "stress": run_stress();
      "rates": run_rates();
      "remap": run_remap();
      "poison": run_poison();
      "persist": run_persist();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "directed": run_directed();
      "corners": run_corners();
      "reset_owed": run_reset_owed();
      default: model.fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

  // the model expands what it compresses
  task automatic self_check();
    encoding_t encoding;
    line_t line;
    line_t back;
    for (int n = 0; n < 200; n++) begin
      line = model.line_of_code(n % 8 == 7 ? CODE_RAW : n % 8);
      encoding = compress(line, 1);
      if (!expand(encoding.stream, int'(encoding.size), back) || back != line)
        model.fail($sformatf("reference model: code %0d does not expand to its line", encoding.code));
      if (int'(encoding.size) != SIZE_RAW && (encoding.stream >> encoding.size) != '0)
        model.fail("reference model: stream bits beyond the size");
    end
  endtask

endmodule
