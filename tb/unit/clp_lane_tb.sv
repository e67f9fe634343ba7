module clp_lane_tb;
  import clp_pkg::*;

  localparam int ADDRESSES = 512;
  localparam int MAX_PAGES = 4096;
  localparam int MAX_LINES = 60000;
  localparam int QUEUE = 64;
  localparam logic [PAGE_BITS-1:0] PAGE_KEY = 24'h3C5000;

  // clocks: clk_dram rises on every second clk_core rising edge
  logic clk_core;
  logic clk_dram;
  logic rst_core_n;
  logic rst_dram_n;
  longint cycle;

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

  always @(posedge clk_core) cycle <= cycle + 1;

  // lane
  logic [7:0] scan_out;
  logic lw_valid;
  logic lw_ready;
  logic [29:0] lw_addr;
  logic [LINK_BITS-1:0] lw_data;
  logic lw_last;
  logic mp_valid;
  logic [1:0] mp_kind;
  logic [1:0] mp_status;
  logic [PAGE_BITS-1:0] mp_page;
  logic [OFFSET_BITS-1:0] mp_offset;
  logic [SIZE_BITS-1:0] mp_size;
  logic cfg_compress_en;
  logic cfg_flush;
  logic cfg_flush_done;
  logic lr_valid;
  logic lr_ready;
  logic [LINK_BITS-1:0] lr_data;
  logic lr_last;
  logic [1:0] lr_status;
  logic up_valid;
  logic up_ready;
  logic [29:0] up_addr;
  logic [PAGE_BITS-1:0] up_page;
  logic [OFFSET_BITS-1:0] up_offset;
  logic [SIZE_BITS-1:0] up_size;
  logic up_poison;
  logic fp_req;
  logic fp_valid;
  logic [PAGE_BITS-1:0] fp_page;
  logic fp_empty;
  logic pg_wr_valid;
  logic pg_wr_ready;
  logic [PAGE_BITS-1:0] pg_wr_page;
  logic [6:0] pg_wr_beat;
  logic [BEAT_BITS-1:0] pg_wr_data;
  logic pg_rq_valid;
  logic pg_rq_ready;
  logic [PAGE_BITS-1:0] pg_rq_page;
  logic [6:0] pg_rq_beat;
  logic [1:0] pg_rq_count;
  logic pg_rd_valid;
  logic pg_rd_ready;
  logic [BEAT_BITS-1:0] pg_rd_data;

  clp_lane u_lane (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .lw_valid(lw_valid),
    .lw_ready(lw_ready),
    .lw_addr(lw_addr),
    .lw_data(lw_data),
    .lw_last(lw_last),
    .mp_valid(mp_valid),
    .mp_kind(mp_kind),
    .mp_status(mp_status),
    .mp_page(mp_page),
    .mp_offset(mp_offset),
    .mp_size(mp_size),
    .cfg_seal_residue(6'd0),
    .cfg_compress_en(cfg_compress_en),
    .cfg_flush(cfg_flush),
    .cfg_flush_done(cfg_flush_done),
    .lr_valid(lr_valid),
    .lr_ready(lr_ready),
    .lr_data(lr_data),
    .lr_last(lr_last),
    .lr_status(lr_status),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_addr(up_addr),
    .up_page(up_page),
    .up_offset(up_offset),
    .up_size(up_size),
    .up_poison(up_poison),
    .fp_req(fp_req),
    .fp_valid(fp_valid),
    .fp_page(fp_page),
    .fp_empty(fp_empty),
    .pg_wr_valid(pg_wr_valid),
    .pg_wr_ready(pg_wr_ready),
    .pg_wr_page(pg_wr_page),
    .pg_wr_beat(pg_wr_beat),
    .pg_wr_data(pg_wr_data),
    .pg_rq_valid(pg_rq_valid),
    .pg_rq_ready(pg_rq_ready),
    .pg_rq_page(pg_rq_page),
    .pg_rq_beat(pg_rq_beat),
    .pg_rq_count(pg_rq_count),
    .pg_rd_valid(pg_rd_valid),
    .pg_rd_ready(pg_rd_ready),
    .pg_rd_data(pg_rd_data)
  );

  // test state
  int errors;
  int seed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // knobs
  bit hold_writes;
  bit hold_reads;
  int write_gap_pct;
  int read_pct;
  int up_ready_pct;
  int lr_ready_pct;
  int wr_ready_pct;
  int rq_ready_pct;
  int rd_delay_max;
  int kind_raw_pct;
  int pages_left;

  // lines written: data, expected size and stream, compression setting at the first beat
  logic [511:0] line_data [MAX_LINES];
  int line_addr [MAX_LINES];
  bit line_compressed [MAX_LINES];
  int written;
  int updated;

  // remap table kept by the stand-in
  bit table_valid [ADDRESSES];
  bit table_poison [ADDRESSES];
  int table_line [ADDRESSES];
  int table_page [ADDRESSES];
  int table_offset [ADDRESSES];
  int table_size [ADDRESSES];
  int in_flight [ADDRESSES];

  // pages
  int given_pages;
  bit page_drained [MAX_PAGES];
  bit page_used [MAX_PAGES];
  logic [BEAT_BITS-1:0] dram_image [MAX_PAGES*128];
  int empty_answers;
  int poisoned;

  // write link driver
  bit write_active;
  int write_line;
  int write_beat;
  logic [511:0] write_value;

  // lines for every encoding: zero, repeated word, 64-bit and 32-bit bases with small deltas, random
  function automatic longint random_delta(input int width);
    logic [31:0] value;
    value = $urandom;
    return longint'(value >> (32 - width)) - (longint'(1) << (width - 1));
  endfunction

  // lines for every encoding: zero, repeated word, 64-bit and 32-bit bases with small deltas, random
  function automatic logic [511:0] pick_line();
    logic [511:0] line;
    logic [63:0] base;
    int kind;
    int width;
    base = {$urandom, $urandom};
    kind = ($urandom_range(0, 99) < kind_raw_pct) ? 7 : $urandom_range(0, 7);
    width = (kind == 2 || kind == 5) ? 8 : ((kind == 3 || kind == 6) ? 16 : 32);
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = $urandom;
    case (kind)
      0: line = '0;
      1: for (int i = 0; i < 8; i++)
           line[64*i +: 64] = base;
      2, 3, 4: for (int i = 0; i < 8; i++)
                 line[64*i +: 64] = base + 64'(random_delta(width));
      5, 6: for (int i = 0; i < 16; i++)
              line[32*i +: 32] = base[31:0] + 32'(random_delta(width));
      default: ;
    endcase
    return line;
  endfunction

  function automatic bit legal_size(input int size, input bit compressed);
    if (!compressed)
      return size == 512;
    return size == 4 || size == 68 || size == 132 || size == 164 || size == 196 || size == 292 ||
           size == 324 || size == 512;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lw_valid <= 1'b0;
      write_active = 1'b0;
    end else begin
      if (lw_valid && lw_ready) begin
        if (write_beat == 0)
          line_compressed[write_line] = cfg_compress_en;
        if (lw_last) begin
          write_active = 1'b0;
          written++;
        end else begin
          write_beat++;
        end
      end
      if (!lw_valid || lw_ready) begin
        if (!write_active && !hold_writes && written < MAX_LINES) begin
          write_line = written;
          line_data[write_line] = pick_line();
          line_addr[write_line] = $urandom_range(0, ADDRESSES - 1);
          in_flight[line_addr[write_line]]++;
          write_beat = 0;
          write_active = 1'b1;
        end
        if (write_active && ($urandom_range(0, 99) >= write_gap_pct)) begin
          lw_valid <= 1'b1;
          lw_addr <= 30'(line_addr[write_line]);
          lw_data <= line_data[write_line][LINK_BITS*write_beat +: LINK_BITS];
          lw_last <= (write_beat == BEATS_PER_LINE - 1);
        end else begin
          lw_valid <= 1'b0;
        end
      end
    end
  end

  // remap stand-in: free pages
  bit fp_pending;
  int fp_delay;

  always @(posedge clk_core) begin
    fp_valid <= 1'b0;
    if (!rst_core_n) begin
      fp_pending = 1'b0;
    end else if (fp_req) begin
      if (fp_pending)
        fail("second fp_req outstanding");
      fp_pending = 1'b1;
      fp_delay = $urandom_range(1, 6);
    end else if (fp_pending) begin
      fp_delay--;
      if (fp_delay == 0) begin
        fp_pending = 1'b0;
        fp_valid <= 1'b1;
        if (pages_left > 0) begin
          pages_left--;
          fp_page <= PAGE_BITS'(given_pages) ^ PAGE_KEY;
          fp_empty <= 1'b0;
          given_pages++;
        end else begin
          fp_page <= 'x;
          fp_empty <= 1'b1;
          empty_answers++;
        end
      end
    end
  end

  // remap stand-in: updates, in write order
  always @(posedge clk_core) begin
    int address;
    int slot;
    up_ready <= rst_core_n && ($urandom_range(0, 99) < up_ready_pct);
    if (rst_core_n && up_valid && up_ready) begin
      if (updated >= written)
        fail("update without a line");
      address = line_addr[updated];
      if (int'(up_addr) != address)
        fail($sformatf("update %0d for address %0d, expected %0d", updated, up_addr, address));
      if (up_poison) begin
        poisoned++;
        if (poisoned > empty_answers)
          fail("poisoned line without an empty free list");
      end else begin
        slot = int'(up_page ^ PAGE_KEY);
        if (slot < 0 || slot >= given_pages)
          fail($sformatf("update with page %0h that was never given", up_page));
        if (!legal_size(int'(up_size), line_compressed[updated]))
          fail($sformatf("line %0d has size %0d", updated, up_size));
        if (up_size == 512 && up_offset % 256 != 0)
          fail($sformatf("raw line %0d at offset %0d", updated, up_offset));
        if (int'(up_offset) + int'(up_size) > 32768)
          fail($sformatf("line %0d crosses the page end", updated));
        page_used[slot] = 1'b1;
      end
      table_valid[address] = 1'b1;
      table_poison[address] = up_poison;
      table_line[address] = updated;
      table_page[address] = int'(up_page ^ PAGE_KEY);
      table_offset[address] = int'(up_offset);
      table_size[address] = int'(up_size);
      in_flight[address]--;
      updated++;
    end
  end

  // remap stand-in: mappings for reads, within the lane's credits
  int credits;
  int expect_line [QUEUE];
  int expect_kind [QUEUE];
  bit expect_abortable [QUEUE];
  int expect_head;
  int expect_tail;
  int reads_issued;
  int reads_done;
  int reads_aborted;
  int reads_from_page;
  int reads_open;
  int reads_residue;
  int reads_draining;

  always @(posedge clk_core) begin
    int address;
    mp_valid <= 1'b0;
    if (!rst_core_n) begin
      credits = MAP_CREDITS;
    end else if (!hold_reads && credits > 0 && ($urandom_range(0, 99) < read_pct)) begin
      // half of the reads go to lines written recently, which are often still in the open page
      if (updated > 0 && $urandom_range(0, 1) == 1)
        address = line_addr[updated - 1 - $urandom_range(0, updated > 16 ? 15 : updated - 1)];
      else
        address = $urandom_range(0, ADDRESSES - 1);
      if (in_flight[address] == 0) begin
        credits--;
        mp_valid <= 1'b1;
        mp_status <= ST_OK;
        mp_page <= 'x;
        mp_offset <= 'x;
        mp_size <= 'x;
        if (!table_valid[address]) begin
          mp_kind <= MAP_ZERO;
          expect_kind[expect_tail % QUEUE] = 0;
        end else if (table_poison[address]) begin
          mp_kind <= MAP_NONE;
          mp_status <= ST_POISON;
          expect_kind[expect_tail % QUEUE] = 1;
        end else begin
          mp_kind <= MAP_DATA;
          mp_page <= PAGE_BITS'(table_page[address]) ^ PAGE_KEY;
          mp_offset <= OFFSET_BITS'(table_offset[address]);
          mp_size <= SIZE_BITS'(table_size[address]);
          expect_kind[expect_tail % QUEUE] = 2;
          reads_from_page++;
          for (int b = 0; b < 2; b++) begin
            if (int'((b ? u_lane.buf_page1 : u_lane.buf_page0) ^ PAGE_KEY) == table_page[address] &&
                u_lane.buf_open[b]) begin
              reads_open++;
              if ((table_offset[address] + table_size[address] - 1) / 128 == int'(u_lane.residue_row))
                reads_residue++;
            end
            if (int'((b ? u_lane.buf_page1 : u_lane.buf_page0) ^ PAGE_KEY) == table_page[address] &&
                u_lane.buf_draining[b])
              reads_draining++;
          end
        end
        expect_line[expect_tail % QUEUE] = table_line[address];
        expect_abortable[expect_tail % QUEUE] = 1'b0;
        expect_tail++;
        reads_issued++;
      end
    end
  end

  // read link checker
  int read_beat;
  logic [511:0] read_value;
  logic [1:0] read_status;
  bit read_started;

  always @(posedge clk_core) begin
    int index;
    logic [511:0] expect_value;
    logic [1:0] expect_status;
    lr_ready <= rst_core_n && ($urandom_range(0, 99) < lr_ready_pct);
    if (!rst_core_n) begin
      read_beat = 0;
    end else if (lr_valid && lr_ready) begin
      if (expect_head == expect_tail) begin
        fail("read line without a mapping");
      end else begin
        read_value[LINK_BITS*read_beat +: LINK_BITS] = lr_data;
        if (read_beat == 0)
          read_status = lr_status;
        else if (lr_status != read_status)
          fail("lr_status changed within a line");
        if (lr_last != (read_beat == BEATS_PER_LINE - 1))
          fail("lr_last on the wrong beat");
        if (lr_last) begin
          index = expect_head % QUEUE;
          case (expect_kind[index])
            0: begin
              expect_value = '0;
              expect_status = ST_OK;
            end
            1: begin
              expect_value = '0;
              expect_status = ST_POISON;
            end
            default: begin
              expect_value = line_data[expect_line[index]];
              expect_status = ST_OK;
            end
          endcase
          if (expect_abortable[index] && read_status == ST_ABORTED && read_value == '0) begin
            reads_aborted++;
          end else if (read_value !== expect_value || read_status != expect_status) begin
            fail($sformatf("read %0d of line %0d: status %0d, expected %0d, data %s", reads_done,
                           expect_line[index], read_status, expect_status,
                           read_value === expect_value ? "equal" : "differs"));
          end
          expect_head++;
          reads_done++;
          credits++;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
    end
  end

  // DRAM channel model
  int request_page [QUEUE];
  int request_beat [QUEUE];
  int request_count [QUEUE];
  int request_head;
  int request_tail;
  int serve_beat;
  int serve_delay;
  int write_slot;
  int write_next;

  always @(posedge clk_dram) begin
    int slot;
    pg_wr_ready <= rst_dram_n && ($urandom_range(0, 99) < wr_ready_pct);
    pg_rq_ready <= rst_dram_n && ($urandom_range(0, 99) < rq_ready_pct);
    if (!rst_dram_n) begin
      request_head = 0;
      request_tail = 0;
      serve_beat = 0;
      serve_delay = 0;
      pg_rd_valid <= 1'b0;
      write_next = 0;
    end else begin
      if (pg_wr_valid && pg_wr_ready) begin
        slot = int'(pg_wr_page ^ PAGE_KEY);
        if (slot < 0 || slot >= given_pages) begin
          fail($sformatf("page write to page %0h that was never given", pg_wr_page));
        end else begin
          if (pg_wr_beat == 0) begin
            write_slot = slot;
            write_next = 0;
          end
          if (slot != write_slot || int'(pg_wr_beat) != write_next)
            fail($sformatf("page write beat %0d of page %0h out of order", pg_wr_beat, pg_wr_page));
          write_next++;
          dram_image[slot * 128 + int'(pg_wr_beat)] = pg_wr_data;
          if (pg_wr_beat == 127)
            page_drained[slot] = 1'b1;
        end
      end
      if (pg_rq_valid && pg_rq_ready) begin
        slot = int'(pg_rq_page ^ PAGE_KEY);
        if (slot < 0 || slot >= given_pages || !page_drained[slot])
          fail($sformatf("page read of page %0h before it was written", pg_rq_page));
        if (pg_rq_count == 0 || int'(pg_rq_beat) + int'(pg_rq_count) > 128)
          fail("page read request out of range");
        request_page[request_tail % QUEUE] = slot;
        request_beat[request_tail % QUEUE] = int'(pg_rq_beat);
        request_count[request_tail % QUEUE] = int'(pg_rq_count);
        request_tail++;
      end
      if (pg_rd_valid && pg_rd_ready) begin
        serve_beat++;
        if (serve_beat == request_count[request_head % QUEUE]) begin
          request_head++;
          serve_beat = 0;
          serve_delay = $urandom_range(0, rd_delay_max);
        end
      end
      if (serve_delay > 0)
        serve_delay--;
      if (request_head != request_tail && serve_delay == 0) begin
        pg_rd_valid <= 1'b1;
        pg_rd_data <= dram_image[request_page[request_head % QUEUE] * 128 +
                                 request_beat[request_head % QUEUE] + serve_beat];
      end else begin
        pg_rd_valid <= 1'b0;
      end
    end
  end

  // stimulus
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic quiesce();
    int guard;
    hold_writes = 1'b1;
    hold_reads = 1'b1;
    guard = 0;
    while ((write_active || updated < written || reads_done < reads_issued) && guard < 200000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 200000)
      fail($sformatf("traffic stopped: %0d of %0d updates, %0d of %0d reads", updated, written,
                     reads_done, reads_issued));
  endtask

  task automatic flush();
    int guard;
    quiesce();
    @(negedge clk_core);
    cfg_flush = 1'b1;
    @(negedge clk_core);
    cfg_flush = 1'b0;
    guard = 0;
    while (!cfg_flush_done && guard < 100000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 100000)
      fail("cfg_flush_done missing");
    for (int s = 0; s < given_pages; s++)
      if (page_used[s] && !page_drained[s])
        fail($sformatf("flush done before page %0d was written", s));
  endtask

  task automatic run(input int cycles, input bit writes, input bit reads);
    @(negedge clk_core);
    hold_writes = !writes;
    hold_reads = !reads;
    wait_cycles(cycles);
    @(negedge clk_core);
    hold_writes = 1'b1;
    hold_reads = 1'b1;
  endtask

  task automatic measure(input string name, input int cycles, input bit writes, input bit reads,
                         input real min_rate);
    int start_writes;
    int start_reads;
    real rate;
    quiesce();
    start_writes = written;
    start_reads = reads_done;
    run(cycles, writes, reads);
    rate = real'((written - start_writes) + (reads_done - start_reads)) * 1000.0 / real'(cycles);
    $display("RATE %s: %0d writes, %0d reads in %0d cycles, %0.1f lines per 1000 cycles", name,
             written - start_writes, reads_done - start_reads, cycles, rate);
    if (rate < min_rate)
      fail($sformatf("%s below %0.1f lines per 1000 cycles", name, min_rate));
  endtask

  // a reset of the clk_dram domain alone: reads still waiting for DRAM may return ABORTED
  task automatic dram_reset(input int length);
    @(posedge clk_dram);
    #1;
    rst_dram_n = 1'b0;
    for (int i = expect_head; i < expect_tail; i++)
      expect_abortable[i % QUEUE] = 1'b1;
    repeat (length) @(posedge clk_dram);
    #1;
    rst_dram_n = 1'b1;
    for (int i = expect_head; i < expect_tail; i++)
      expect_abortable[i % QUEUE] = 1'b1;
  endtask

  initial begin
    real ideal;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    cfg_flush = 1'b0;
    cfg_compress_en = 1'b1;
    hold_writes = 1'b1;
    hold_reads = 1'b1;
    write_gap_pct = 0;
    read_pct = 0;
    up_ready_pct = 100;
    lr_ready_pct = 100;
    wr_ready_pct = 100;
    rq_ready_pct = 100;
    rd_delay_max = 4;
    kind_raw_pct = 10;
    pages_left = 1 << 30;
    for (int a = 0; a < ADDRESSES; a++) begin
      table_valid[a] = 1'b0;
      in_flight[a] = 0;
    end
    for (int s = 0; s < MAX_PAGES; s++) begin
      page_drained[s] = 1'b0;
      page_used[s] = 1'b0;
    end
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_dram_n = 1'b1;
    repeat (4) @(negedge clk_core);

    // first reads see never-written lines, then a flush with nothing to do
    run(200, 1'b0, 1'b1);
    flush();

    // sustained rates: one line every BEATS_PER_LINE cycles is the target
    ideal = 1000.0 / real'(BEATS_PER_LINE);
    measure("writes, mixed", 20000, 1'b1, 1'b0, 0.95 * ideal);
    read_pct = 100;
    measure("reads, mixed", 20000, 1'b0, 1'b1, 0.5 * ideal);
    kind_raw_pct = 100;
    measure("writes, raw", 20000, 1'b1, 1'b0, 0.95 * ideal);
    kind_raw_pct = 10;
    flush();

    // mixed traffic with stalls on every port, reads of lines still in the page buffers
    write_gap_pct = 20;
    read_pct = 40;
    up_ready_pct = 70;
    lr_ready_pct = 70;
    wr_ready_pct = 70;
    rq_ready_pct = 70;
    rd_delay_max = 12;
    for (int round = 0; round < 6; round++) begin
      cfg_compress_en = (round != 3);
      run(5000, 1'b1, 1'b1);
      if (round % 2 == 1)
        flush();
    end
    cfg_compress_en = 1'b1;
    flush();

    // empty free list: poisoned lines read back as POISON, then a refill
    pages_left = 0;
    kind_raw_pct = 100;
    run(3000, 1'b1, 1'b1);
    quiesce();
    kind_raw_pct = 10;
    pages_left = 1 << 30;
    run(3000, 1'b1, 1'b1);
    flush();

    // DRAM reset alone in mid-traffic
    for (int round = 0; round < 4; round++) begin
      fork
        run(3000, 1'b1, 1'b1);
        begin
          wait_cycles($urandom_range(200, 2500));
          dram_reset($urandom_range(1, 4));
        end
      join
      flush();
    end

    // reads after everything was written to DRAM
    run(4000, 1'b0, 1'b1);
    quiesce();

    $display("COVER writes %0d reads %0d (from pages %0d, aborted %0d) poisoned %0d pages %0d",
             written, reads_done, reads_from_page, reads_aborted, poisoned, given_pages);
    $display("COVER reads of the open page %0d, of its residue row %0d, of the draining page %0d",
             reads_open, reads_residue, reads_draining);
    if (poisoned == 0 || reads_from_page == 0 || reads_residue == 0 || reads_draining == 0)
      fail("a lane case was not reached");
    if (errors == 0)
      $display("PASS clp_lane_tb W=%0d lines %0d", WORDS_PER_CYCLE, written);
    else
      $display("FAIL clp_lane_tb W=%0d errors %0d", WORDS_PER_CYCLE, errors);
    $finish;
  end

endmodule
