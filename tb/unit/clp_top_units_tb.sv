`timescale 1ps/1ps

module clp_top_units_tb;
  import clp_pkg::*;

  localparam int HALF = 470;
  localparam int SPACE = 1024;
  localparam int PROGRAM = 4096;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int DRAM_RESET_CYCLES = 26;
  localparam int RESET_DEPTH = 9;

  // latencies with nothing ahead, in clk_core edges from the hw_ acceptance
  localparam int WRITE_TO_BEAT = 5;
  localparam int READ_TO_LOOKUP = 3;
  localparam int CFG_READ_TO_RESPONSE = 3;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dram_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;

  logic hw_valid = 1'b0;
  logic hw_ready;
  logic [1:0] hw_op = '0;
  logic [ADDR_BITS-1:0] hw_addr = '0;
  logic [LINE_BITS-1:0] hw_data = '0;
  logic hr_valid;
  logic hr_ready = 1'b0;
  logic [1:0] hr_status;
  logic [LINE_BITS-1:0] hr_data;

  logic [3:0] pg_wr_valid;
  logic [3:0] pg_wr_ready = '0;
  logic [3:0][PAGE_BITS-1:0] pg_wr_page;
  logic [3:0][6:0] pg_wr_beat;
  logic [3:0][BEAT_BITS-1:0] pg_wr_data;
  logic [3:0] pg_rq_valid;
  logic [3:0] pg_rq_ready = '0;
  logic [3:0][PAGE_BITS-1:0] pg_rq_page;
  logic [3:0][6:0] pg_rq_beat;
  logic [3:0][1:0] pg_rq_count;
  logic [3:0] pg_rd_valid = '0;
  logic [3:0] pg_rd_ready;
  logic [3:0][BEAT_BITS-1:0] pg_rd_data = '0;
  logic rm_req_valid;
  logic rm_req_ready = 1'b0;
  logic [63:0] rm_req_data;
  logic rm_rsp_valid = 1'b0;
  logic rm_rsp_ready;
  logic [63:0] rm_rsp_data = '0;
  logic clk_dram_ch0;
  logic clk_dram_ch1;
  logic clk_dram_ch2;
  logic clk_dram_ch3;
  logic clk_dram_rm;

  always #HALF clk_core = !clk_core;

  clp_top dut (
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_op(hw_op),
    .hw_addr(hw_addr),
    .hw_data(hw_data),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_status(hr_status),
    .hr_data(hr_data),
    .pg0_wr_valid(pg_wr_valid[0]),
    .pg0_wr_ready(pg_wr_ready[0]),
    .pg0_wr_page(pg_wr_page[0]),
    .pg0_wr_beat(pg_wr_beat[0]),
    .pg0_wr_data(pg_wr_data[0]),
    .pg0_rq_valid(pg_rq_valid[0]),
    .pg0_rq_ready(pg_rq_ready[0]),
    .pg0_rq_page(pg_rq_page[0]),
    .pg0_rq_beat(pg_rq_beat[0]),
    .pg0_rq_count(pg_rq_count[0]),
    .pg0_rd_valid(pg_rd_valid[0]),
    .pg0_rd_ready(pg_rd_ready[0]),
    .pg0_rd_data(pg_rd_data[0]),
    .pg1_wr_valid(pg_wr_valid[1]),
    .pg1_wr_ready(pg_wr_ready[1]),
    .pg1_wr_page(pg_wr_page[1]),
    .pg1_wr_beat(pg_wr_beat[1]),
    .pg1_wr_data(pg_wr_data[1]),
    .pg1_rq_valid(pg_rq_valid[1]),
    .pg1_rq_ready(pg_rq_ready[1]),
    .pg1_rq_page(pg_rq_page[1]),
    .pg1_rq_beat(pg_rq_beat[1]),
    .pg1_rq_count(pg_rq_count[1]),
    .pg1_rd_valid(pg_rd_valid[1]),
    .pg1_rd_ready(pg_rd_ready[1]),
    .pg1_rd_data(pg_rd_data[1]),
    .pg2_wr_valid(pg_wr_valid[2]),
    .pg2_wr_ready(pg_wr_ready[2]),
    .pg2_wr_page(pg_wr_page[2]),
    .pg2_wr_beat(pg_wr_beat[2]),
    .pg2_wr_data(pg_wr_data[2]),
    .pg2_rq_valid(pg_rq_valid[2]),
    .pg2_rq_ready(pg_rq_ready[2]),
    .pg2_rq_page(pg_rq_page[2]),
    .pg2_rq_beat(pg_rq_beat[2]),
    .pg2_rq_count(pg_rq_count[2]),
    .pg2_rd_valid(pg_rd_valid[2]),
    .pg2_rd_ready(pg_rd_ready[2]),
    .pg2_rd_data(pg_rd_data[2]),
    .pg3_wr_valid(pg_wr_valid[3]),
    .pg3_wr_ready(pg_wr_ready[3]),
    .pg3_wr_page(pg_wr_page[3]),
    .pg3_wr_beat(pg_wr_beat[3]),
    .pg3_wr_data(pg_wr_data[3]),
    .pg3_rq_valid(pg_rq_valid[3]),
    .pg3_rq_ready(pg_rq_ready[3]),
    .pg3_rq_page(pg_rq_page[3]),
    .pg3_rq_beat(pg_rq_beat[3]),
    .pg3_rq_count(pg_rq_count[3]),
    .pg3_rd_valid(pg_rd_valid[3]),
    .pg3_rd_ready(pg_rd_ready[3]),
    .pg3_rd_data(pg_rd_data[3]),
    .rm_req_valid(rm_req_valid),
    .rm_req_ready(rm_req_ready),
    .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid),
    .rm_rsp_ready(rm_rsp_ready),
    .rm_rsp_data(rm_rsp_data),
    .clk_dram_ch0(clk_dram_ch0),
    .clk_dram_ch1(clk_dram_ch1),
    .clk_dram_ch2(clk_dram_ch2),
    .clk_dram_ch3(clk_dram_ch3),
    .clk_dram_rm(clk_dram_rm),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // edge numbers: the edge at which `cycle` reads k is edge k
  task automatic wait_edge(input int edge_number);
    while (cycle <= edge_number)
      @(posedge clk_core);
  endtask

  // clk_dram as seen just after each clk_core edge: 1 when it rose with that edge
  logic dram_rose [0:65535];
  always @(posedge clk_core) begin
    #1;
    dram_rose[cycle - 1] = clk_dram_ch0;
  end

  // host program
  logic [1:0] program_op [PROGRAM];
  logic [ADDR_BITS-1:0] program_addr [PROGRAM];
  logic [LINE_BITS-1:0] program_data [PROGRAM];
  logic [63:0] program_expect [PROGRAM];
  bit program_check [PROGRAM];
  int program_count = 0;
  int program_next = 0;
  int hw_valid_percent = 100;
  int hr_ready_percent = 100;
  int first_accept = -1;
  int last_accept = -1;

  // reference model
  logic [LINE_BITS-1:0] memory [SPACE];
  bit written [SPACE];
  int write_count [SPACE];
  logic [LINE_BITS-1:0] expect_data [PROGRAM];
  logic [1:0] expect_status [PROGRAM];
  bit expect_check [PROGRAM];
  int expect_head = 0;
  int expect_tail = 0;
  int need_addr [PROGRAM];
  int need_count [PROGRAM];
  int need_head = 0;
  int need_tail = 0;
  int accepted_writes = 0;
  int accepted_reads = 0;
  int responses = 0;
  int first_response = -1;
  int last_response = -1;

  task automatic add_op(input logic [1:0] op, input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] data,
                        input logic [63:0] expected, input bit check_value);
    program_op[program_count % PROGRAM] = op;
    program_addr[program_count % PROGRAM] = addr;
    program_data[program_count % PROGRAM] = data;
    program_expect[program_count % PROGRAM] = expected;
    program_check[program_count % PROGRAM] = check_value;
    program_count++;
  endtask

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int i = 0; i < LINE_BITS / 32; i++)
      line[32*i +: 32] = $urandom;
    return line;
  endfunction

  task automatic add_write(input int addr);
    add_op(OP_WRITE, ADDR_BITS'(addr), random_line(), '0, 1'b0);
  endtask

  task automatic add_read(input int addr);
    add_op(OP_READ, ADDR_BITS'(addr), random_line(), '0, 1'b1);
  endtask

  task automatic add_cfg_write(input logic [7:0] register, input logic [63:0] value);
    add_op(OP_CFG_WRITE, {$urandom, register} , {448'd0, value}, '0, 1'b0);
  endtask

  task automatic add_cfg_read(input logic [7:0] register, input logic [63:0] expected, input bit check_value);
    add_op(OP_CFG_READ, {24'h5a5a5a, register}, random_line(), expected, check_value);
  endtask

  // driver: a valid op stays on the channel until it is accepted
  always @(negedge clk_core) begin
    if (program_next < program_count && (hw_valid || $urandom % 100 < hw_valid_percent)) begin
      hw_valid <= 1'b1;
      hw_op <= program_op[program_next % PROGRAM];
      hw_addr <= program_addr[program_next % PROGRAM];
      hw_data <= program_data[program_next % PROGRAM];
    end else begin
      hw_valid <= 1'b0;
      hw_data <= random_line();
    end
    hr_ready <= $urandom % 100 < hr_ready_percent;
  end

  // acceptance on hw_, applied to the model in host order
  always @(posedge clk_core) begin
    if (hw_valid === 1'b1 && hw_ready === 1'b1) begin
      int index;
      index = hw_addr % SPACE;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      case (hw_op)
        OP_WRITE: begin
          memory[index] = hw_data;
          written[index] = 1'b1;
          write_count[index]++;
          accepted_writes++;
        end
        OP_READ: begin
          expect_data[expect_tail % PROGRAM] = written[index] ? memory[index] : '0;
          expect_status[expect_tail % PROGRAM] = ST_OK;
          expect_check[expect_tail % PROGRAM] = 1'b1;
          expect_tail++;
          need_addr[need_tail % PROGRAM] = index;
          need_count[need_tail % PROGRAM] = write_count[index];
          need_tail++;
          accepted_reads++;
        end
        OP_CFG_READ: begin
          expect_data[expect_tail % PROGRAM] = {448'd0, program_expect[program_next % PROGRAM]};
          expect_status[expect_tail % PROGRAM] = ST_OK;
          expect_check[expect_tail % PROGRAM] = program_check[program_next % PROGRAM];
          expect_tail++;
        end
        default: ;
      endcase
      program_next++;
    end
  end

  // a lookup may leave only once every earlier write to its line has been acknowledged
  always @(posedge clk_core) begin
    if (dut.lk_valid === 1'b1 && dut.lk_ready === 1'b1) begin
      int index;
      index = dut.lk_addr % SPACE;
      check(need_head != need_tail, "lookup without a read");
      check(need_addr[need_head % PROGRAM] == index, "lookup out of order");
      check(dut.u_remap.acked[index] >= need_count[need_head % PROGRAM], "read passed a write in flight");
      need_head++;
    end
  end

  // responses, in request order
  always @(posedge clk_core) begin
    if (hr_valid === 1'b1 && hr_ready === 1'b1) begin
      responses++;
      if (first_response < 0)
        first_response = cycle;
      last_response = cycle;
      if (expect_head == expect_tail) begin
        check(1'b0, "response with nothing expected");
      end else begin
        if (expect_check[expect_head % PROGRAM]) begin
          check(hr_data === expect_data[expect_head % PROGRAM], $sformatf("response %0d data", responses));
          check(hr_status === expect_status[expect_head % PROGRAM], $sformatf("response %0d status", responses));
        end
        expect_head++;
      end
    end
  end

  task automatic run_program(input int limit);
    int start;
    start = cycle;
    while ((program_next < program_count || expect_head != expect_tail) && cycle - start < limit)
      @(posedge clk_core);
    check(program_next == program_count && expect_head == expect_tail, "program did not finish");
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // lane stand-in errors
  function automatic int partition_errors();
    return dut.u_lane0.errors + dut.u_lane1.errors + dut.u_lane2.errors + dut.u_lane3.errors + dut.u_remap.errors;
  endfunction

  // model after a core reset: every mapping is gone, and so is every op in flight
  task automatic forget_core_state();
    for (int i = 0; i < SPACE; i++) begin
      written[i] = 1'b0;
      write_count[i] = dut.u_remap.acked[i];
    end
    expect_head = expect_tail;
    need_head = need_tail;
    program_next = program_count;
  endtask

  // resets are driven between edges, so the edge after `at` is the first to see them
  task automatic set_resets(input logic core_n, input logic dram_n);
    @(negedge clk_core);
    rst_core_n = core_n;
    rst_dram_n = dram_n;
  endtask

  task automatic wait_sweep();
    while (hw_ready !== 1'b1)
      @(posedge clk_core);
  endtask

  // edges at which the top's own units are in reset
  int top_resets = 0;
  always @(posedge clk_core)
    if (dut.rst_n !== 1'b1)
      top_resets++;

  int lane_core_edges [4];
  int lane_dram_edges [4];

  task automatic snapshot_resets();
    lane_core_edges[0] = dut.u_lane0.core_reset_edges;
    lane_core_edges[1] = dut.u_lane1.core_reset_edges;
    lane_core_edges[2] = dut.u_lane2.core_reset_edges;
    lane_core_edges[3] = dut.u_lane3.core_reset_edges;
    lane_dram_edges[0] = dut.u_lane0.dram_reset_edges;
    lane_dram_edges[1] = dut.u_lane1.dram_reset_edges;
    lane_dram_edges[2] = dut.u_lane2.dram_reset_edges;
    lane_dram_edges[3] = dut.u_lane3.dram_reset_edges;
  endtask

  // the partitions leave and enter reset on the same edge
  task automatic check_core_reset_edges(input int first, input int last);
    check(dut.u_lane0.core_reset_first == first && dut.u_lane0.core_reset_last == last, $sformatf("lane 0 core reset %0d..%0d, expected %0d..%0d", dut.u_lane0.core_reset_first, dut.u_lane0.core_reset_last, first, last));
    check(dut.u_lane1.core_reset_first == first && dut.u_lane1.core_reset_last == last, "lane 1 core reset edges");
    check(dut.u_lane2.core_reset_first == first && dut.u_lane2.core_reset_last == last, "lane 2 core reset edges");
    check(dut.u_lane3.core_reset_first == first && dut.u_lane3.core_reset_last == last, "lane 3 core reset edges");
  endtask

  task automatic check_dram_reset_edges(input int first, input int last);
    check(dut.u_lane0.dram_reset_first == first && dut.u_lane0.dram_reset_last == last, $sformatf("lane 0 dram reset %0d..%0d, expected %0d..%0d", dut.u_lane0.dram_reset_first, dut.u_lane0.dram_reset_last, first, last));
    check(dut.u_lane1.dram_reset_first == first && dut.u_lane1.dram_reset_last == last, "lane 1 dram reset edges");
    check(dut.u_lane2.dram_reset_first == first && dut.u_lane2.dram_reset_last == last, "lane 2 dram reset edges");
    check(dut.u_lane3.dram_reset_first == first && dut.u_lane3.dram_reset_last == last, "lane 3 dram reset edges");
  endtask

  // clk_dram rises on edges of one parity only, from `from` to `to`
  task automatic check_dram_phase(input int first_rise, input int to, input string label);
    for (int e = first_rise - 1; e <= to; e++) begin
      check(dram_rose[e] !== 1'bx, $sformatf("%s: clk_dram unknown at edge %0d", label, e));
      check(dram_rose[e] === ((e - first_rise) % 2 == 0 ? 1'b1 : 1'b0), $sformatf("%s: clk_dram at edge %0d", label, e));
    end
  endtask

  function automatic int next_dram_edge(input int from);
    int e;
    e = from;
    while (dram_rose[e] !== 1'b1)
      e++;
    return e;
  endfunction

  // ---------------------------------------------------------------- tests

  task automatic test_joint_reset(input bit first_time);
    int assert_edge;
    int release_edge;
    int clear_edge;
    int dram_release;
    snapshot_resets();
    @(negedge clk_core);
    assert_edge = cycle;
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    repeat (DRAM_RESET_CYCLES) @(negedge clk_core);
    release_edge = cycle;
    rst_core_n = 1'b1;
    rst_dram_n = 1'b1;
    @(posedge clk_core);
    check(hw_ready === 1'b0 && hr_valid === 1'b0, "host handshakes low in reset");
    idle(40);

    // the synchronizer sees the release at release_edge + 1, the clear acts two edges later
    clear_edge = release_edge + 2;
    check_dram_phase(clear_edge + 2, release_edge + 30, "joint reset");
    check_core_reset_edges(assert_edge + RESET_DEPTH, release_edge + RESET_DEPTH);
    // the clear stretches one clk_dram period while the pipeline still holds the partitions in reset
    dram_release = next_dram_edge(release_edge);
    repeat (RESET_DEPTH) dram_release = next_dram_edge(dram_release + 1);
    check(dut.u_lane0.dram_reset_first <= assert_edge + 4 + 2 * RESET_DEPTH, "dram reset reached the lanes late");
    check(dram_release > clear_edge, "the clear came after the partitions left reset");
    // from power-up clk_dram is unknown until the clear, so its edges before it cannot be counted
    if (!first_time)
      check_dram_reset_edges(dut.u_lane0.dram_reset_first, dram_release);
    check(dut.u_remap.rst_dram_n === 1'b1 && dut.u_remap.rst_core_n === 1'b1, "remap out of reset");
    wait_sweep();
    forget_core_state();
  endtask

  task automatic test_connections();
    logic [41:0] pattern;
    pattern = {$urandom, $urandom};
    scan_in = pattern;
    pg_rd_valid = 4'b1010;
    pg_wr_ready = 4'b0110;
    pg_rq_ready = 4'b1100;
    for (int l = 0; l < 4; l++)
      pg_rd_data[l] = {8{$urandom}};
    rm_rsp_valid = 1'b1;
    rm_req_ready = 1'b1;
    rm_rsp_data = {$urandom, $urandom};
    #1;
    check(scan_out[37:0] === ~pattern[37:0], "partition scan chains");
    check(scan_out[41:38] === 4'b0, "top chains tied low");
    for (int l = 0; l < 4; l++) begin
      logic [BEAT_BITS-1:0] beat;
      beat = pg_rd_data[l];
      check(pg_wr_valid[l] === pg_rd_valid[l] && pg_wr_data[l] === beat, $sformatf("pg%0d_wr", l));
      check(pg_rd_ready[l] === pg_wr_ready[l] && pg_rq_valid[l] === pg_rq_ready[l], $sformatf("pg%0d ready", l));
      check(pg_wr_page[l] === PAGE_BITS'(l) && pg_rq_count[l] === 2'(l), $sformatf("pg%0d lane", l));
      check(pg_rq_page[l] === beat[PAGE_BITS-1:0] && pg_wr_beat[l] === 7'(l) && pg_rq_beat[l] === 7'(l), $sformatf("pg%0d rq", l));
    end
    check(rm_req_valid === 1'b1 && rm_req_data === rm_rsp_data && rm_rsp_ready === 1'b1, "rm_ loop");
    check(clk_dram_ch0 === dut.clk_dram && clk_dram_ch1 === dut.clk_dram && clk_dram_ch2 === dut.clk_dram &&
          clk_dram_ch3 === dut.clk_dram && clk_dram_rm === dut.clk_dram, "forwarded clocks");
    pg_rd_valid = '0;
    pg_wr_ready = '0;
    pg_rq_ready = '0;
    rm_rsp_valid = 1'b0;
    rm_req_ready = 1'b0;
  endtask

  task automatic test_write_rate();
    int beats_before;
    int beats_after;
    int start;
    $display("test: write stream at the lanes' rate");
    beats_before = dut.u_lane0.beats_received + dut.u_lane1.beats_received + dut.u_lane2.beats_received + dut.u_lane3.beats_received;
    first_accept = -1;
    for (int i = 0; i < 128; i++)
      add_write(i);
    start = cycle;
    run_program(1000);
    check(last_accept - first_accept < 128 * BEATS_PER_LINE / LANES, $sformatf("128 writes took %0d cycles", last_accept - first_accept + 1));
    idle(4 * BEATS_PER_LINE + 10);
    beats_after = dut.u_lane0.beats_received + dut.u_lane1.beats_received + dut.u_lane2.beats_received + dut.u_lane3.beats_received;
    check(beats_after - beats_before == 128 * BEATS_PER_LINE, "every beat reached its lane");
    $display("  128 writes accepted in %0d cycles", last_accept - first_accept + 1);
  endtask

  task automatic test_read_rate();
    $display("test: read stream at the lanes' rate");
    responses = 0;
    first_response = -1;
    for (int i = 0; i < 128; i++)
      add_read(i);
    run_program(2000);
    check(last_response - first_response < 128 * BEATS_PER_LINE / LANES, $sformatf("128 responses took %0d cycles", last_response - first_response + 1));
    $display("  128 responses in %0d cycles", last_response - first_response + 1);
  endtask

  // configuration reads wait on no lane, so they show the ingress rate
  task automatic test_ingress_rate();
    $display("test: configuration reads at one a cycle");
    first_accept = -1;
    responses = 0;
    first_response = -1;
    for (int i = 0; i < 128; i++)
      add_cfg_read(i % 2 == 0 ? CFG_CTRL : CFG_LOW_WATER, i % 2 == 0 ? 64'h1 : 64'h4, 1'b1);
    run_program(400);
    check(last_accept - first_accept == 127, $sformatf("128 configuration reads accepted in %0d cycles", last_accept - first_accept + 1));
    check(last_response - first_response == 127, $sformatf("128 configuration reads answered in %0d cycles", last_response - first_response + 1));
    $display("  128 configuration reads accepted in %0d cycles", last_accept - first_accept + 1);
  endtask

  // first event of each kind after the monitor is armed
  bit latency_armed = 1'b0;
  int latency_accept;
  int latency_lookup;
  int latency_beat;
  int latency_response;

  always @(posedge clk_core) begin
    if (latency_armed) begin
      if (hw_valid === 1'b1 && hw_ready === 1'b1 && latency_accept < 0)
        latency_accept = cycle;
      if (dut.lk_valid === 1'b1 && dut.lk_ready === 1'b1 && latency_lookup < 0)
        latency_lookup = cycle;
      if ((|(dut.lw_valid & dut.lw_ready)) === 1'b1 && latency_beat < 0)
        latency_beat = cycle;
      if (hr_valid === 1'b1 && latency_response < 0)
        latency_response = cycle - 1;
    end
  end

  task automatic measure(input logic [1:0] op, input int addr, output int lookup, output int beat, output int response);
    idle(20);
    latency_accept = -1;
    latency_lookup = -1;
    latency_beat = -1;
    latency_response = -1;
    latency_armed = 1'b1;
    if (op == OP_WRITE)
      add_write(addr);
    else if (op == OP_READ)
      add_read(addr);
    else
      add_cfg_read(CFG_CTRL, 64'h1, 1'b1);
    run_program(200);
    idle(20);
    latency_armed = 1'b0;
    lookup = latency_lookup - latency_accept;
    beat = latency_beat - latency_accept;
    response = latency_response - latency_accept;
  endtask

  task automatic test_latency();
    int lookup;
    int beat;
    int response;
    $display("test: latencies with nothing ahead");
    measure(OP_WRITE, 45, lookup, beat, response);
    check(beat == WRITE_TO_BEAT, $sformatf("hw_ write to its first lw_ beat %0d cycles", beat));
    $display("  hw_ write to its first lw_ beat: %0d", beat);
    measure(OP_READ, 46, lookup, beat, response);
    check(lookup == READ_TO_LOOKUP, $sformatf("hw_ read to its lookup at lk_ %0d cycles", lookup));
    $display("  hw_ read to its lookup at lk_: %0d", lookup);
    measure(OP_CFG_READ, 0, lookup, beat, response);
    check(response == CFG_READ_TO_RESPONSE, $sformatf("configuration read to hr_valid %0d cycles", response));
    $display("  configuration read to hr_valid: %0d", response);
  endtask

  task automatic test_random(input int count, input int space);
    $display("test: random traffic, %0d ops over %0d lines", count, space);
    for (int i = 0; i < count; i++) begin
      int kind;
      kind = $urandom % 10;
      if (kind < 4)
        add_write($urandom % space);
      else if (kind < 9)
        add_read($urandom % space);
      else
        add_cfg_read(CFG_CTRL, 64'd1, 1'b1);
    end
    run_program(count * 40);
  endtask

  task automatic test_hazard();
    int held;
    $display("test: read held behind a write to its line");
    dut.u_remap.ack_delay = 40;
    add_write(12);
    add_read(12);
    add_write(13);
    add_read(13);
    add_write(14);
    add_read(14);
    held = 0;
    while (program_next < program_count) begin
      @(posedge clk_core);
      if (hw_valid && !hw_ready)
        held++;
    end
    run_program(400);
    check(held > 30, $sformatf("hw_ stalled %0d cycles behind the acknowledgment", held));
    dut.u_remap.ack_delay = 3;
  endtask

  // a read at every distance behind a write to its line, with writes of the same lane between them,
  // and acknowledgments as early as the stand-ins allow
  task automatic test_hazard_distance();
    $display("test: reads at every distance behind a write to their line");
    dut.u_remap.ack_delay = 0;
    dut.u_lane2.up_delay = 0;
    for (int gap = 0; gap < 12; gap++) begin
      add_write(302);
      for (int k = 0; k < gap; k++) begin
        if (k % 3 == 0)
          add_write(306 + 4 * k);
        else if (k % 3 == 1)
          add_read(303 + 4 * k);
        else
          add_cfg_read(CFG_CTRL, 64'h1, 1'b1);
      end
      add_read(302);
      add_write(302);
      add_read(302);
    end
    run_program(4000);
    dut.u_remap.ack_delay = 3;
    dut.u_lane2.up_delay = 4;
  endtask

  // more writes to one lane than the scoreboard holds, each read back while acknowledgments lag
  task automatic test_scoreboard_full();
    int lines;
    $display("test: writes beyond the scoreboard depth of a lane");
    dut.u_remap.ack_delay = 120;
    lines = dut.u_lane0.lines_received;
    for (int i = 0; i < 11; i++)
      add_write(400 + 4 * i);
    for (int i = 0; i < 11; i++)
      add_read(400 + 4 * i);
    idle(100);
    check(dut.u_lane0.lines_received - lines == 8, $sformatf("%0d lines reached lane 0 before the first acknowledgment", dut.u_lane0.lines_received - lines));
    run_program(3000);
    dut.u_remap.ack_delay = 3;
  endtask

  task automatic test_credits();
    int lookups;
    $display("test: mapping credits");
    dut.u_lane0.lr_delay_min = 60;
    dut.u_lane0.lr_delay_max = 60;
    lookups = dut.u_remap.lookups;
    for (int i = 0; i < MAP_CREDITS + 6; i++)
      add_read(4 * i + 256);
    idle(50);
    check(dut.u_remap.lookups - lookups == MAP_CREDITS, $sformatf("%0d lookups before the first line returned", dut.u_remap.lookups - lookups));
    run_program(1000);
    check(dut.u_lane0.max_outstanding == MAP_CREDITS, "lane 0 held its credits");
    dut.u_lane0.lr_delay_min = 3;
    dut.u_lane0.lr_delay_max = 3;
  endtask

  task automatic test_lookup_order();
    $display("test: a later write waits for the read's lookup");
    dut.u_remap.lk_ready_percent = 0;
    dut.u_lane1.up_delay = 0;
    add_write(21);
    idle(30);
    add_read(21);
    add_write(21);
    add_read(21);
    idle(40);
    dut.u_remap.lk_ready_percent = 100;
    run_program(400);
    dut.u_lane1.up_delay = 4;
  endtask

  task automatic test_config();
    logic [63:0] status;
    int writes;
    int reads;
    $display("test: configuration registers");
    add_cfg_read(CFG_CTRL, 64'h1, 1'b1);
    add_cfg_write(CFG_CTRL, 64'h0);
    add_cfg_read(CFG_CTRL, 64'h0, 1'b1);
    add_cfg_write(CFG_SEAL_RESIDUE, 64'hffff_ffff_ffff_ffea);
    add_cfg_read(CFG_SEAL_RESIDUE, 64'h2a, 1'b1);
    add_cfg_read(CFG_LOW_WATER, 64'h4, 1'b1);
    add_cfg_write(CFG_LOW_WATER, 64'h9);
    add_cfg_read(CFG_LOW_WATER, 64'h9, 1'b1);
    add_cfg_read(CFG_FLUSH, 64'h0, 1'b1);
    add_cfg_read(8'h09, 64'h0, 1'b1);
    add_cfg_read(8'h20, 64'h0, 1'b1);
    add_cfg_read(8'hff, 64'h0, 1'b1);
    add_cfg_write(8'h09, 64'h1234);
    run_program(200);
    idle(4);
    check(dut.u_lane0.cfg_compress_en === 1'b0 && dut.u_lane3.cfg_compress_en === 1'b0, "compression disabled at the lanes");
    check(dut.u_lane1.cfg_seal_residue === 6'h2a && dut.u_lane2.cfg_seal_residue === 6'h2a, "seal residue at the lanes");
    check(dut.u_remap.cf_low_water === 7'd9, "low water at the remap");

    // free pages: a push shows in the count read right behind it
    add_cfg_write(CFG_FREE_PAGE2, 64'hffff_ffff_ff12_3456);
    add_cfg_read(CFG_FREE_PAGE2, 64'h1, 1'b1);
    add_cfg_write(CFG_FREE_PAGE0, 64'h11);
    add_cfg_write(CFG_FREE_PAGE0, 64'h12);
    add_cfg_read(CFG_FREE_PAGE0, 64'h2, 1'b1);
    add_cfg_read(CFG_FREE_PAGE1, 64'h0, 1'b1);
    status = {54'd0, 1'b0, 1'b0, 4'b1010, 4'b1111};
    add_cfg_read(CFG_STATUS, status, 1'b1);
    run_program(200);
    check(dut.u_remap.cf_fp_pulses == 3 && dut.u_remap.cf_fp_last_lane == 2'd0 && dut.u_remap.cf_fp_last_page == 24'h12, "free-page pushes reach the remap");
    add_cfg_write(CFG_CTRL, 64'h1);
    run_program(100);
    idle(3);
    check(dut.u_lane2.cfg_compress_en === 1'b1, "compression enabled again");

    // counters: writes and reads are counted at dispatch, events as they arrive
    writes = dut.u_config.count[0];
    reads = dut.u_config.count[1];
    add_write(40);
    add_read(40);
    add_cfg_read(CFG_CNT_WRITES, 64'(writes + 1), 1'b1);
    add_cfg_read(CFG_CNT_READS, 64'(reads + 1), 1'b1);
    run_program(200);
    for (int i = 0; i < 6; i++) begin
      repeat (i + 1) begin
        @(negedge clk_core);
        dut.u_remap.events = 6'(1 << i);
        @(negedge clk_core);
      end
    end
    idle(4);
    add_cfg_read(CFG_CNT_HITS, 64'd1, 1'b1);
    add_cfg_read(CFG_CNT_MISSES, 64'd2, 1'b1);
    add_cfg_read(CFG_CNT_WRITEBACKS, 64'd3, 1'b1);
    add_cfg_read(CFG_CNT_ECC_CORRECTED, 64'd4, 1'b1);
    add_cfg_read(CFG_CNT_ECC_FATAL, 64'd5, 1'b1);
    add_cfg_read(CFG_CNT_POISONED, 64'd6, 1'b1);
    run_program(200);
  endtask

  task automatic test_flush();
    int writes_before;
    int done_cycle;
    int lookup_cycle;
    int lane_lines;
    $display("test: flush sequence");
    dut.u_remap.ack_delay = 30;
    dut.u_remap.flush_delay = 15;
    dut.u_lane0.flush_delay = 3;
    dut.u_lane1.flush_delay = 25;
    dut.u_lane2.flush_delay = 8;
    dut.u_lane3.flush_delay = 1;
    for (int i = 0; i < 8; i++)
      add_write(64 + i);
    add_cfg_write(CFG_FLUSH, 64'h1);
    add_read(66);
    add_write(67);
    add_cfg_read(CFG_FLUSH, 64'h0, 1'b1);
    add_cfg_read(CFG_STATUS, 64'h0, 1'b0);
    writes_before = accepted_writes + 8;
    lane_lines = dut.u_lane3.lines_received;

    // the lanes see cfg_flush only after every write has been acknowledged
    while (dut.u_lane0.cfg_flush !== 1'b1)
      @(posedge clk_core);
    check(dut.u_remap.acks_sent == dut.u_remap.updates && dut.u_remap.updates >= writes_before - 0, "cfg_flush after every acknowledgment");
    check(dut.u_lane1.cfg_flush === 1'b1 && dut.u_lane2.cfg_flush === 1'b1 && dut.u_lane3.cfg_flush === 1'b1, "cfg_flush to every lane at once");

    // the remap sees cf_flush only after the last lane is done
    while (dut.u_remap.cf_flush !== 1'b1)
      @(posedge clk_core);
    check(dut.u_lane0.flush_done_sent == dut.u_lane0.flush_pulses && dut.u_lane1.flush_done_sent == dut.u_lane1.flush_pulses &&
          dut.u_lane2.flush_done_sent == dut.u_lane2.flush_pulses && dut.u_lane3.flush_done_sent == dut.u_lane3.flush_pulses,
          "cf_flush after every cfg_flush_done");
    check(dut.u_lane3.lines_received == lane_lines + 2, "no later write dispatched during the flush");
    run_program(400);
    done_cycle = dut.u_remap.cf_flush_done_cycle;
    lookup_cycle = dut.u_remap.lookup_cycle[66];
    check(lookup_cycle > done_cycle, $sformatf("later read looked up at %0d, flush ended at %0d", lookup_cycle, done_cycle));
    check(dut.u_remap.cf_flush_pulses == 1, "one cf_flush pulse");
    dut.u_remap.ack_delay = 3;
  endtask

  task automatic test_shift();
    int fall;
    logic [41:0] pattern;
    $display("test: shift mode and the phase after it");
    @(negedge clk_core);
    test_mode = 1'b1;
    scan_en = 1'b1;
    pattern = {$urandom, $urandom};
    scan_in = pattern;
    idle(12);
    for (int e = cycle - 10; e < cycle - 1; e++)
      check(dram_rose[e] === 1'b1, "clk_dram follows clk_core in shift");
    check(scan_out[37:0] === ~pattern[37:0], "chains in shift");
    @(negedge clk_core);
    scan_en = 1'b0;
    @(negedge clk_core);
    fall = cycle;
    test_mode = 1'b0;
    idle(20);
    check_dram_phase(fall + 1, fall + 18, "after shift");
  endtask

  task automatic traffic_in_background(input int count, input int space);
    for (int i = 0; i < count; i++) begin
      if ($urandom % 2 == 0)
        add_write($urandom % space);
      else
        add_read($urandom % space);
    end
  endtask

  task automatic test_core_reset();
    int assert_edge;
    int release_edge;
    int rise;
    int dram_edges;
    $display("test: rst_core_n alone, in traffic, at its minimum length");
    traffic_in_background(400, 64);
    idle(150);
    snapshot_resets();
    rise = next_dram_edge(cycle - 4);
    @(negedge clk_core);
    assert_edge = cycle;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    release_edge = cycle;
    rst_core_n = 1'b1;

    // the host keeps a read on the channel from the first cycle after the reset
    program_next = program_count;
    idle(RESET_DEPTH + 1);
    forget_core_state();
    add_read(5);
    @(posedge clk_core);
    check(hw_ready === 1'b0 && hr_valid === 1'b0, "host handshakes low after the reset");
    idle(4);
    check_core_reset_edges(assert_edge + RESET_DEPTH, release_edge + RESET_DEPTH);
    check(dut.u_lane2.dram_reset_edges == lane_dram_edges[2], "no dram reset");
    check_dram_phase(rise, cycle - 2, "core reset alone");
    run_program(600);
    check(dut.u_remap.lookup_cycle[5] > release_edge + RESET_DEPTH, "first read after the sweep");
  endtask

  task automatic test_dram_reset();
    int assert_edge;
    int release_edge;
    int rise;
    int dram_release;
    int accepted;
    int top_resets_before;
    $display("test: rst_dram_n alone, in traffic, at its minimum length");
    traffic_in_background(300, 64);
    idle(60);
    // more traffic, so that the host has ops to send through the whole reset
    traffic_in_background(100, 64);
    snapshot_resets();
    rise = next_dram_edge(cycle - 4);
    accepted = program_next;
    top_resets_before = top_resets;
    @(negedge clk_core);
    assert_edge = cycle;
    rst_dram_n = 1'b0;
    repeat (DRAM_RESET_CYCLES) @(negedge clk_core);
    release_edge = cycle;
    rst_dram_n = 1'b1;
    idle(40);
    check(program_next - accepted > 10, $sformatf("host traffic continued through the dram reset (%0d ops)", program_next - accepted));
    $display("  %0d ops accepted during the dram reset", program_next - accepted);
    check(top_resets == top_resets_before, "the top's own logic stayed out of reset");
    dram_release = next_dram_edge(release_edge);
    check_dram_reset_edges(next_dram_edge(assert_edge) + 2 * RESET_DEPTH, dram_release + 2 * RESET_DEPTH);
    check(dut.u_lane1.core_reset_edges == lane_core_edges[1], "no core reset");
    check_dram_phase(rise, cycle - 2, "dram reset alone");
    run_program(3000);
  endtask

  task automatic test_joint_in_traffic();
    $display("test: joint reset in traffic, at the minimum length");
    traffic_in_background(300, 64);
    idle(70);
    program_next = program_count;
    test_joint_reset(1'b0);
    add_read(7);
    add_write(7);
    add_read(7);
    run_program(300);
  endtask

  // control outputs toward the partitions are known once reset has reached them
  task automatic check_known();
    check((^{hw_ready, hr_valid, dut.lw_valid, dut.lr_ready, dut.up_ready, dut.mp_valid, dut.fp_valid,
             dut.cfg_flush, dut.cfg_compress_en, dut.cfg_seal_residue, dut.lk_valid, dut.remap_up_valid,
             dut.remap_fp_req, dut.cf_fp_valid, dut.cf_flush, dut.cf_low_water, dut.clk_dram}) !== 1'bx,
          "control outputs known after reset");
  endtask

  initial begin
    for (int i = 0; i < SPACE; i++) begin
      written[i] = 1'b0;
      write_count[i] = 0;
    end
    dut.u_lane0.lane_id = 0;
    dut.u_lane1.lane_id = 1;
    dut.u_lane2.lane_id = 2;
    dut.u_lane3.lane_id = 3;
    dut.u_remap.sweep_cycles = 40;

    test_joint_reset(1'b1);
    check_known();
    test_connections();

    test_write_rate();
    dut.u_remap.map_delay = 1;
    dut.u_lane0.lr_delay_min = 1;
    dut.u_lane0.lr_delay_max = 1;
    dut.u_lane1.lr_delay_min = 1;
    dut.u_lane1.lr_delay_max = 1;
    dut.u_lane2.lr_delay_min = 1;
    dut.u_lane2.lr_delay_max = 1;
    dut.u_lane3.lr_delay_min = 1;
    dut.u_lane3.lr_delay_max = 1;
    test_read_rate();
    dut.u_remap.map_delay = 5;
    test_ingress_rate();
    test_latency();

    test_hazard();
    test_hazard_distance();
    test_scoreboard_full();
    test_credits();
    test_lookup_order();
    test_config();
    test_flush();

    // random traffic with lanes answering out of order
    dut.u_lane0.lr_delay_min = 10;
    dut.u_lane0.lr_delay_max = 30;
    dut.u_lane1.lr_delay_min = 0;
    dut.u_lane1.lr_delay_max = 4;
    dut.u_lane2.lr_delay_min = 4;
    dut.u_lane2.lr_delay_max = 15;
    dut.u_lane3.lr_delay_min = 0;
    dut.u_lane3.lr_delay_max = 1;
    dut.u_lane0.lw_ready_percent = 60;
    dut.u_lane2.lw_ready_percent = 80;
    dut.u_lane1.lr_valid_percent = 70;
    dut.u_lane3.up_delay = 12;
    dut.u_remap.lk_ready_percent = 70;
    dut.u_remap.up_ready_percent = 60;
    dut.u_remap.ack_delay = 6;
    hw_valid_percent = 80;
    hr_ready_percent = 70;
    test_random(3000, 96);

    test_shift();
    test_core_reset();
    test_dram_reset();
    test_joint_in_traffic();

    dut.u_remap.sweep_cycles = 256;
    test_joint_reset(1'b0);
    test_random(300, 64);

    check(partition_errors() == 0, "stand-in protocol checks");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
