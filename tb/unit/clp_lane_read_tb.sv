`timescale 1ps / 1ps

module clp_lane_read_tb;
  import clp_pkg::*;

  localparam int MAX_MAPS = 1 << 16;
  localparam int CHANNEL_DEPTH = 64;
  localparam int EXPAND_LATENCY = 2;

  localparam int GEN_ZERO = 0;
  localparam int GEN_NONE = 1;
  localparam int GEN_OPEN = 2;
  localparam int GEN_DRAINING = 3;
  localparam int GEN_DRAM = 4;
  localparam int GEN_RESIDUE = 5;

  // clocks: every clk_dram edge is a clk_core edge
  logic clk_core = 1'b0;
  logic clk_dram = 1'b0;
  logic dram_now = 1'b0;
  logic dram_phase = 1'b0;

  initial begin
    forever begin
      #471;
      dram_now = !dram_phase;
      dram_phase = !dram_phase;
      clk_core = 1'b1;
      clk_dram = dram_now;
      #470;
      clk_core = 1'b0;
    end
  end

  // device under test
  logic rst_core_n;
  logic rst_dram_n;
  logic mp_valid;
  logic [1:0] mp_kind;
  logic [1:0] mp_status;
  logic [PAGE_BITS-1:0] mp_page;
  logic [OFFSET_BITS-1:0] mp_offset;
  logic [SIZE_BITS-1:0] mp_size;
  logic [1:0] buf_open;
  logic [1:0] buf_draining;
  logic [PAGE_BITS-1:0] buf_page0;
  logic [PAGE_BITS-1:0] buf_page1;
  logic [7:0] residue_row;
  logic [ROW_BITS-1:0] residue_data;
  logic [1:0] buf_pinned;
  logic rd_req;
  logic rd_buf;
  logic [7:0] rd_row;
  logic rd_gnt;
  logic rd_data_valid;
  logic [ROW_BITS-1:0] rd_data;
  logic pg_rq_valid;
  logic pg_rq_ready;
  logic [PAGE_BITS-1:0] pg_rq_page;
  logic [6:0] pg_rq_beat;
  logic [1:0] pg_rq_count;
  logic pg_rd_valid;
  logic pg_rd_ready;
  logic [BEAT_BITS-1:0] pg_rd_data;
  logic ex_valid;
  logic ex_ready;
  logic [LINE_BITS-1:0] ex_stream;
  logic [SIZE_BITS-1:0] ex_size;
  logic [1:0] ex_kind;
  logic [1:0] ex_status;

  clp_lane_read u_dut (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(1'b0),
    .mp_valid(mp_valid),
    .mp_kind(mp_kind),
    .mp_status(mp_status),
    .mp_page(mp_page),
    .mp_offset(mp_offset),
    .mp_size(mp_size),
    .buf_open(buf_open),
    .buf_draining(buf_draining),
    .buf_page0(buf_page0),
    .buf_page1(buf_page1),
    .residue_row(residue_row),
    .residue_data(residue_data),
    .buf_pinned(buf_pinned),
    .rd_req(rd_req),
    .rd_buf(rd_buf),
    .rd_row(rd_row),
    .rd_gnt(rd_gnt),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .pg_rq_valid(pg_rq_valid),
    .pg_rq_ready(pg_rq_ready),
    .pg_rq_page(pg_rq_page),
    .pg_rq_beat(pg_rq_beat),
    .pg_rq_count(pg_rq_count),
    .pg_rd_valid(pg_rd_valid),
    .pg_rd_ready(pg_rd_ready),
    .pg_rd_data(pg_rd_data),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_stream(ex_stream),
    .ex_size(ex_size),
    .ex_kind(ex_kind),
    .ex_status(ex_status)
  );

  // page contents, the same in the page buffers and in DRAM
  function automatic logic [ROW_BITS-1:0] row_content(input logic [PAGE_BITS-1:0] page, input logic [7:0] row);
    logic [31:0] x;
    logic [ROW_BITS-1:0] result;
    for (int word = 0; word < 4; word++) begin
      x = {page, row} ^ (32'h9e3779b9 * 32'(word + 1));
      x = x ^ (x >> 15);
      x = x * 32'h2c1b3c6d;
      x = x ^ (x >> 12);
      x = x * 32'h297a2d39;
      x = x ^ (x >> 15);
      result[32 * word +: 32] = x;
    end
    return result;
  endfunction

  function automatic logic [ROW_BITS-1:0] garbage(input logic [PAGE_BITS-1:0] page, input logic [7:0] row);
    return ~row_content(page ^ 24'h5a5a5a, row);
  endfunction

  function automatic logic [LINE_BITS-1:0] expected_stream(input logic [PAGE_BITS-1:0] page, input logic [OFFSET_BITS-1:0] offset);
    logic [LINE_BITS+ROW_BITS-1:0] window;
    logic [7:0] first;
    first = offset[14:7];
    for (int row = 0; row < 5; row++)
      window[ROW_BITS * row +: ROW_BITS] = row_content(page, first + 8'(row));
    return LINE_BITS'(window >> offset[6:0]);
  endfunction

  // state shared by the models
  int errors = 0;
  int cycle = 0;
  int warnings = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // mapping records
  logic [1:0] map_kind [MAX_MAPS];
  logic [1:0] map_status [MAX_MAPS];
  logic [PAGE_BITS-1:0] map_page [MAX_MAPS];
  logic [OFFSET_BITS-1:0] map_offset [MAX_MAPS];
  logic [SIZE_BITS-1:0] map_size [MAX_MAPS];
  logic map_dram [MAX_MAPS];
  logic map_aborted [MAX_MAPS];
  logic map_completed [MAX_MAPS];
  int map_sent [MAX_MAPS];
  int map_count = 0;
  int check_index = 0;
  int request_index = 0;
  int aborted_lines = 0;
  int data_lines = 0;
  int token_lines = 0;

  // test controls
  int weight [5];
  int send_rate = 100;
  int gnt_rate = 100;
  int ready_mode = 0;
  int ready_rate = 100;
  int expand_period = BEATS_PER_LINE;
  int rq_ready_rate = 100;
  int latency_min = 4;
  int latency_max = 4;
  int beat_gap_rate = 0;
  int size_pick = -1;
  int offset_pick = -1;
  bit directed = 0;
  bit dynamic_buffers = 0;
  bit sending = 0;
  bit send_next = 0;
  int script_kind [8];
  int script_length = 0;
  int script_position = 0;
  int credits = MAP_CREDITS;
  int return_at [MAP_CREDITS];
  int accepted_lines = 0;
  int first_accept_cycle = 0;
  int last_accept_cycle = 0;

  // page buffer model (the write side)
  logic [ROW_BITS-1:0] sram [2][256];
  logic [PAGE_BITS-1:0] model_page [2];
  logic model_open [2];
  logic model_draining [2];
  logic model_draining_before [2];
  int model_fill [2];
  int drain_timer [2];
  logic [PAGE_BITS-1:0] next_page = 24'h010000;
  int open_buf = 0;
  int reuse_count = 0;
  int seal_count = 0;

  task automatic publish_buffers();
    int row;
    int bits;
    logic [ROW_BITS-1:0] mask;
    buf_page0 <= model_page[0];
    buf_page1 <= model_page[1];
    buf_open <= {model_open[1], model_open[0]};
    buf_draining <= {model_draining[1], model_draining[0]};
    row = model_fill[open_buf] / ROW_BITS;
    bits = model_fill[open_buf] % ROW_BITS;
    mask = (ROW_BITS'(1) << bits) - 1'b1;
    residue_row <= 8'(row);
    residue_data <= (row_content(model_page[open_buf], 8'(row)) & mask) | (garbage(model_page[open_buf], 8'(row)) & ~mask);
  endtask

  task automatic load_buffer(input int index, input logic [PAGE_BITS-1:0] page, input int fill, input bit open);
    model_page[index] = page;
    model_open[index] = open;
    model_draining[index] = !open;
    model_fill[index] = fill;
    for (int row = 0; row < 256; row++)
      sram[index][row] = (row * ROW_BITS + ROW_BITS <= fill || (!open && row * ROW_BITS < fill)) ? row_content(page, 8'(row)) : garbage(page, 8'(row));
    if (open)
      open_buf = index;
  endtask

  // DRAM channel model
  logic [PAGE_BITS-1:0] channel_page [CHANNEL_DEPTH];
  logic [6:0] channel_beat [CHANNEL_DEPTH];
  int channel_count [CHANNEL_DEPTH];
  int channel_map [CHANNEL_DEPTH];
  int channel_release [CHANNEL_DEPTH];
  int channel_head = 0;
  int channel_tail = 0;
  int channel_sent = 0;
  int last_release = 0;
  bit stale_presented = 0;
  int stale_beats = 0;
  int requests = 0;
  int dram_beats = 0;

  // request matching: the next live read that asks for these beats. A read of
  // a buffered page may go to DRAM once its buffer is gone, so such reads are
  // skipped when they do not match, but a read of a DRAM page never is.
  function automatic int match_request(input logic [PAGE_BITS-1:0] page, input logic [6:0] beat, input logic [1:0] count);
    int index;
    for (index = request_index; index < map_count; index++) begin
      if (map_kind[index] == MAP_DATA && !map_aborted[index]) begin
        if (page == map_page[index] && beat == map_offset[index][14:8]
            && int'(count) == (int'(map_offset[index][7:0]) + int'(map_size[index]) - 1) / 256 + 1)
          return index;
        if (map_dram[index])
          return -1;
      end
    end
    return -1;
  endfunction

  // line picking
  int size_table [8] = '{4, 68, 132, 164, 196, 292, 324, 512};
  int row_class [14] = '{0, 1, 2, 15, 16, 17, 31, 32, 63, 64, 65, 100, 126, 127};
  int beat_class [12] = '{0, 1, 15, 16, 63, 127, 128, 129, 188, 200, 240, 255};
  int pick_count = 0;

  function automatic int pick_size();
    if (size_pick >= 0)
      return size_pick;
    else if (directed)
      return size_table[pick_count % 8];
    else
      return size_table[$urandom_range(7)];
  endfunction

  // offset of a line of the given size below limit, aligned as the classes ask
  function automatic int pick_offset(input int size, input int low, input int limit, input bit beats);
    int offset;
    int align;
    int base;
    if (size == 512) begin
      if (limit - low < 512)
        return -1;
      base = (low + 255) / 256;
      if (base * 256 + 512 > limit)
        return -1;
      return 256 * (base + $urandom_range((limit - 512) / 256 - base));
    end
    if (limit - low < size)
      return -1;
    if (offset_pick >= 0)
      align = offset_pick;
    else if (directed)
      align = beats ? beat_class[(pick_count / 8) % 12] : row_class[(pick_count / 8) % 14];
    else
      align = $urandom_range(beats ? 255 : 127);
    for (int attempt = 0; attempt < 8; attempt++) begin
      base = low + $urandom_range(limit - low - size);
      offset = (beats ? (base & ~255) : (base & ~127)) + align;
      if (offset >= low && offset + size <= limit)
        return offset;
    end
    return low + $urandom_range(limit - low - size);
  endfunction

  // one mapping, by the weights; false when no line fits
  task automatic make_mapping(output bit made);
    int total;
    int choice;
    int kind;
    int size;
    int offset;
    int index;
    int end_row_start;
    made = 0;
    total = weight[0] + weight[1] + weight[2] + weight[3] + weight[4];
    kind = 0;
    if (script_position < script_length) begin
      kind = script_kind[script_position];
      script_position++;
    end else begin
      choice = $urandom_range(total - 1);
      while (choice >= weight[kind]) begin
        choice -= weight[kind];
        kind++;
      end
    end
    index = map_count;
    map_status[index] = ST_OK;
    map_page[index] = '0;
    map_offset[index] = '0;
    map_size[index] = 10'd4;
    map_dram[index] = 1'b0;
    map_aborted[index] = 1'b0;
    map_completed[index] = 1'b0;
    size = pick_size();
    case (kind)
      GEN_ZERO: begin
        map_kind[index] = MAP_ZERO;
        map_size[index] = 10'($urandom_range(1023));
      end
      GEN_NONE: begin
        map_kind[index] = MAP_NONE;
        map_status[index] = 2'($urandom_range(1, 3));
        map_size[index] = 10'($urandom_range(1023));
      end
      GEN_OPEN: begin
        // half of these end in the residue row, some lie wholly inside it
        map_kind[index] = MAP_DATA;
        end_row_start = (model_fill[open_buf] / ROW_BITS) * ROW_BITS;
        offset = -1;
        if ($urandom_range(1) == 1 && model_fill[open_buf] - end_row_start > 0) begin
          if ($urandom_range(3) == 0)
            offset = pick_offset(size, end_row_start, model_fill[open_buf], 0);
          else if (end_row_start >= size)
            offset = pick_offset(size, end_row_start + 1 - size, model_fill[open_buf], 0);
        end
        if (offset < 0)
          offset = pick_offset(size, 0, model_fill[open_buf], 0);
        if (offset < 0)
          return;
        map_page[index] = model_page[open_buf];
        map_offset[index] = 15'(offset);
        map_size[index] = 10'(size);
      end
      GEN_RESIDUE: begin
        // a short line wholly in the residue row, or one that ends in it
        map_kind[index] = MAP_DATA;
        end_row_start = (model_fill[open_buf] / ROW_BITS) * ROW_BITS;
        if (model_fill[open_buf] - end_row_start >= 4) begin
          offset = end_row_start + $urandom_range(model_fill[open_buf] - end_row_start - 4);
          size = 4;
        end else begin
          offset = model_fill[open_buf] - 68;
          size = 68;
        end
        map_page[index] = model_page[open_buf];
        map_offset[index] = 15'(offset);
        map_size[index] = 10'(size);
      end
      GEN_DRAINING: begin
        if (!model_draining[1 - open_buf])
          return;
        offset = pick_offset(size, 0, model_fill[1 - open_buf], 0);
        if (offset < 0)
          return;
        map_kind[index] = MAP_DATA;
        map_page[index] = model_page[1 - open_buf];
        map_offset[index] = 15'(offset);
        map_size[index] = 10'(size);
      end
      default: begin
        offset = pick_offset(size, 0, PAGE_SIZE_BITS, 1);
        map_kind[index] = MAP_DATA;
        map_page[index] = 24'h800000 + 24'($urandom_range(4095));
        map_offset[index] = 15'(offset);
        map_size[index] = 10'(size);
        map_dram[index] = 1'b1;
      end
    endcase
    pick_count++;
    made = 1;
  endtask

  // models and checks, all on clk_core; DRAM side on the edges shared with clk_dram
  logic [LINE_BITS-1:0] want;
  logic [LINE_BITS-1:0] mask;
  logic rq_valid_before = 1'b0;
  logic [PAGE_BITS+7+2-1:0] rq_payload_before;
  logic ex_valid_before = 1'b0;
  logic [LINE_BITS+SIZE_BITS+4-1:0] ex_payload_before;
  logic rd_valid_before = 1'b0;
  logic gnt_bit = 1'b1;
  int idle_cycles = 0;

  assign rd_gnt = rd_req && gnt_bit;

  always @(posedge clk_core) begin
    int index;
    int latency;
    int beat;
    bit made;
    bit accept;
    cycle++;

    // core reset loses every mapping in flight
    if (!rst_core_n) begin
      check_index = map_count;
      request_index = map_count;
      credits = MAP_CREDITS;
      for (int slot = 0; slot < MAP_CREDITS; slot++)
        return_at[slot] = 0;
      for (int entry = channel_head; entry != channel_tail; entry = (entry + 1) % CHANNEL_DEPTH)
        channel_map[entry] = -1;
      if (dram_now && pg_rq_valid && !pg_rq_ready)
        stale_presented = 1;
    end

    // DRAM channel
    if (dram_now) begin
      if (pg_rd_valid && pg_rd_ready) begin
        dram_beats++;
        if (channel_map[channel_head] < 0)
          stale_beats++;
        channel_sent++;
        if (channel_sent == channel_count[channel_head]) begin
          if (channel_map[channel_head] >= 0)
            map_completed[channel_map[channel_head]] = 1'b1;
          channel_head = (channel_head + 1) % CHANNEL_DEPTH;
          channel_sent = 0;
        end
      end

      accept = pg_rq_valid && pg_rq_ready;
      if (accept) begin
        requests++;
        if ((channel_tail + 1) % CHANNEL_DEPTH == channel_head)
          fail("channel model overflow");
        channel_page[channel_tail] = pg_rq_page;
        channel_beat[channel_tail] = pg_rq_beat;
        channel_count[channel_tail] = pg_rq_count;
        if (pg_rq_count == 2'd0 || int'(pg_rq_beat) + int'(pg_rq_count) > BEATS_PER_PAGE)
          fail($sformatf("bad request beat %0d count %0d", pg_rq_beat, pg_rq_count));
        if (stale_presented || !rst_core_n) begin
          channel_map[channel_tail] = -1;
          stale_presented = 0;
        end else begin
          index = match_request(pg_rq_page, pg_rq_beat, pg_rq_count);
          if (index < 0) begin
            fail($sformatf("request page %h beat %0d count %0d matches no read in order", pg_rq_page, pg_rq_beat, pg_rq_count));
            channel_map[channel_tail] = -1;
          end else begin
            channel_map[channel_tail] = index;
            request_index = index + 1;
          end
        end
        latency = $urandom_range(latency_min, latency_max);
        channel_release[channel_tail] = (cycle + 2 * latency > last_release) ? cycle + 2 * latency : last_release;
        last_release = channel_release[channel_tail];
        channel_tail = (channel_tail + 1) % CHANNEL_DEPTH;
      end

      // request handshake rules
      if (rq_valid_before && rst_dram_n && !pg_rq_valid)
        fail("pg_rq_valid dropped before its transfer");
      if (rq_valid_before && pg_rq_valid && {pg_rq_page, pg_rq_beat, pg_rq_count} != rq_payload_before)
        fail("pg_rq_ payload changed while waiting");
      rq_valid_before <= pg_rq_valid && !pg_rq_ready;
      rq_payload_before <= {pg_rq_page, pg_rq_beat, pg_rq_count};

      // channel reset drops everything it owes
      if (!rst_dram_n) begin
        channel_head = 0;
        channel_tail = 0;
        channel_sent = 0;
        last_release = 0;
        pg_rd_valid <= 1'b0;
        pg_rq_ready <= 1'b0;
        rq_valid_before <= 1'b0;
      end else begin
        pg_rq_ready <= ($urandom_range(99) < rq_ready_rate);
        if (!(pg_rd_valid && !pg_rd_ready)) begin
          if (channel_head != channel_tail && channel_release[channel_head] <= cycle && $urandom_range(99) >= beat_gap_rate) begin
            beat = int'(channel_beat[channel_head]) + channel_sent;
            pg_rd_valid <= 1'b1;
            pg_rd_data <= {row_content(channel_page[channel_head], 8'(2 * beat + 1)), row_content(channel_page[channel_head], 8'(2 * beat))};
          end else begin
            pg_rd_valid <= 1'b0;
            pg_rd_data <= {8{32'hdeadbeef}};
          end
        end
      end
    end

    // a DRAM read that sees rst_dram_n low before its last beat is aborted
    if (!rst_dram_n) begin
      for (index = check_index; index < map_count; index++)
        if (map_dram[index] && !map_completed[index])
          map_aborted[index] = 1'b1;
    end

    // no unknown control output once both resets have been applied
    if (cycle > 12 && ((^{ex_valid, rd_req, buf_pinned, pg_rq_valid, pg_rd_ready}) === 1'bx))
      fail("unknown control output");
    if (cycle > 12 && ex_valid && ((^{ex_kind, ex_status, ex_size}) === 1'bx))
      fail("unknown ex_ attributes");
    if (cycle > 12 && pg_rq_valid && ((^{pg_rq_page, pg_rq_beat, pg_rq_count}) === 1'bx))
      fail("unknown pg_rq_ payload");

    // ports held low in reset
    if (!rst_dram_n && (pg_rq_valid || pg_rd_ready))
      fail("pg_rq_valid or pg_rd_ready high while rst_dram_n is low");

    // page buffer reads
    if (rd_req && rd_gnt) begin
      if (!buf_pinned[rd_buf])
        fail($sformatf("row read of buffer %0d without a pin", rd_buf));
      if (buf_open[rd_buf] && rd_row >= residue_row)
        fail($sformatf("row read %0d at or above residue row %0d", rd_row, residue_row));
      rd_data_valid <= 1'b1;
      rd_data <= sram[rd_buf][rd_row];
    end else begin
      rd_data_valid <= 1'b0;
      rd_data <= {4{32'hbadc0de5}};
    end
    gnt_bit <= ($urandom_range(99) < gnt_rate);

    // stream handshake rules
    if (ex_valid_before && !ex_valid && rst_core_n)
      fail("ex_valid dropped before its transfer");
    if (ex_valid_before && ex_valid && {ex_stream, ex_size, ex_kind, ex_status} != ex_payload_before)
      fail("ex_ payload changed while waiting");
    ex_valid_before <= ex_valid && !ex_ready && rst_core_n;
    ex_payload_before <= {ex_stream, ex_size, ex_kind, ex_status};

    // stream check against the mapping order
    if (ex_valid && ex_ready && rst_core_n) begin
      idle_cycles = 0;
      if (check_index >= map_count) begin
        fail("line without a mapping");
      end else begin
        index = check_index;
        check_index++;
        if (accepted_lines == 0)
          first_accept_cycle = cycle;
        accepted_lines++;
        last_accept_cycle = cycle;
        if (map_kind[index] == MAP_DATA && map_aborted[index]) begin
          aborted_lines++;
          if (ex_kind != MAP_NONE || ex_status != ST_ABORTED)
            fail($sformatf("mapping %0d: kind %0d status %0d, want an aborted read", index, ex_kind, ex_status));
        end else if (map_kind[index] == MAP_DATA) begin
          data_lines++;
          want = expected_stream(map_page[index], map_offset[index]);
          mask = (map_size[index] >= 10'd512) ? '1 : (LINE_BITS'(1) << map_size[index]) - 1'b1;
          if (ex_kind != MAP_DATA || ex_size != map_size[index] || ex_status != map_status[index])
            fail($sformatf("mapping %0d: kind %0d size %0d status %0d, want data of %0d bits",
                           index, ex_kind, ex_size, ex_status, map_size[index]));
          else if ((ex_stream & mask) != (want & mask))
            fail($sformatf("mapping %0d: stream differs (page %h offset %0d size %0d%s)", index,
                           map_page[index], map_offset[index], map_size[index], map_dram[index] ? " dram" : ""));
        end else begin
          token_lines++;
          if (ex_kind != map_kind[index] || ex_status != map_status[index])
            fail($sformatf("mapping %0d: kind %0d status %0d, want %0d %0d", index, ex_kind, ex_status,
                           map_kind[index], map_status[index]));
        end
        for (int slot = 0; slot < MAP_CREDITS; slot++) begin
          if (return_at[slot] == 0) begin
            return_at[slot] = cycle + expand_period + EXPAND_LATENCY;
            break;
          end
        end
      end
    end else if (check_index < map_count) begin
      idle_cycles++;
      if (idle_cycles == 4000)
        fail("no line for 4000 cycles");
    end

    // expander model
    for (int slot = 0; slot < MAP_CREDITS; slot++) begin
      if (return_at[slot] != 0 && return_at[slot] <= cycle) begin
        return_at[slot] = 0;
        credits++;
      end
    end
    if (!rst_core_n)
      ex_ready <= 1'b0;
    else if (ready_mode == 0)
      ex_ready <= 1'b1;
    else if (ready_mode == 1)
      ex_ready <= ($urandom_range(99) < ready_rate);
    else
      ex_ready <= !(ex_valid && ex_ready) && (cycle - last_accept_cycle >= expand_period - 1 || accepted_lines == 0);

    // write side model
    for (int index2 = 0; index2 < 2; index2++) begin
      model_draining_before[index2] = model_draining[index2];
    end
    if (dynamic_buffers && rst_core_n) begin
      int step;
      int old_row;
      int other;
      other = 1 - open_buf;
      // packing progress, a full row is written once it is final
      if ($urandom_range(3) == 0) begin
        step = $urandom_range(1, 200);
        if (model_fill[open_buf] + step > PAGE_SIZE_BITS)
          step = PAGE_SIZE_BITS - model_fill[open_buf];
        old_row = model_fill[open_buf] / ROW_BITS;
        model_fill[open_buf] += step;
        for (int row = old_row; row < model_fill[open_buf] / ROW_BITS; row++)
          sram[open_buf][row] = row_content(model_page[open_buf], 8'(row));
      end
      // drain completes
      if (model_draining[other]) begin
        drain_timer[other]--;
        if (drain_timer[other] <= 0)
          model_draining[other] = 1'b0;
      end
      // seal into a buffer that is free, unpinned and not just drained
      if ((model_fill[open_buf] > 20000 && $urandom_range(199) == 0) || model_fill[open_buf] == PAGE_SIZE_BITS) begin
        if (!model_draining[other] && !model_draining_before[other] && !buf_pinned[other] && !buf_draining[other]) begin
          sram[open_buf][model_fill[open_buf] / ROW_BITS % 256] = row_content(model_page[open_buf], 8'(model_fill[open_buf] / ROW_BITS));
          model_open[open_buf] = 1'b0;
          model_draining[open_buf] = 1'b1;
          drain_timer[open_buf] = $urandom_range(20, 400);
          model_page[other] = next_page;
          next_page++;
          model_open[other] = 1'b1;
          model_draining[other] = 1'b0;
          model_fill[other] = 0;
          for (int row = 0; row < 256; row++)
            sram[other][row] = garbage(model_page[other], 8'(row));
          open_buf = other;
          seal_count++;
          reuse_count++;
        end
      end
      publish_buffers();
    end

    // mapping sender
    for (int slot = 0; slot < MAP_CREDITS; slot++)
      if (return_at[slot] != 0 && !rst_core_n)
        return_at[slot] = 0;
    mp_valid <= 1'b0;
    if ((sending && rst_core_n && credits > 0 && $urandom_range(99) < send_rate && map_count < MAX_MAPS) || send_next) begin
      send_next = 0;
      make_mapping(made);
      if (made) begin
        index = map_count;
        map_sent[index] = cycle;
        map_count++;
        credits--;
        mp_valid <= 1'b1;
        mp_kind <= map_kind[index];
        mp_status <= map_status[index];
        mp_page <= map_page[index];
        mp_offset <= map_offset[index];
        mp_size <= map_size[index];
      end
    end
  end

  // test sequence
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain_lines();
    int guard;
    sending = 0;
    guard = 0;
    while (check_index < map_count && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (check_index < map_count)
      fail($sformatf("%0d lines never returned", map_count - check_index));
    wait_cycles(20);
  endtask

  task automatic send_lines(input int count);
    int target;
    target = map_count + count;
    sending = 1;
    while (map_count < target)
      @(posedge clk_core);
    drain_lines();
  endtask

  task automatic set_weights(input int zero, input int none, input int open, input int draining, input int dram);
    weight[GEN_ZERO] = zero;
    weight[GEN_NONE] = none;
    weight[GEN_OPEN] = open;
    weight[GEN_DRAINING] = draining;
    weight[GEN_DRAM] = dram;
  endtask

  task automatic defaults();
    set_weights(0, 0, 0, 0, 0);
    send_rate = 100;
    gnt_rate = 100;
    ready_mode = 0;
    ready_rate = 100;
    rq_ready_rate = 100;
    latency_min = 4;
    latency_max = 4;
    beat_gap_rate = 0;
    size_pick = -1;
    offset_pick = -1;
    directed = 0;
    dynamic_buffers = 0;
    pick_count = 0;
  endtask

  task automatic static_buffers();
    load_buffer(0, next_page, 20000 + $urandom_range(5000), 1);
    next_page++;
    load_buffer(1, next_page, PAGE_SIZE_BITS - $urandom_range(3000), 0);
    next_page++;
    model_draining_before[0] = 1'b0;
    model_draining_before[1] = 1'b1;
    publish_buffers();
  endtask

  task automatic reset_all(input int length);
    rst_core_n <= 1'b0;
    rst_dram_n <= 1'b0;
    wait_cycles(length);
    do
      @(posedge clk_core);
    while (!dram_now);
    rst_core_n <= 1'b1;
    rst_dram_n <= 1'b1;
    wait_cycles(2);
  endtask

  task automatic measure_rate(input string name, input int beats);
    int latency;
    int loop;
    real bound;
    real per_line;
    ready_mode = 2;
    send_lines(1);
    latency = last_accept_cycle - map_sent[map_count - 1];
    accepted_lines = 0;
    send_lines(200);
    per_line = real'(last_accept_cycle - first_accept_cycle) / 199.0;
    loop = latency + expand_period + EXPAND_LATENCY;
    // the loop under load may run a cycle longer than for a lone line
    bound = real'(loop + 1) / real'(MAP_CREDITS);
    if (bound < real'(BEATS_PER_LINE))
      bound = real'(BEATS_PER_LINE);
    if (bound < real'(2 * beats))
      bound = real'(2 * beats);
    $display("FIGURE %s_latency %0d", name, latency);
    $display("FIGURE %s_cycles_per_line %0.2f", name, per_line);
    $display("  bound %0.2f (credit loop %0d cycles over %0d credits)", bound, loop, MAP_CREDITS);
    if (per_line > bound + 0.1)
      fail($sformatf("%s: %0.2f cycles per line, bound %0.2f", name, per_line, bound));
  endtask

  // a reset of one domain in mid traffic; rst_dram_n moves on clk_dram edges
  // only, rst_core_n on any clk_core edge. A mapping may be sent in the first
  // cycle after the release.

  task automatic pulse_dram_reset(input int length, input bit send_after);
    do
      @(posedge clk_core);
    while (!dram_now);
    rst_dram_n <= 1'b0;
    repeat (2 * length - 1)
      @(posedge clk_core);
    @(negedge clk_core);
    send_next = send_after;
    @(posedge clk_core);
    rst_dram_n <= 1'b1;
  endtask

  task automatic pulse_core_reset(input int length, input bit send_after);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (length - 1)
      @(posedge clk_core);
    @(negedge clk_core);
    send_next = send_after;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  int seed = 1;
  int lines_per_test = 400;
  int sent_before;
  int aborted_before;
  int stale_before;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    void'($value$plusargs("lines=%d", lines_per_test));
    mp_valid = 1'b0;
    ex_ready = 1'b0;
    pg_rq_ready = 1'b0;
    pg_rd_valid = 1'b0;
    pg_rd_data = '0;
    rd_data_valid = 1'b0;
    rd_data = '0;
    defaults();
    static_buffers();
    reset_all(8);

    // every source at every alignment class
    $display("test buffer_alignment");
    defaults();
    directed = 1;
    set_weights(0, 0, 1, 1, 0);
    send_lines(8 * 14 * 2);
    $display("test dram_alignment");
    defaults();
    directed = 1;
    set_weights(0, 0, 0, 0, 1);
    latency_min = 2;
    latency_max = 12;
    send_lines(8 * 12 * 2);

    // refused grants, back-pressure, channel latency and gaps
    $display("test refused_grants");
    defaults();
    set_weights(0, 0, 2, 2, 0);
    gnt_rate = 35;
    ready_mode = 1;
    ready_rate = 60;
    send_lines(lines_per_test);
    $display("test dram_backpressure");
    defaults();
    set_weights(0, 0, 0, 0, 1);
    rq_ready_rate = 40;
    latency_min = 1;
    latency_max = 40;
    beat_gap_rate = 30;
    ready_mode = 1;
    ready_rate = 50;
    send_rate = 70;
    send_lines(lines_per_test);

    // zero and none lines among DRAM and buffer reads keep their order
    $display("test mixed_order");
    defaults();
    set_weights(2, 2, 1, 1, 3);
    latency_min = 1;
    latency_max = 25;
    gnt_rate = 70;
    ready_mode = 1;
    ready_rate = 70;
    send_lines(lines_per_test);

    // the write side reuses a buffer as soon as its pin allows
    $display("test pinned_buffers");
    defaults();
    dynamic_buffers = 1;
    set_weights(1, 0, 4, 4, 2);
    gnt_rate = 40;
    ready_mode = 1;
    ready_rate = 80;
    latency_min = 1;
    latency_max = 10;
    send_lines(4 * lines_per_test);
    $display("  %0d seals, every one reusing the other buffer", seal_count);
    if (seal_count < 3)
      fail("pinned_buffers test sealed too few pages");
    dynamic_buffers = 0;
    static_buffers();
    wait_cycles(4);

    // sustained rates: bounded by 8/W cycles, by the beats of a DRAM read and
    // by the credit loop (the latency of a lone line plus the expander's time)
    $display("test throughput");
    defaults();
    set_weights(0, 0, 0, 1, 0);
    size_pick = 324;
    offset_pick = 100;
    measure_rate("buffer_4row", 0);
    defaults();
    set_weights(0, 0, 0, 0, 1);
    size_pick = 512;
    latency_min = 0;
    latency_max = 0;
    measure_rate("dram_2beat_latency0", 2);
    size_pick = 324;
    offset_pick = 200;
    measure_rate("dram_3beat_latency0", 3);
    size_pick = 512;
    offset_pick = -1;
    latency_min = 10;
    latency_max = 10;
    measure_rate("dram_2beat_latency10", 2);

    // rst_dram_n alone in mid traffic: reads waiting for DRAM are aborted
    $display("test dram_reset");
    defaults();
    set_weights(1, 1, 2, 2, 6);
    latency_min = 1;
    latency_max = 30;
    rq_ready_rate = 60;
    ready_mode = 1;
    ready_rate = 70;
    gnt_rate = 60;
    beat_gap_rate = 50;
    aborted_before = aborted_lines;
    for (int round = 0; round < 24; round++) begin
      sending = 1;
      wait_cycles($urandom_range(5, 80));
      pulse_dram_reset((round % 3 == 0) ? 1 : $urandom_range(1, 6), 0);
    end
    // slow beats leave lines half received when the reset comes
    set_weights(0, 0, 0, 0, 1);
    latency_min = 1;
    latency_max = 3;
    beat_gap_rate = 80;
    rq_ready_rate = 100;
    for (int round = 0; round < 16; round++) begin
      sending = 1;
      wait_cycles($urandom_range(10, 40));
      pulse_dram_reset(1, 0);
    end
    beat_gap_rate = 0;
    // a stalled stream keeps the residue holder busy, so DRAM reads wait in
    // the queue, undecided, across the whole reset
    set_weights(0, 0, 3, 0, 3);
    ready_rate = 2;
    for (int round = 0; round < 12; round++) begin
      sending = 1;
      wait_cycles($urandom_range(20, 60));
      pulse_dram_reset($urandom_range(1, 3), 0);
    end
    ready_rate = 70;
    drain_lines();
    // a DRAM read queued behind a read that waits for the residue holder is
    // decided after a short reset has ended, and is still aborted
    defaults();
    latency_min = 30;
    latency_max = 30;
    for (int round = 0; round < 4; round++) begin
      script_kind[0] = GEN_DRAM;
      script_kind[1] = GEN_RESIDUE;
      script_kind[2] = GEN_RESIDUE;
      script_kind[3] = GEN_DRAM;
      script_length = 4;
      script_position = 0;
      sent_before = map_count;
      sending = 1;
      while (script_position < script_length)
        @(posedge clk_core);
      sending = 0;
      wait_cycles(6 + round);
      pulse_dram_reset(1 + round % 2, 0);
      drain_lines();
      if (!map_aborted[sent_before] || !map_aborted[sent_before + 3])
        fail("queued DRAM read not aborted by a short rst_dram_n");
    end
    script_length = 0;
    $display("  %0d reads aborted", aborted_lines - aborted_before);
    if (aborted_lines == aborted_before)
      fail("dram_reset test aborted nothing");
    // a read in the last cycle of the reset and one in the first cycle after
    defaults();
    set_weights(0, 0, 0, 0, 1);
    latency_min = 3;
    latency_max = 3;
    for (int round = 0; round < 4; round++) begin
      sending = 1;
      wait_cycles(20);
      drain_lines();
      sent_before = map_count;
      pulse_dram_reset(1 + round, 1);
      wait_cycles(1);
      drain_lines();
      if (map_count != sent_before + 1 || map_aborted[sent_before])
        fail("read in the first cycle after rst_dram_n was not served");
    end

    // rst_core_n alone in mid traffic: owed beats are discarded exactly
    $display("test core_reset");
    defaults();
    set_weights(1, 1, 1, 1, 6);
    latency_min = 1;
    latency_max = 40;
    rq_ready_rate = 50;
    ready_mode = 1;
    ready_rate = 70;
    stale_before = stale_beats;
    for (int round = 0; round < 24; round++) begin
      sending = 1;
      wait_cycles($urandom_range(5, 80));
      sending = 0;
      pulse_core_reset((round % 2 == 0) ? 2 : $urandom_range(2, 7), round % 3 == 0);
    end
    drain_lines();
    for (int guard = 0; guard < 1000 && channel_head != channel_tail; guard++)
      @(posedge clk_core);
    $display("  %0d owed beats discarded", stale_beats - stale_before);
    if (stale_beats == stale_before)
      fail("core_reset test left no beat to discard");
    if (channel_head != channel_tail)
      fail("beats still owed after the core_reset test");

    // both resets together
    $display("test joint_reset");
    defaults();
    set_weights(1, 1, 2, 2, 4);
    latency_min = 1;
    latency_max = 20;
    for (int round = 0; round < 8; round++) begin
      sending = 1;
      wait_cycles($urandom_range(5, 60));
      sending = 0;
      do
        @(posedge clk_core);
      while (!dram_now);
      rst_core_n <= 1'b0;
      rst_dram_n <= 1'b0;
      repeat (1 + 2 * (round % 3))
        @(posedge clk_core);
      @(negedge clk_core);
      send_next = 1;
      @(posedge clk_core);
      rst_core_n <= 1'b1;
      rst_dram_n <= 1'b1;
    end
    sending = 1;
    wait_cycles(200);
    drain_lines();

    $display("lines %0d: data %0d, zero or none %0d, aborted %0d; DRAM requests %0d, beats %0d, discarded %0d",
             map_count, data_lines, token_lines, aborted_lines, requests, dram_beats, stale_beats);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(941 * 400000);
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
