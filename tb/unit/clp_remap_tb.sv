`timescale 1ns/1ps

module clp_remap_tb;
  import clp_pkg::*;

  localparam int LINES = 1 << 18;
  localparam int MAX_SEQ = 1 << 20;
  localparam int QDEPTH = 256;

  // mpN_ is registered 5 edges after lk_ acceptance, and the top's repeater makes it 7 cycles at the lane
  localparam int HIT_EDGES = 5;

  // clocks: every clk_dram rising edge falls on a clk_core rising edge
  logic clk_core;
  logic clk_dram;

  initial begin
    clk_core = 1'b0;
    clk_dram = 1'b0;
    forever begin
      #5;
      clk_core = 1'b1;
      clk_dram = !clk_dram;
      #5;
      clk_core = 1'b0;
    end
  end

  logic rst_core_n;
  logic rst_dram_n;
  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  logic lk_valid;
  logic lk_ready;
  logic [31:0] lk_addr;

  logic [3:0] up_valid;
  logic [3:0] up_ready;
  logic [3:0][29:0] up_addr;
  logic [3:0][23:0] up_page;
  logic [3:0][14:0] up_offset;
  logic [3:0][9:0] up_size;
  logic [3:0] up_poison;

  logic [3:0] mp_valid;
  logic [3:0][1:0] mp_kind;
  logic [3:0][1:0] mp_status;
  logic [3:0][23:0] mp_page;
  logic [3:0][14:0] mp_offset;
  logic [3:0][9:0] mp_size;

  logic [3:0] fp_req;
  logic [3:0] fp_valid;
  logic [3:0][23:0] fp_page;
  logic [3:0] fp_empty;

  logic ack_valid;
  logic [1:0] ack_lane;

  logic cf_fp_valid;
  logic [1:0] cf_fp_lane;
  logic [23:0] cf_fp_page;
  logic [6:0] cf_low_water;
  logic cf_flush;
  logic cf_flush_done;

  logic [3:0][6:0] st_free_count;
  logic [3:0] st_free_low;
  logic st_sweep_busy;
  logic ev_hit;
  logic ev_miss;
  logic ev_writeback;
  logic ev_ecc_corrected;
  logic ev_ecc_fatal;
  logic ev_poisoned;

  logic rm_req_valid;
  logic rm_req_ready;
  logic [63:0] rm_req_data;
  logic rm_rsp_valid;
  logic rm_rsp_ready;
  logic [63:0] rm_rsp_data;

  clp_remap dut (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .up0_valid(up_valid[0]),
    .up0_ready(up_ready[0]),
    .up0_addr(up_addr[0]),
    .up0_page(up_page[0]),
    .up0_offset(up_offset[0]),
    .up0_size(up_size[0]),
    .up0_poison(up_poison[0]),
    .up1_valid(up_valid[1]),
    .up1_ready(up_ready[1]),
    .up1_addr(up_addr[1]),
    .up1_page(up_page[1]),
    .up1_offset(up_offset[1]),
    .up1_size(up_size[1]),
    .up1_poison(up_poison[1]),
    .up2_valid(up_valid[2]),
    .up2_ready(up_ready[2]),
    .up2_addr(up_addr[2]),
    .up2_page(up_page[2]),
    .up2_offset(up_offset[2]),
    .up2_size(up_size[2]),
    .up2_poison(up_poison[2]),
    .up3_valid(up_valid[3]),
    .up3_ready(up_ready[3]),
    .up3_addr(up_addr[3]),
    .up3_page(up_page[3]),
    .up3_offset(up_offset[3]),
    .up3_size(up_size[3]),
    .up3_poison(up_poison[3]),
    .mp0_valid(mp_valid[0]),
    .mp0_kind(mp_kind[0]),
    .mp0_status(mp_status[0]),
    .mp0_page(mp_page[0]),
    .mp0_offset(mp_offset[0]),
    .mp0_size(mp_size[0]),
    .mp1_valid(mp_valid[1]),
    .mp1_kind(mp_kind[1]),
    .mp1_status(mp_status[1]),
    .mp1_page(mp_page[1]),
    .mp1_offset(mp_offset[1]),
    .mp1_size(mp_size[1]),
    .mp2_valid(mp_valid[2]),
    .mp2_kind(mp_kind[2]),
    .mp2_status(mp_status[2]),
    .mp2_page(mp_page[2]),
    .mp2_offset(mp_offset[2]),
    .mp2_size(mp_size[2]),
    .mp3_valid(mp_valid[3]),
    .mp3_kind(mp_kind[3]),
    .mp3_status(mp_status[3]),
    .mp3_page(mp_page[3]),
    .mp3_offset(mp_offset[3]),
    .mp3_size(mp_size[3]),
    .fp0_req(fp_req[0]),
    .fp0_valid(fp_valid[0]),
    .fp0_page(fp_page[0]),
    .fp0_empty(fp_empty[0]),
    .fp1_req(fp_req[1]),
    .fp1_valid(fp_valid[1]),
    .fp1_page(fp_page[1]),
    .fp1_empty(fp_empty[1]),
    .fp2_req(fp_req[2]),
    .fp2_valid(fp_valid[2]),
    .fp2_page(fp_page[2]),
    .fp2_empty(fp_empty[2]),
    .fp3_req(fp_req[3]),
    .fp3_valid(fp_valid[3]),
    .fp3_page(fp_page[3]),
    .fp3_empty(fp_empty[3]),
    .ack_valid(ack_valid),
    .ack_lane(ack_lane),
    .cf_fp_valid(cf_fp_valid),
    .cf_fp_lane(cf_fp_lane),
    .cf_fp_page(cf_fp_page),
    .cf_low_water(cf_low_water),
    .cf_flush(cf_flush),
    .cf_flush_done(cf_flush_done),
    .st_free_count0(st_free_count[0]),
    .st_free_count1(st_free_count[1]),
    .st_free_count2(st_free_count[2]),
    .st_free_count3(st_free_count[3]),
    .st_free_low(st_free_low),
    .st_sweep_busy(st_sweep_busy),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_writeback(ev_writeback),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_fatal(ev_ecc_fatal),
    .ev_poisoned(ev_poisoned),
    .rm_req_valid(rm_req_valid),
    .rm_req_ready(rm_req_ready),
    .rm_req_data(rm_req_data),
    .rm_rsp_valid(rm_rsp_valid),
    .rm_rsp_ready(rm_rsp_ready),
    .rm_rsp_data(rm_rsp_data)
  );

  int errors;
  int cycle;
  logic [31:0] trace_line = 32'hffffffff;
  bit dut_settled;
  bit dram_settled;
  int dram_reset_edges;
  int core_reset_edges;
  int release_edge;
  int ready_edge;
  int first_accept_edge;
  int miss_edge [64];
  int miss_edges;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
    if (errors > 20) begin
      $display("TEST FAILED");
      $fatal(1, "too many errors");
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // reference SEC-DED: Hsiao (64,57), weight-3 columns, then weight-5, then weight-7, in lexicographic order
  logic [6:0] column [57];

  initial begin
    int k;
    k = 0;
    for (int a = 0; a < 7; a++)
      for (int b = a + 1; b < 7; b++)
        for (int c = b + 1; c < 7; c++) begin
          column[k] = 7'((1 << a) | (1 << b) | (1 << c));
          k++;
        end
    for (int a = 0; a < 7; a++)
      for (int b = a + 1; b < 7; b++)
        for (int c = b + 1; c < 7; c++)
          for (int d = c + 1; d < 7; d++)
            for (int e = d + 1; e < 7; e++) begin
              column[k] = 7'((1 << a) | (1 << b) | (1 << c) | (1 << d) | (1 << e));
              k++;
            end
    column[k] = 7'h7f;
  end

  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 57; i++)
      if (data[i])
        check = check ^ column[i];
    return {check, data};
  endfunction

  // 0: clean, 1: corrected, 2: uncorrectable
  task automatic check_code(input logic [63:0] code, output logic [56:0] data, output int status);
    logic [6:0] syndrome;
    syndrome = encode(code[56:0]) >> 57;
    syndrome = syndrome ^ code[63:57];
    data = code[56:0];
    status = 2;
    if (syndrome == 7'd0) begin
      status = 0;
    end else if (^syndrome) begin
      for (int i = 0; i < 57; i++)
        if (column[i] == syndrome)
          data[i] = !data[i];
      status = 1;
    end
  endtask

  // addresses: line index {hi select[1:0], addr[15:0]}, addr[23:16] zero, addr[31:24] from the table below
  function automatic logic [7:0] high_byte(input int sel);
    case (sel)
      0: return 8'h00;
      1: return 8'h5a;
      2: return 8'ha5;
      default: return 8'hff;
    endcase
  endfunction

  function automatic logic [31:0] line_addr(input int index);
    return {high_byte((index >> 16) & 3), 8'h00, 16'(index)};
  endfunction

  function automatic int line_index(input logic [31:0] addr);
    int sel;
    sel = 0;
    for (int s = 0; s < 4; s++)
      if (high_byte(s) == addr[31:24])
        sel = s;
    return (sel << 16) | int'(addr[15:0]);
  endfunction

  function automatic logic [31:0] make_addr(input int lane, input int set6, input int tag10);
    return {high_byte((tag10 >> 8) & 3), 8'h00, 8'(tag10), 6'(set6), 2'(lane)};
  endfunction

  // reference model
  logic [56:0] seq_data [MAX_SEQ];
  int seq_index [MAX_SEQ];
  int next_seq;
  int model_seq [LINES];
  int acked_max [LINES];
  int pending [LINES];
  bit fatal_line [LINES];
  logic [63:0] store_mem [LINES];
  int store_seq [LINES];

  // per-lane update queues, acked in order
  int up_queue [4][QDEPTH];
  int up_accept [4][QDEPTH];
  int ack_latency_min;
  int ack_latency_max;
  int lk_latency_last;
  int up_head [4];
  int up_tail [4];

  // per-lane mapping expectations, served in order
  logic [1:0] exp_kind [4][QDEPTH];
  logic [1:0] exp_status [4][QDEPTH];
  logic [56:0] exp_data [4][QDEPTH];
  int exp_accept [4][QDEPTH];
  int exp_index [4][QDEPTH];
  int exp_head [4];
  int exp_tail [4];

  int lookups_accepted;
  int mappings_seen;
  int updates_accepted;
  int acks_seen;
  int writebacks_seen;
  int fetches_seen;
  int ev_writeback_count;
  int ev_corrected_count;
  int ev_fatal_count;
  int ev_miss_count;
  int ev_hit_count;
  int hit_latency_max;
  int hit_latency_count [16];

  task automatic expected_for(input int index, output logic [1:0] kind, output logic [1:0] status, output logic [56:0] data);
    data = (model_seq[index] != 0) ? seq_data[model_seq[index]] : 57'd0;
    if (fatal_line[index]) begin
      kind = MAP_NONE;
      status = ST_DATA_ERROR;
    end else if (!data[49]) begin
      kind = MAP_ZERO;
      status = ST_OK;
    end else if (data[50]) begin
      kind = MAP_NONE;
      status = ST_POISON;
    end else begin
      kind = MAP_DATA;
      status = ST_OK;
    end
  endtask

  // stimulus knobs
  int lk_rate;
  int up_rate;
  int set_span;
  int tag_span;
  int lane_mask;
  int poison_rate;
  int warm_count;
  int warm_index [64];
  bit lookup_warm_only;
  int store_ready_rate;
  int store_latency_min;
  int store_latency_max;
  int fp_rate;
  int push_rate;
  bit traffic;

  // scripted ops go ahead of random ones
  logic [31:0] lk_script [QDEPTH];
  int lk_script_head;
  int lk_script_tail;
  logic [31:0] up_script_addr [4][QDEPTH];
  logic up_script_poison [4][QDEPTH];
  int up_script_head [4];
  int up_script_tail [4];
  int lk_present_index;
  int up_present_seq [4];
  bit up_presenting [4];

  function automatic int random_index(input int lane);
    int set6;
    int tag10;
    set6 = $urandom_range(set_span - 1);
    tag10 = $urandom_range(tag_span - 1);
    return line_index(make_addr(lane, set6, tag10));
  endfunction

  function automatic bit index_presented(input int index);
    return lk_present_index == index;
  endfunction

  // lookup driver and acceptance
  always @(posedge clk_core) begin
    int index;
    int lane;
    bit free;
    logic [1:0] kind;
    logic [1:0] status;
    logic [56:0] data;
    free = !lk_valid;
    if (!rst_core_n) begin
      lk_valid <= 1'b0;
      lk_present_index = -1;
      free = 1'b0;
    end else if (lk_valid && lk_ready) begin
      index = line_index(lk_addr);
      lane = int'(lk_addr[1:0]);
      if (pending[index] != 0)
        fail($sformatf("lookup of %h accepted while an update is pending", lk_addr));
      expected_for(index, kind, status, data);
      exp_kind[lane][exp_tail[lane] % QDEPTH] = kind;
      exp_status[lane][exp_tail[lane] % QDEPTH] = status;
      exp_data[lane][exp_tail[lane] % QDEPTH] = data;
      exp_accept[lane][exp_tail[lane] % QDEPTH] = cycle;
      exp_index[lane][exp_tail[lane] % QDEPTH] = index;
      exp_tail[lane]++;
      lookups_accepted++;
      lk_valid <= 1'b0;
      lk_present_index = -1;
      free = 1'b1;
    end
    if (free) begin
      if (lk_script_head != lk_script_tail) begin
        lk_addr <= lk_script[lk_script_head % QDEPTH];
        lk_present_index = line_index(lk_script[lk_script_head % QDEPTH]);
        lk_script_head++;
        lk_valid <= 1'b1;
      end else if (traffic && ($urandom_range(99) < lk_rate)) begin
        for (int tries = 0; tries < 8; tries++) begin
          if (lookup_warm_only)
            index = warm_index[$urandom_range(warm_count - 1)];
          else
            index = random_index($urandom_range(3));
          lane = index & 3;
          if ((pending[index] == 0) && (((lane_mask >> lane) & 1) != 0)) begin
            lk_addr <= line_addr(index);
            lk_present_index = index;
            lk_valid <= 1'b1;
            break;
          end
        end
      end
    end
  end

  // update drivers, one per lane
  always @(posedge clk_core) begin
    int index;
    logic [31:0] addr;
    bit poison;
    bit go;
    for (int n = 0; n < 4; n++) begin
      go = 1'b0;
      if (!rst_core_n) begin
        if (up_presenting[n])
          pending[seq_index[up_present_seq[n]]]--;
        up_presenting[n] = 1'b0;
        up_valid[n] <= 1'b0;
        continue;
      end
      if (up_valid[n] && up_ready[n]) begin
        up_queue[n][up_tail[n] % QDEPTH] = up_present_seq[n];
        up_accept[n][up_tail[n] % QDEPTH] = cycle;
        up_tail[n]++;
        updates_accepted++;
        up_presenting[n] = 1'b0;
        up_valid[n] <= 1'b0;
        go = 1'b1;
      end else if (!up_valid[n]) begin
        go = 1'b1;
      end
      if (!go)
        continue;
      addr = 32'hffffffff;
      poison = 1'b0;
      if (up_script_head[n] != up_script_tail[n]) begin
        addr = up_script_addr[n][up_script_head[n] % QDEPTH];
        poison = up_script_poison[n][up_script_head[n] % QDEPTH];
        up_script_head[n]++;
      end else if (traffic && (((lane_mask >> n) & 1) != 0) && ($urandom_range(99) < up_rate)) begin
        index = random_index(n);
        if (!index_presented(index)) begin
          addr = line_addr(index);
          poison = ($urandom_range(99) < poison_rate);
        end
      end
      if (addr != 32'hffffffff) begin
        index = line_index(addr);
        seq_data[next_seq] = {5'd0, 1'b1, poison, 1'b1, 10'($urandom_range(1023)), 15'($urandom_range(32767)), 24'(next_seq)};
        seq_index[next_seq] = index;
        pending[index]++;
        up_present_seq[n] = next_seq;
        up_presenting[n] = 1'b1;
        up_addr[n] <= addr[31:2];
        up_page[n] <= seq_data[next_seq][23:0];
        up_offset[n] <= seq_data[next_seq][38:24];
        up_size[n] <= seq_data[next_seq][48:39];
        up_poison[n] <= poison;
        up_valid[n] <= 1'b1;
        next_seq++;
      end
    end
  end

  // acknowledgments, mappings and events
  always @(posedge clk_core) begin
    int seq;
    int index;
    int lane;
    int slot;
    int latency;
    bit exempt;
    if (rst_core_n) begin
      if (ack_valid) begin
        lane = ack_lane;
        if (up_head[lane] == up_tail[lane]) begin
          fail($sformatf("ack for lane %0d with no update outstanding", lane));
        end else begin
          seq = up_queue[lane][up_head[lane] % QDEPTH];
          latency = cycle - 1 - up_accept[lane][up_head[lane] % QDEPTH];
          if (latency < ack_latency_min)
            ack_latency_min = latency;
          if (latency > ack_latency_max)
            ack_latency_max = latency;
          up_head[lane]++;
          index = seq_index[seq];
          model_seq[index] = seq;
          fatal_line[index] = 1'b0;
          if (line_addr(index) == trace_line)
            $display("TRACE %0d ack of %h seq %0d", cycle, line_addr(index), seq);
          if (seq > acked_max[index])
            acked_max[index] = seq;
          pending[index]--;
          acks_seen++;
          if (ev_poisoned !== seq_data[seq][50])
            fail($sformatf("ev_poisoned %b for update %0d with poison %b", ev_poisoned, seq, seq_data[seq][50]));
        end
      end else if (ev_poisoned) begin
        fail("ev_poisoned without an acknowledgment");
      end
      if (ev_miss) begin
        miss_edge[miss_edges % 64] = cycle - 1;
        miss_edges++;
        ev_miss_count++;
      end
      if (ev_hit)
        ev_hit_count++;
      if (ev_writeback)
        ev_writeback_count++;
      if (ev_ecc_corrected)
        ev_corrected_count++;
      if (ev_ecc_fatal)
        ev_fatal_count++;
      for (int n = 0; n < 4; n++) begin
        if (!mp_valid[n])
          continue;
        mappings_seen++;
        if (exp_head[n] == exp_tail[n]) begin
          fail($sformatf("mapping on lane %0d with no lookup outstanding", n));
          continue;
        end
        slot = exp_head[n] % QDEPTH;
        exp_head[n]++;
        if ((mp_kind[n] !== exp_kind[n][slot]) || (mp_status[n] !== exp_status[n][slot]))
          fail($sformatf("lane %0d line %h: kind %0d status %0d, expected %0d %0d", n, line_addr(exp_index[n][slot]), mp_kind[n], mp_status[n], exp_kind[n][slot], exp_status[n][slot]));
        else if ((exp_kind[n][slot] == MAP_DATA) && ({mp_size[n], mp_offset[n], mp_page[n]} !== exp_data[n][slot][48:0]))
          fail($sformatf("lane %0d line %h: page %h offset %h size %h, expected page %h", n, line_addr(exp_index[n][slot]), mp_page[n], mp_offset[n], mp_size[n], exp_data[n][slot][23:0]));
        // the mapping register was loaded at the previous edge
        latency = cycle - 1 - exp_accept[n][slot];
        lk_latency_last = latency;
        // a lookup behind a miss waits for it, so only unobstructed lookups are held to the bound
        exempt = 1'b0;
        for (int k = 0; k < 64; k++)
          if ((k < miss_edges) && (miss_edge[k] >= exp_accept[n][slot] - 2) && (miss_edge[k] <= exp_accept[n][slot] + 6))
            exempt = 1'b1;
        if (!exempt) begin
          if (latency > hit_latency_max)
            hit_latency_max = latency;
          hit_latency_count[latency > 15 ? 15 : latency]++;
          if (latency > HIT_EDGES)
            fail($sformatf("hit on lane %0d registered %0d edges after lk_ accepted it at %0d", n, latency, exp_accept[n][slot]));
        end
      end
    end
  end

  // lookups issued while an allocation write is due, and those of them that read its victim
  int yield_count;
  int yield_victim_count;
  int yield_same_set_count;
  logic yielded_s2;
  logic yielded_s3;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      yielded_s2 = 1'b0;
      yielded_s3 = 1'b0;
    end else begin
      if (yielded_s3 && dut.u_pipe.lookup_hit && (dut.u_pipe.set == dut.u_pipe.write_addr[7:0])) begin
        yield_same_set_count++;
        if (dut.u_pipe.hit_way == dut.u_pipe.write_way)
          yield_victim_count++;
      end
      yielded_s3 = yielded_s2;
      yielded_s2 = dut.u_pipe.write_valid && dut.u_pipe.sel_lookup;
      if (yielded_s2)
        yield_count++;
    end
  end

  // backing store on clk_dram, sharing rst_dram_n
  logic [63:0] rsp_code [QDEPTH];
  int rsp_due [QDEPTH];
  int rsp_head;
  int rsp_tail;
  int dram_cycle;
  bit wb_second;
  logic [31:0] wb_addr;
  logic [63:0] inject_mask [LINES];
  int fetch_log [QDEPTH];
  int fetch_log_count;
  logic last_req_valid;
  logic last_req_ready;
  logic [63:0] last_req_data;
  bit store_hold;
  bit adopting;
  int dram_first_access;
  int dram_first_chance;

  always @(posedge clk_dram) begin
    int index;
    int status;
    int seq;
    logic [56:0] data;
    dram_cycle <= dram_cycle + 1;
    if (!rst_dram_n) begin
      rm_req_ready <= 1'b0;
      rm_rsp_valid <= 1'b0;
      rsp_head = rsp_tail;
      wb_second = 1'b0;
      last_req_valid <= 1'b0;
    end else begin
      if (last_req_valid && !last_req_ready && rst_dram_n && (!rm_req_valid || (rm_req_data !== last_req_data)))
        fail("rm_req_ changed before it was accepted");
      last_req_valid <= rm_req_valid;
      last_req_ready <= rm_req_ready;
      last_req_data <= rm_req_data;
      if (rm_req_valid && rm_req_ready) begin
        if (wb_second) begin
          wb_second = 1'b0;
          index = line_index(wb_addr);
          check_code(rm_req_data, data, status);
          seq = int'(data[23:0]);
          writebacks_seen++;
          if (wb_addr == trace_line)
            $display("TRACE %0d write-back of %h seq %0d adopting %b model %0d", cycle, wb_addr, int'(data[23:0]), adopting, model_seq[index]);
          if (status == 2) begin
            store_mem[index] = rm_req_data;
          end else if (status == 1) begin
            fail($sformatf("write-back of %h carries a correctable error", wb_addr));
          end else if (!data[51] || !data[49] || (seq >= next_seq) || (seq_index[seq] != index)) begin
            fail($sformatf("write-back of %h carries entry %h that no update wrote", wb_addr, rm_req_data));
          end else begin
            if (seq < store_seq[index])
              fail($sformatf("write-back of %h goes back from update %0d to %0d", wb_addr, store_seq[index], seq));
            if (seq > acked_max[index])
              fail($sformatf("write-back of %h carries update %0d before its acknowledgment", wb_addr, seq));
            store_mem[index] = rm_req_data;
            store_seq[index] = seq;
            if (adopting)
              model_seq[index] = seq;
          end
        end else if (rm_req_data[63:60] == RM_FETCH) begin
          if (rm_req_data[59:32] != 28'd0)
            fail("fetch header has stray bits");
          index = line_index(rm_req_data[31:0]);
          rsp_code[rsp_tail % QDEPTH] = store_mem[index] ^ inject_mask[index];
          inject_mask[index] = '0;
          rsp_due[rsp_tail % QDEPTH] = dram_cycle + $urandom_range(store_latency_max, store_latency_min);
          rsp_tail++;
          fetch_log[fetch_log_count % QDEPTH] = index;
          fetch_log_count++;
          fetches_seen++;
        end else if (rm_req_data[63:60] == RM_WRITEBACK) begin
          if (rm_req_data[59:32] != 28'd0)
            fail("write-back header has stray bits");
          wb_second = 1'b1;
          wb_addr = rm_req_data[31:0];
        end else begin
          fail($sformatf("unknown rm_ beat %h", rm_req_data));
        end
      end
      if (rm_rsp_valid && rm_rsp_ready) begin
        rsp_head++;
      end
      rm_rsp_valid <= (rsp_head != rsp_tail) && (rsp_due[rsp_head % QDEPTH] <= dram_cycle);
      rm_rsp_data <= rsp_code[rsp_head % QDEPTH];
      rm_req_ready <= !store_hold && ($urandom_range(99) < store_ready_rate);
    end
  end

  // free-page lists
  logic [23:0] free_model [4][256];
  int free_head [4];
  int free_tail [4];
  int push_edge [4][256];
  int fp_req_edge [4];
  bit fp_outstanding [4];
  int next_free_page;
  int fp_answers;
  int fp_empties;
  int fp_latency_max;
  bit fp_script [4];
  int push_script_lane [QDEPTH];
  logic [23:0] push_script_page [QDEPTH];
  int push_script_head;
  int push_script_tail;

  always @(posedge clk_core) begin
    int lane;
    int old_pages;
    if (!rst_core_n) begin
      fp_req <= '0;
      cf_fp_valid <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        fp_outstanding[n] = 1'b0;
        free_head[n] = free_tail[n];
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (fp_valid[n]) begin
          if (!fp_outstanding[n]) begin
            fail($sformatf("fp%0d answer without a request", n));
          end else begin
            fp_outstanding[n] = 1'b0;
            fp_answers++;
            if (cycle - 2 - fp_req_edge[n] > fp_latency_max)
              fp_latency_max = cycle - 2 - fp_req_edge[n];
            old_pages = 0;
            for (int k = free_head[n]; k < free_tail[n]; k++)
              if (push_edge[n][k % 256] <= fp_req_edge[n] - 1)
                old_pages++;
            if (fp_empty[n]) begin
              fp_empties++;
              if (old_pages != 0)
                fail($sformatf("fp%0d answered empty with %0d pages pushed before the request", n, old_pages));
            end else if (free_head[n] == free_tail[n]) begin
              fail($sformatf("fp%0d gave page %h from an empty list", n, fp_page[n]));
            end else begin
              if (fp_page[n] !== free_model[n][free_head[n] % 256])
                fail($sformatf("fp%0d gave page %h, expected %h", n, fp_page[n], free_model[n][free_head[n] % 256]));
              free_head[n]++;
            end
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        fp_req[n] <= 1'b0;
        if (!fp_outstanding[n] && (fp_script[n] || (traffic && ($urandom_range(999) < fp_rate)))) begin
          fp_req[n] <= 1'b1;
          fp_req_edge[n] = cycle;
          fp_outstanding[n] = 1'b1;
          fp_script[n] = 1'b0;
        end
      end
      cf_fp_valid <= 1'b0;
      if (push_script_head != push_script_tail) begin
        lane = push_script_lane[push_script_head % QDEPTH];
        cf_fp_valid <= 1'b1;
        cf_fp_lane <= 2'(lane);
        cf_fp_page <= push_script_page[push_script_head % QDEPTH];
        if (free_tail[lane] - free_head[lane] < 64) begin
          free_model[lane][free_tail[lane] % 256] = push_script_page[push_script_head % QDEPTH];
          push_edge[lane][free_tail[lane] % 256] = cycle;
          free_tail[lane]++;
        end
        push_script_head++;
      end else if (traffic && ($urandom_range(999) < push_rate)) begin
        lane = $urandom_range(3);
        if (free_tail[lane] - free_head[lane] < 60) begin
          cf_fp_valid <= 1'b1;
          cf_fp_lane <= 2'(lane);
          cf_fp_page <= 24'(next_free_page);
          free_model[lane][free_tail[lane] % 256] = 24'(next_free_page);
          push_edge[lane][free_tail[lane] % 256] = cycle;
          free_tail[lane]++;
          next_free_page++;
        end
      end
    end
  end

  // port rules during reset, and no unknown control output once out of reset
  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
    if (rst_core_n && (core_reset_edges > 0)) begin
      release_edge <= cycle;
      ready_edge <= -1;
      first_accept_edge <= -1;
    end
    if (rst_core_n && lk_ready && (ready_edge < 0))
      ready_edge <= cycle - 1;
    if (rst_core_n && lk_valid && lk_ready && (first_accept_edge < 0))
      first_accept_edge <= cycle;
    if (!rst_core_n && (core_reset_edges > 0) && (lk_ready || (up_ready != 4'd0)))
      fail("a ready is high during the core reset");
    if (rst_core_n && dut_settled) begin
      if (((^{lk_ready, up_ready, mp_valid, mp_kind, mp_status, fp_valid, fp_empty, ack_valid, ack_lane, cf_flush_done}) === 1'bx))
        fail("unknown control output");
      if (((^{st_free_count, st_free_low, st_sweep_busy, ev_hit, ev_miss, ev_writeback, ev_ecc_corrected, ev_ecc_fatal, ev_poisoned}) === 1'bx))
        fail("unknown status output");
    end
    if (dram_settled && ((^{rm_req_valid, rm_rsp_ready}) === 1'bx))
      fail($sformatf("unknown rm_ control output %b %b", rm_req_valid, rm_rsp_ready));
  end

  // the first clk_dram edge out of reset loads whatever the core still offers
  bit first_dram_edge;

  always @(posedge clk_dram) begin
    if (!rst_dram_n)
      dram_reset_edges <= dram_reset_edges + 1;
    else
      dram_reset_edges <= 0;
    first_dram_edge <= rst_dram_n && (dram_reset_edges > 0) && ((dut.u_store.fetch_state == 2'd1) || (dut.u_wbuf.offer != dut.u_wbuf.tail));
    if (rst_dram_n && (dram_reset_edges > 0) && ((dut.u_store.fetch_state == 2'd1) || (dut.u_wbuf.offer != dut.u_wbuf.tail)))
      dram_first_chance++;
    if (first_dram_edge && rm_req_valid)
      dram_first_access++;
    if (!rst_dram_n && (dram_reset_edges > 0) && (rm_req_valid || rm_rsp_ready))
      fail("rm_ valid or ready high during the clk_dram reset");
  end

  // helpers
  task automatic tick(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic script_lookup(input logic [31:0] addr);
    lk_script[lk_script_tail % QDEPTH] = addr;
    lk_script_tail++;
  endtask

  task automatic script_update(input logic [31:0] addr, input bit poison);
    int n;
    n = int'(addr[1:0]);
    up_script_addr[n][up_script_tail[n] % QDEPTH] = addr;
    up_script_poison[n][up_script_tail[n] % QDEPTH] = poison;
    up_script_tail[n]++;
  endtask

  task automatic script_push(input int lane, input logic [23:0] page);
    push_script_lane[push_script_tail % QDEPTH] = lane;
    push_script_page[push_script_tail % QDEPTH] = page;
    push_script_tail++;
  endtask

  function automatic bit bench_quiet();
    bit quiet;
    quiet = !lk_valid && (up_valid == 4'd0) && (lk_script_head == lk_script_tail) && (push_script_head == push_script_tail);
    for (int n = 0; n < 4; n++) begin
      quiet = quiet && (up_head[n] == up_tail[n]) && (exp_head[n] == exp_tail[n]) && (up_script_head[n] == up_script_tail[n]) && !fp_outstanding[n] && !fp_script[n];
    end
    return quiet;
  endfunction

  // waits until every op is answered and the remap has nothing in flight toward the backing store
  task automatic settle(input string what);
    int waited;
    waited = 0;
    while (!(bench_quiet() && dut.u_wbuf.empty && !rm_req_valid && (rsp_head == rsp_tail) && !dut.u_miss.busy)) begin
      tick(1);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("%s: no progress", what));
        $display("  bench: quiet %b, responses owed %0d; remap: miss state %0d, fetch state %0d, owed %0d, discard %0d, request valid %b, write-back buffer empty %b",
                 bench_quiet(), rsp_tail - rsp_head, dut.u_miss.state, dut.u_store.fetch_state, dut.u_store.owed, dut.u_store.discard, rm_req_valid, dut.u_wbuf.empty);
        $display("  buffer head %0d offer %0d tail %0d reserved %0d; observe %b took %b done %b core reset pending %b", dut.u_wbuf.head, dut.u_wbuf.offer, dut.u_wbuf.tail, dut.u_wbuf.reserved, dut.u_store.observe, dut.u_store.took, dut.u_store.done, dut.u_store.core_reset_pending);
        $display("TEST FAILED");
        $fatal(1, "hang");
      end
    end
    tick(4);
  endtask

  task automatic wait_ops(input string what);
    int waited;
    waited = 0;
    while (!bench_quiet()) begin
      tick(1);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("%s: no progress", what));
        $display("  bench: quiet %b, responses owed %0d; remap: miss state %0d, fetch state %0d, owed %0d, discard %0d, request valid %b, write-back buffer empty %b",
                 bench_quiet(), rsp_tail - rsp_head, dut.u_miss.state, dut.u_store.fetch_state, dut.u_store.owed, dut.u_store.discard, rm_req_valid, dut.u_wbuf.empty);
        $display("  buffer head %0d offer %0d tail %0d reserved %0d; observe %b took %b done %b core reset pending %b", dut.u_wbuf.head, dut.u_wbuf.offer, dut.u_wbuf.tail, dut.u_wbuf.reserved, dut.u_store.observe, dut.u_store.took, dut.u_store.done, dut.u_store.core_reset_pending);
        $display("TEST FAILED");
        $fatal(1, "hang");
      end
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk_core);
    if (trace_line != 32'hffffffff)
      $display("TRACE %0d core reset, model %0d store %0d", cycle, model_seq[line_index(trace_line)], store_seq[line_index(trace_line)]);
    rst_core_n <= 1'b0;
    tick(length);
    rst_core_n <= 1'b1;
    traffic = 1'b0;
    lk_script_head = lk_script_tail;
    push_script_head = push_script_tail;
    for (int n = 0; n < 4; n++) begin
      while (up_head[n] != up_tail[n]) begin
        pending[seq_index[up_queue[n][up_head[n] % QDEPTH]]]--;
        up_head[n]++;
      end
      up_script_head[n] = up_script_tail[n];
      exp_head[n] = exp_tail[n];
      fp_script[n] = 1'b0;
    end
    lk_present_index = -1;
    // the drivers drop what they were presenting at the edge that samples the reset
    tick(1);
  endtask

  // after a core reset the model is what the backing store holds
  task automatic adopt_store();
    adopting = 1'b1;
    for (int i = 0; i < LINES; i++) begin
      model_seq[i] = store_seq[i];
      fatal_line[i] = 1'b0;
      if (pending[i] != 0)
        fail($sformatf("pending update left after core reset: line %h count %0d", line_addr(i), pending[i]));
    end
  endtask

  task automatic check_sweep(input int release_cycle);
    int busy_cycles;
    busy_cycles = 0;
    while (st_sweep_busy) begin
      if (lk_ready || (up_ready != 4'd0))
        fail("ready during the tag sweep");
      tick(1);
      busy_cycles++;
      if (busy_cycles > 400)
        break;
    end
    tick(2);
    adopting = 1'b0;
    if (ready_edge - release_edge != 255)
      fail($sformatf("lk_ready registered high %0d edges after the first edge out of reset", ready_edge - release_edge));
    $display("RESULT sweep: first edge out of reset %0d, lk_ready and not st_sweep_busy registered at %0d (+%0d), first lookup accepted at %0d",
             release_edge, ready_edge, ready_edge - release_edge, first_accept_edge);
  endtask

  function automatic int find_way(input logic [31:0] addr);
    logic [127:0] row;
    row = dut.u_pipe.u_tag.u_ram.mem[addr[7:0]];
    for (int w = 0; w < 4; w++)
      if (row[32 * w + 24] && (row[32 * w +: 24] == addr[31:8]))
        return w;
    return -1;
  endfunction

  task automatic flip_entry(input int way, input logic [7:0] set, input logic [63:0] mask);
    case (way)
      0: dut.u_pipe.g_way[0].u_data.u_ram.mem[set] = dut.u_pipe.g_way[0].u_data.u_ram.mem[set] ^ mask;
      1: dut.u_pipe.g_way[1].u_data.u_ram.mem[set] = dut.u_pipe.g_way[1].u_data.u_ram.mem[set] ^ mask;
      2: dut.u_pipe.g_way[2].u_data.u_ram.mem[set] = dut.u_pipe.g_way[2].u_data.u_ram.mem[set] ^ mask;
      default: dut.u_pipe.g_way[3].u_data.u_ram.mem[set] = dut.u_pipe.g_way[3].u_data.u_ram.mem[set] ^ mask;
    endcase
  endtask

  task automatic randomize_macros();
    for (int r = 0; r < 256; r++) begin
      dut.u_pipe.u_tag.u_ram.mem[r] = {$urandom, $urandom, $urandom, $urandom};
      dut.u_pipe.g_way[0].u_data.u_ram.mem[r] = {$urandom, $urandom};
      dut.u_pipe.g_way[1].u_data.u_ram.mem[r] = {$urandom, $urandom};
      dut.u_pipe.g_way[2].u_data.u_ram.mem[r] = {$urandom, $urandom};
      dut.u_pipe.g_way[3].u_data.u_ram.mem[r] = {$urandom, $urandom};
      dut.u_free.u_list.u_ram.mem[r] = $urandom;
    end
  endtask

  task automatic default_knobs();
    lk_rate = 30;
    up_rate = 10;
    set_span = 64;
    tag_span = 8;
    lane_mask = 15;
    poison_rate = 5;
    lookup_warm_only = 1'b0;
    store_ready_rate = 80;
    store_latency_min = 1;
    store_latency_max = 6;
    fp_rate = 0;
    push_rate = 0;
    store_hold = 1'b0;
  endtask

  task automatic run_traffic(input int cycles);
    traffic = 1'b1;
    tick(cycles);
    traffic = 1'b0;
  endtask

  task automatic flush(output int writebacks);
    int start_count;
    int waited;
    start_count = writebacks_seen;
    @(posedge clk_core);
    cf_flush <= 1'b1;
    @(posedge clk_core);
    cf_flush <= 1'b0;
    waited = 0;
    while (!cf_flush_done) begin
      tick(1);
      waited++;
      if (waited > 100000) begin
        fail("flush never finished");
        break;
      end
    end
    writebacks = writebacks_seen - start_count;
    if (!dut.u_wbuf.empty || rm_req_valid)
      fail("cf_flush_done before the last write-back beat was accepted");
  endtask

  task automatic compare_store(input string what);
    int wrong;
    wrong = 0;
    for (int i = 0; i < LINES; i++) begin
      if (store_seq[i] != model_seq[i]) begin
        wrong++;
        if (wrong < 4)
          fail($sformatf("%s: line %h holds update %0d in the backing store, latest is %0d", what, line_addr(i), store_seq[i], model_seq[i]));
      end
    end
  endtask

  // reads back every line the model knows
  task automatic read_all(input string what);
    int count;
    count = 0;
    for (int i = 0; i < LINES; i++) begin
      if ((model_seq[i] != 0) || fatal_line[i]) begin
        script_lookup(line_addr(i));
        count++;
        if (lk_script_tail - lk_script_head > QDEPTH - 8)
          wait_ops(what);
      end
    end
    wait_ops(what);
  endtask

  int mark_lookups;
  int mark_updates;
  int mark_fetches;
  int mark_writebacks;
  int mark_hits;

  task automatic phase(input string name);
    if (cycle != 0)
      $display("  done: %0d lookups, %0d updates, %0d hits, %0d fetches, %0d write-backs", lookups_accepted - mark_lookups, updates_accepted - mark_updates, ev_hit_count - mark_hits, fetches_seen - mark_fetches, writebacks_seen - mark_writebacks);
    mark_lookups = lookups_accepted;
    mark_updates = updates_accepted;
    mark_fetches = fetches_seen;
    mark_writebacks = writebacks_seen;
    mark_hits = ev_hit_count;
    $display("PHASE %s (cycle %0d, errors so far %0d)", name, cycle, errors);
  endtask

  // test sequence
  initial begin
    int release_cycle;
    int wb_count;
    int fetches_before;
    int corrected_before;
    int fatal_before;
    int miss_before;
    int hit_before;
    int way;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] target;
    int saw_scenario;
    int latency_max_before;
    int acks_before;

    errors = 0;
    cycle = 0;
    void'($value$plusargs("trace_line=%h", trace_line));
    dram_cycle = 0;
    next_seq = 1;
    next_free_page = 24'h100;
    lk_present_index = -1;
    traffic = 1'b0;
    dut_settled = 1'b0;
    dram_settled = 1'b0;
    miss_edges = 0;
    default_knobs();
    for (int i = 0; i < LINES; i++) begin
      model_seq[i] = 0;
      acked_max[i] = 0;
      pending[i] = 0;
      fatal_line[i] = 1'b0;
      store_mem[i] = '0;
      store_seq[i] = 0;
      inject_mask[i] = '0;
    end
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lk_valid = 1'b0;
    up_valid = '0;
    fp_req = '0;
    cf_fp_valid = 1'b0;
    cf_flush = 1'b0;
    cf_low_water = 7'd4;

    phase("tag sweep from random macro contents");
    randomize_macros();
    tick(3);
    @(posedge clk_dram);
    rst_dram_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    dut_settled = 1'b1;
    dram_settled = 1'b1;
    release_cycle = cycle;
    // the first lookup is held on lk_ from the first cycle out of reset
    script_lookup(make_addr(1, 5, 3));
    check_sweep(release_cycle);
    if (first_accept_edge != ready_edge + 1)
      fail("the lookup held on lk_ was not taken in the first cycle after the sweep");
    wait_ops("first lookup");
    if (fetches_seen != 1)
      fail($sformatf("first lookup made %0d fetches", fetches_seen));
    settle("sweep");
    if (writebacks_seen != 0)
      fail("random macro contents were written back");

    phase("hits, misses, poisoned and never-written lines");
    for (int n = 0; n < 4; n++) begin
      script_update(make_addr(n, 1, 0), 1'b0);
      script_update(make_addr(n, 1, 1), 1'b0);
      script_update(make_addr(n, 2, 257), 1'b1);
    end
    wait_ops("basic updates");
    hit_before = ev_hit_count;
    miss_before = ev_miss_count;
    for (int n = 0; n < 4; n++) begin
      script_lookup(make_addr(n, 1, 0));
      script_lookup(make_addr(n, 1, 1));
      script_lookup(make_addr(n, 2, 257));
      script_lookup(make_addr(n, 3, 1023));
    end
    wait_ops("basic lookups");
    if ((ev_hit_count - hit_before != 12) || (ev_miss_count - miss_before != 4))
      fail($sformatf("basic lookups: %0d hits, %0d misses", ev_hit_count - hit_before, ev_miss_count - miss_before));
    for (int n = 0; n < 4; n++)
      script_update(make_addr(n, 1, 0), 1'b0);
    wait_ops("update hits");
    for (int n = 0; n < 4; n++)
      script_lookup(make_addr(n, 1, 0));
    settle("basic");

    phase("eviction with dirty write-back");
    wb_count = writebacks_seen;
    for (int t = 0; t < 7; t++)
      script_update(make_addr(2, 9, t * 37), 1'b0);
    wait_ops("eviction updates");
    settle("eviction");
    if (writebacks_seen - wb_count != 3)
      fail($sformatf("7 lines in one set wrote back %0d entries", writebacks_seen - wb_count));
    for (int t = 0; t < 7; t++)
      script_lookup(make_addr(2, 9, t * 37));
    settle("eviction lookups");

    phase("lookup served from the write-back buffer");
    store_hold = 1'b1;
    tick(4);
    fetches_before = fetches_seen;
    for (int t = 0; t < 5; t++)
      script_update(make_addr(3, 20, t + 40), 1'b0);
    wait_ops("buffer updates");
    tick(20);
    target = -1;
    for (int t = 0; t < 5; t++)
      if (find_way(make_addr(3, 20, t + 40)) < 0)
        target = make_addr(3, 20, t + 40);
    if (target == -1)
      fail("no line was evicted");
    script_lookup(target);
    wait_ops("buffer lookup");
    if (fetches_seen != fetches_before)
      fail("lookup of a line in the write-back buffer fetched it");
    store_hold = 1'b0;
    settle("buffer");
    script_lookup(target);
    settle("buffer lookup again");
    if (fetches_seen != fetches_before)
      fail("refilled line was fetched");

    phase("two write-backs of one line in the buffer");
    // tree pseudo-LRU is steered so that line T leaves twice while the backing store stalls
    target = make_addr(3, 21, 1);
    script_update(target, 1'b0);
    wait_ops("two entries setup");
    for (int t = 2; t < 5; t++)
      script_lookup(make_addr(3, 21, t));
    wait_ops("two entries fills");
    for (int t = 2; t < 5; t++)
      script_lookup(make_addr(3, 21, t));
    settle("two entries touches");
    store_hold = 1'b1;
    tick(4);
    script_update(make_addr(3, 21, 5), 1'b0);
    wait_ops("two entries first eviction");
    script_lookup(target);
    wait_ops("two entries refill");
    script_update(target, 1'b0);
    wait_ops("two entries rewrite");
    script_lookup(make_addr(3, 21, 4));
    script_lookup(make_addr(3, 21, 2));
    wait_ops("two entries steer");
    script_update(make_addr(3, 21, 6), 1'b0);
    wait_ops("two entries second eviction");
    tick(10);
    saw_scenario = 0;
    for (int k = 0; k < 4; k++)
      if (dut.u_wbuf.entry_addr[k] == target)
        saw_scenario++;
    if ((dut.u_wbuf.count != 2) || (saw_scenario != 2))
      fail("the buffer does not hold two entries of one line");
    script_lookup(target);
    tick(60);
    store_hold = 1'b0;
    settle("two entries");

    phase("back-to-back updates and lookups on one set with eviction");
    default_knobs();
    set_span = 1;
    tag_span = 12;
    lane_mask = 1;
    lk_rate = 60;
    up_rate = 70;
    run_traffic(4000);
    settle("one set");
    set_span = 2;
    tag_span = 6;
    lane_mask = 15;
    lk_rate = 70;
    up_rate = 40;
    run_traffic(4000);
    settle("two sets per lane");

    phase("allocation in set 0 ahead of lookups to 0x100 and 0x004");
    store_hold = 1'b0;
    default_knobs();
    script_update(32'h00000100, 1'b0);
    script_update(32'h00000004, 1'b0);
    wait_ops("ordering setup");
    for (int t = 2; t < 5; t++) begin
      script_update({24'(t), 8'h00}, 1'b0);
      wait_ops("ordering set 0");
    end
    script_lookup(32'h00000100);
    script_lookup(32'h00000004);
    settle("ordering warm");
    saw_scenario = 0;
    for (int t = 8; t < 14; t++) begin
      a = 32'h00000100;
      b = 32'h00000004;
      @(negedge clk_core);
      script_update({24'(t), 8'h00}, 1'b0);
      @(negedge clk_core);
      script_lookup(a);
      @(negedge clk_core);
      script_lookup(b);
      repeat (8) begin
        @(negedge clk_core);
        if (dut.u_pipe.update_alloc && dut.u_pipe.p2_valid && (dut.u_pipe.p2_addr == a) && (dut.u_pipe.s1_addr == b) && dut.u_pipe.sel_lookup)
          saw_scenario++;
      end
      settle("ordering round");
      script_lookup(a);
      script_lookup(b);
      settle("ordering check");
      if (find_way(a) < 0) begin
        script_update(a, 1'b0);
        wait_ops("ordering refill");
        script_lookup(a);
        settle("ordering refill lookup");
      end
    end
    if (saw_scenario == 0)
      fail("the allocation was never at stage 3 with both lookups behind it");
    $display("RESULT ordering: allocation at stage 3 with the lookups to 0x100 and 0x004 at stages 2 and 1 in %0d rounds", saw_scenario);

    phase("lookups passing an allocation write in its own set");
    // Two updates allocate in one full set while its resident lines are looked up one a cycle from
    // a varied offset, so lookups issue ahead of the write pass, behind it, and read its victim.
    default_knobs();
    store_ready_rate = 100;
    for (int t = 0; t < 4; t++)
      script_update(make_addr(1, 50, 600 + t), 1'b0);
    settle("own set fill");
    yield_count = 0;
    yield_same_set_count = 0;
    yield_victim_count = 0;
    miss_before = ev_miss_count;
    for (int round = 0; round < 24; round++) begin
      logic [31:0] resident [4];
      logic [127:0] row;
      logic [7:0] own_set;
      own_set = 8'(make_addr(1, 50, 0));
      row = dut.u_pipe.u_tag.u_ram.mem[own_set];
      for (int w = 0; w < 4; w++) begin
        if (!row[32 * w + 24])
          fail("own set has an invalid way");
        resident[w] = {row[32 * w +: 24], own_set};
      end
      @(negedge clk_core);
      a = make_addr(1, 50, 640 + 2 * round);
      b = make_addr(1, 50, 641 + 2 * round);
      script_update(a, 1'b0);
      script_update(b, 1'b0);
      repeat (round % 8)
        @(negedge clk_core);
      for (int k = 0; k < 4; k++)
        script_lookup(resident[(k + round) % 4]);
      wait_ops("own set round");
      row = dut.u_pipe.u_tag.u_ram.mem[own_set];
      for (int w = 0; w < 4; w++)
        for (int v = w + 1; v < 4; v++)
          if (row[32 * w + 24] && row[32 * v + 24] && (row[32 * w +: 24] == row[32 * v +: 24]))
            fail($sformatf("own set round %0d: ways %0d and %0d hold one line", round, w, v));
      script_lookup(a);
      script_lookup(b);
      settle("own set round");
    end
    $display("RESULT own set: %0d lookups issued while the allocation write was due, %0d of them hit its set, %0d read its victim; %0d misses",
             yield_count, yield_same_set_count, yield_victim_count, ev_miss_count - miss_before);
    if ((yield_count == 0) || (yield_victim_count == 0))
      fail("no lookup passed an allocation write and read its victim, the case is not covered");

    phase("hit latency under a stream of allocating updates");
    default_knobs();
    warm_count = 0;
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 4; s++) begin
        warm_index[warm_count] = line_index(make_addr(n, 60 + s, 500 + s));
        script_update(make_addr(n, 60 + s, 500 + s), 1'b0);
        warm_count++;
      end
    wait_ops("warm lines");
    settle("warm");
    lookup_warm_only = 1'b1;
    lk_rate = 90;
    up_rate = 90;
    set_span = 40;
    tag_span = 64;
    store_ready_rate = 100;
    miss_before = ev_miss_count;
    latency_max_before = hit_latency_max;
    hit_latency_max = 0;
    for (int l = 0; l < 16; l++)
      hit_latency_count[l] = 0;
    yield_count = 0;
    wb_count = writebacks_seen;
    run_traffic(6000);
    settle("latency");
    if (ev_miss_count != miss_before)
      fail("a warm lookup missed");
    $display("RESULT hit latency under updates: worst %0d edges from lk_ acceptance to the mpN_ register; 5 edges: %0d, 6 edges: %0d; issued while an allocation write was due: %0d; write-backs during the run %0d",
             hit_latency_max, hit_latency_count[5], hit_latency_count[6], yield_count, writebacks_seen - wb_count);
    if (yield_count == 0)
      fail("no lookup arrived while an allocation write was due, the case is not covered");
    if (latency_max_before > hit_latency_max)
      hit_latency_max = latency_max_before;

    phase("latencies and rates");
    default_knobs();
    store_ready_rate = 100;
    store_latency_min = 1;
    store_latency_max = 1;
    ack_latency_min = 1000;
    ack_latency_max = 0;
    script_update(make_addr(0, 40, 900), 1'b0);
    settle("latency alloc");
    $display("RESULT update that allocates into a free way: ack registered %0d edges after up_ accepted it", ack_latency_max);
    ack_latency_min = 1000;
    ack_latency_max = 0;
    script_update(make_addr(0, 40, 900), 1'b0);
    settle("latency hit");
    $display("RESULT update hit: ack registered %0d edges after up_ accepted it", ack_latency_max);
    script_lookup(make_addr(0, 40, 900));
    settle("latency lookup hit");
    $display("RESULT lookup hit alone: mapping registered %0d edges after lk_ accepted it", lk_latency_last);
    script_lookup(make_addr(0, 40, 901));
    settle("latency lookup miss");
    $display("RESULT lookup miss, backing store answering at the next clk_dram edge: mapping registered %0d edges after lk_ accepted it", lk_latency_last);
    for (int t = 0; t < 8; t++)
      script_update(make_addr(0, 41, 910 + t), 1'b0);
    settle("buffer setup");
    script_lookup(make_addr(0, 41, 910));
    settle("latency buffer");
    for (int pass = 0; pass < 2; pass++) begin
      lk_rate = 0;
      up_rate = 100;
      set_span = 64;
      tag_span = (pass == 0) ? 3 : 1000;
      wb_count = writebacks_seen;
      acks_before = acks_seen;
      if (pass == 0) begin
        run_traffic(3000);
        settle("rate warm");
        acks_before = acks_seen;
        wb_count = writebacks_seen;
      end
      hit_before = ev_hit_count;
      run_traffic(4000);
      $display("RESULT update stream %s: %0d acknowledgments in 4000 cycles, %0d hits, %0d write-backs",
               (pass == 0) ? "to 768 resident lines" : "to new lines", acks_seen - acks_before, ev_hit_count - hit_before, writebacks_seen - wb_count);
      settle("rate");
    end

    phase("SEC-DED on fetched entries and on data-way reads");
    default_knobs();
    a = make_addr(1, 30, 700);
    script_update(a, 1'b0);
    wait_ops("ecc setup");
    // eight allocations in a row replace every way under tree pseudo-LRU
    for (int t = 0; t < 8; t++)
      script_update(make_addr(1, 30, 701 + t), 1'b0);
    wait_ops("ecc evict");
    settle("ecc evict");
    if (find_way(a) >= 0)
      fail("ecc line still cached");
    corrected_before = ev_corrected_count;
    fatal_before = ev_fatal_count;
    inject_mask[line_index(a)] = 64'h1 << 17;
    script_lookup(a);
    settle("ecc single fetched");
    if (ev_corrected_count != corrected_before + 1)
      fail("single-bit error in a fetched entry not counted");
    for (int t = 0; t < 8; t++)
      script_update(make_addr(1, 30, 711 + t), 1'b0);
    settle("ecc evict again");
    if (find_way(a) >= 0)
      fail("ecc line still cached after the second round");
    fetches_before = fetches_seen;
    inject_mask[line_index(a)] = (64'h1 << 3) | (64'h1 << 40);
    fatal_line[line_index(a)] = 1'b1;
    script_lookup(a);
    wait_ops("ecc double fetched");
    fatal_line[line_index(a)] = 1'b0;
    settle("ecc double fetched");
    if (ev_fatal_count != fatal_before + 1)
      fail("double-bit error in a fetched entry not counted");
    if (find_way(a) >= 0)
      fail("uncorrectable fetched entry was kept");
    script_lookup(a);
    settle("ecc refetch");
    if (fetches_seen != fetches_before + 2)
      fail("uncorrectable entry was not fetched again");
    way = find_way(a);
    if (way < 0) begin
      fail("ecc line not refilled");
    end else begin
      flip_entry(way, a[7:0], 64'h1 << 60);
      script_lookup(a);
      settle("ecc single check bit");
      flip_entry(way, a[7:0], 64'h1 << 60);
      flip_entry(way, a[7:0], 64'h1 << 24);
      script_lookup(a);
      settle("ecc single data bit");
      flip_entry(way, a[7:0], (64'h1 << 24) | (64'h1 << 5) | (64'h1 << 50));
      fatal_line[line_index(a)] = 1'b1;
      script_lookup(a);
      wait_ops("ecc double way");
      fatal_line[line_index(a)] = 1'b0;
      script_update(a, 1'b0);
      wait_ops("ecc rewrite");
      script_lookup(a);
      settle("ecc rewrite");
    end
    if (ev_corrected_count != corrected_before + 3)
      fail($sformatf("%0d corrected events, expected 3", ev_corrected_count - corrected_before));
    if (ev_fatal_count != fatal_before + 2)
      fail($sformatf("%0d uncorrectable events, expected 2", ev_fatal_count - fatal_before));

    phase("free-page lists");
    default_knobs();
    for (int n = 0; n < 4; n++) begin
      fp_script[n] = 1'b1;
    end
    tick(10);
    if (fp_empties != 4)
      fail($sformatf("%0d empty answers from empty lists", fp_empties));
    cf_low_water = 7'd2;
    for (int p = 0; p < 66; p++)
      script_push(0, 24'h800000 + 24'(p));
    script_push(1, 24'h123456);
    script_push(2, 24'h222222);
    script_push(2, 24'h333333);
    wait_ops("pushes");
    tick(3);
    if ((st_free_count[0] != 7'd64) || (st_free_count[1] != 7'd1) || (st_free_count[2] != 7'd2) || (st_free_count[3] != 7'd0))
      fail($sformatf("free counts %0d %0d %0d %0d", st_free_count[0], st_free_count[1], st_free_count[2], st_free_count[3]));
    if (st_free_low != 4'b1110)
      fail($sformatf("low-water flags %b", st_free_low));
    for (int p = 0; p < 70; p++) begin
      fp_script[p % 3] = 1'b1;
      tick(2);
      wait_ops("pops");
    end
    // a push two cycles ahead of the request must be seen
    @(negedge clk_core);
    script_push(3, 24'habcdef);
    @(negedge clk_core);
    @(negedge clk_core);
    fp_script[3] = 1'b1;
    wait_ops("push then pop");
    tick(3);
    if (st_free_count[3] != 7'd0)
      fail("lane 3 push was not popped");
    $display("RESULT free lists: %0d answers, %0d empty, worst %0d edges from fp_req to fp_valid", fp_answers, fp_empties, fp_latency_max);

    phase("flush");
    default_knobs();
    run_traffic(3000);
    settle("before flush");
    if (ev_writeback_count != writebacks_seen)
      fail($sformatf("ev_writeback counted %0d, backing store saw %0d", ev_writeback_count, writebacks_seen));
    flush(wb_count);
    tick(2);
    if (ev_writeback_count != writebacks_seen)
      fail($sformatf("ev_writeback counted %0d during the flush, backing store saw %0d", ev_writeback_count, writebacks_seen));
    compare_store("after flush");
    $display("RESULT flush: %0d write-backs", wb_count);
    flush(wb_count);
    if (wb_count != 0)
      fail($sformatf("second flush wrote back %0d entries", wb_count));
    core_reset(2);
    release_cycle = cycle;
    adopt_store();
    check_sweep(release_cycle);
    read_all("read after flush and reset");
    settle("read after flush and reset");
    // fetched entries are filled clean, so nothing is left to write back
    flush(wb_count);
    if (wb_count != 0)
      fail($sformatf("flush after refetching wrote back %0d clean entries", wb_count));

    phase("clk_dram reset alone, in mid-traffic, at every phase of a transfer");
    default_knobs();
    tag_span = 40;
    for (int offset = 0; offset < 16; offset++) begin
      traffic = 1'b1;
      while (!(rm_req_valid && (offset % 2 == 0 ? rm_req_data[63:60] == RM_WRITEBACK : rm_req_data[63:60] == RM_FETCH)))
        tick(1);
      tick(offset);
      @(posedge clk_dram);
      rst_dram_n <= 1'b0;
      repeat (1 + offset % 3) @(posedge clk_dram);
      rst_dram_n <= 1'b1;
      tick(200);
      traffic = 1'b0;
      settle("dram reset");
    end
    flush(wb_count);
    compare_store("after clk_dram resets");
    if (dram_first_access != dram_first_chance)
      fail($sformatf("after %0d clk_dram resets with a transfer owed, %0d resent at the first edge", dram_first_chance, dram_first_access));
    $display("RESULT clk_dram resets: %0d of 16 left a fetch or write-back owed, each sent again from the first clk_dram edge out of reset", dram_first_chance);

    phase("clk_core reset alone, in mid-traffic, with responses still owed");
    // every clk_core cycle of a write-back or fetch, then with responses slower than the sweep
    for (int offset = 0; offset < 24; offset++) begin
      default_knobs();
      tag_span = 40;
      store_ready_rate = (offset < 16) ? 100 : 80;
      store_latency_min = (offset < 16) ? 1 : 150;
      store_latency_max = (offset < 16) ? 8 : 200;
      traffic = 1'b1;
      while (!(rm_req_valid && ((offset % 16) < 8 ? rm_req_data[63:60] == RM_WRITEBACK : rm_req_data[63:60] == RM_FETCH)))
        tick(1);
      tick(offset % 8);
      core_reset((offset < 16) ? 1 : 1 + offset % 3);
      release_cycle = cycle;
      adopt_store();
      script_lookup(make_addr(offset % 4, 33, offset));
      tick(1);
      check_sweep(release_cycle);
      if (first_accept_edge != ready_edge + 1)
        fail("lookup held on lk_ was not taken in the first cycle after the sweep");
      run_traffic(800);
      settle("core reset");
    end
    default_knobs();
    flush(wb_count);
    compare_store("after clk_core resets");
    read_all("read after core resets");
    settle("read after core resets");

    phase("both resets together");
    for (int order = 0; order < 4; order++) begin
      default_knobs();
      traffic = 1'b1;
      tick(300 + order);
      if (order < 2) begin
        @(posedge clk_dram);
        rst_dram_n <= 1'b0;
        core_reset(1 + order);
        @(posedge clk_dram);
        rst_dram_n <= 1'b1;
      end else begin
        @(posedge clk_dram);
        rst_dram_n <= 1'b0;
        fork
          core_reset(order - 1);
          begin
            @(posedge clk_dram);
            rst_dram_n <= 1'b1;
          end
        join
      end
      release_cycle = cycle;
      adopt_store();
      tick(1);
      check_sweep(release_cycle);
      run_traffic(1000);
      settle("both resets");
    end

    phase("random traffic");
    for (int round = 0; round < 8; round++) begin
      default_knobs();
      lk_rate = $urandom_range(90, 10);
      up_rate = $urandom_range(60, 5);
      set_span = $urandom_range(64, 1);
      tag_span = (round < 4) ? $urandom_range(6, 2) : $urandom_range(200, 2);
      store_ready_rate = $urandom_range(100, 30);
      store_latency_max = $urandom_range(40, 1);
      fp_rate = 30;
      push_rate = 30;
      run_traffic(5000);
      settle("random");
    end
    flush(wb_count);
    compare_store("final");
    read_all("final read");
    settle("final read");

    $display("RESULT totals: %0d lookups, %0d updates, %0d fetches, %0d write-backs, %0d hits, %0d misses, worst unobstructed hit %0d edges",
             lookups_accepted, updates_accepted, fetches_seen, writebacks_seen, ev_hit_count, ev_miss_count, hit_latency_max);
    phase("end");
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED");
    if (errors != 0)
      $fatal(1, "errors");
    $finish;
  end

endmodule
