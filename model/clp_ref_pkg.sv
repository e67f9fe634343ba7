package clp_ref_pkg;

  import clp_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // raw lines carry no header, so they get a code outside the 4-bit range
  localparam int CODE_RAW = 16;

  localparam int FREE_LIST_PAGES = 64;

  typedef struct packed {
    logic [4:0] code;
    logic [9:0] size;
    line_t stream;
  } encoding_t;

  typedef class clp_ref_page;

  // bit fields

  function automatic line_t put_bits(line_t stream, int position, logic [63:0] value, int width);
    line_t mask;
    mask = ((line_t'(1) << width) - line_t'(1)) << position;
    return (stream & ~mask) | ((line_t'(value) << position) & mask);
  endfunction

  function automatic logic [63:0] get_bits(line_t stream, int position, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    return 64'(stream >> position) & mask;
  endfunction

  function automatic logic [63:0] sign_extend(logic [63:0] value, int width);
    if (width < 64 && value[width-1])
      return value | ~((64'd1 << width) - 64'd1);
    return value;
  endfunction

  function automatic bit fits64(logic [63:0] delta, int width);
    logic [63:0] biased;
    biased = delta + (64'd1 << (width - 1));
    return (biased >> width) == 0;
  endfunction

  function automatic bit fits32(logic [31:0] delta, int width);
    logic [31:0] biased;
    biased = delta + (32'd1 << (width - 1));
    return (biased >> width) == 0;
  endfunction

  function automatic int code_size(int code);
    case (code)
      0: return SIZE_ZERO;
      1: return SIZE_REPEAT;
      2: return SIZE_B8D1;
      3: return SIZE_B8D2;
      4: return SIZE_B8D4;
      5: return SIZE_B4D1;
      6: return SIZE_B4D2;
      default: return SIZE_RAW;
    endcase
  endfunction

  function automatic string code_name(int code);
    case (code)
      0: return "zero";
      1: return "repeat";
      2: return "b8d1";
      3: return "b8d2";
      4: return "b8d4";
      5: return "b4d1";
      6: return "b4d2";
      default: return "raw";
    endcase
  endfunction

  // SEC-DED check bits of an entry: the Hsiao columns of data bits 0 to 56
  localparam logic [6:0] ENTRY_COLUMNS [ENTRY_DATA_BITS] = '{
    7'h07, 7'h0b, 7'h13, 7'h23, 7'h43, 7'h0d, 7'h15, 7'h25, 7'h45, 7'h19, 7'h29, 7'h49, 7'h31, 7'h51, 7'h61,
    7'h0e, 7'h16, 7'h26, 7'h46, 7'h1a, 7'h2a, 7'h4a, 7'h32, 7'h52, 7'h62, 7'h1c, 7'h2c, 7'h4c, 7'h34, 7'h54,
    7'h64, 7'h38, 7'h58, 7'h68, 7'h70, 7'h1f, 7'h2f, 7'h4f, 7'h37, 7'h57, 7'h67, 7'h3b, 7'h5b, 7'h6b, 7'h73,
    7'h3d, 7'h5d, 7'h6d, 7'h75, 7'h79, 7'h3e, 7'h5e, 7'h6e, 7'h76, 7'h7a, 7'h7c, 7'h7f};

  function automatic logic [6:0] entry_check(logic [56:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < ENTRY_DATA_BITS; i++)
      if (data[i])
        check ^= ENTRY_COLUMNS[i];
    return check;
  endfunction

  // compression

  function automatic bit fits_wide(line_t line, int width);
    logic [63:0] base;
    base = line[63:0];
    for (int i = 1; i < 8; i++)
      if (!fits64(line[64*i +: 64] - base, width))
        return 0;
    return 1;
  endfunction

  function automatic bit fits_narrow(line_t line, int width);
    logic [31:0] base;
    base = line[31:0];
    for (int j = 1; j < 16; j++)
      if (!fits32(line[32*j +: 32] - base, width))
        return 0;
    return 1;
  endfunction

  function automatic line_t pack_wide(line_t line, int code, int width);
    line_t stream;
    stream = '0;
    stream = put_bits(stream, 0, 64'(code), 4);
    stream = put_bits(stream, 4, line[63:0], 64);
    for (int i = 0; i < 8; i++)
      stream = put_bits(stream, 68 + i * width, line[64*i +: 64] - line[63:0], width);
    return stream;
  endfunction

  function automatic line_t pack_narrow(line_t line, int code, int width);
    line_t stream;
    stream = '0;
    stream = put_bits(stream, 0, 64'(code), 4);
    stream = put_bits(stream, 4, 64'(line[31:0]), 32);
    for (int j = 0; j < 16; j++)
      stream = put_bits(stream, 36 + j * width, 64'(line[32*j +: 32] - line[31:0]), width);
    return stream;
  endfunction

  function automatic encoding_t compress(line_t line, bit enable);
    encoding_t result;
    bit repeated;
    result.code = 5'(CODE_RAW);
    result.size = SIZE_RAW;
    result.stream = line;
    if (!enable)
      return result;

    repeated = 1;
    for (int i = 1; i < 8; i++)
      if (line[64*i +: 64] != line[63:0])
        repeated = 0;

    // first fit in order of size
    if (line == '0) begin
      result.code = 5'(CODE_ZERO);
      result.stream = '0;
    end else if (repeated) begin
      result.code = 5'(CODE_REPEAT);
      result.stream = put_bits(put_bits('0, 0, 64'(CODE_REPEAT), 4), 4, line[63:0], 64);
    end else if (fits_wide(line, 8)) begin
      result.code = 5'(CODE_B8D1);
      result.stream = pack_wide(line, CODE_B8D1, 8);
    end else if (fits_narrow(line, 8)) begin
      result.code = 5'(CODE_B4D1);
      result.stream = pack_narrow(line, CODE_B4D1, 8);
    end else if (fits_wide(line, 16)) begin
      result.code = 5'(CODE_B8D2);
      result.stream = pack_wide(line, CODE_B8D2, 16);
    end else if (fits_narrow(line, 16)) begin
      result.code = 5'(CODE_B4D2);
      result.stream = pack_narrow(line, CODE_B4D2, 16);
    end else if (fits_wide(line, 32)) begin
      result.code = 5'(CODE_B8D4);
      result.stream = pack_wide(line, CODE_B8D4, 32);
    end
    result.size = 10'(code_size(result.code));
    return result;
  endfunction

  // expansion, used to check the model against itself; returns 0 for a reserved code
  function automatic bit expand(line_t stream, int size, output line_t line);
    int code;
    logic [63:0] base;
    line = '0;
    if (size == SIZE_RAW) begin
      line = stream;
      return 1;
    end
    code = int'(stream[3:0]);
    case (code)
      0: line = '0;
      1: for (int i = 0; i < 8; i++) line[64*i +: 64] = get_bits(stream, 4, 64);
      2, 3, 4: begin
        base = get_bits(stream, 4, 64);
        for (int i = 0; i < 8; i++) begin
          int width;
          width = (code == 2) ? 8 : (code == 3) ? 16 : 32;
          line[64*i +: 64] = base + sign_extend(get_bits(stream, 68 + i * width, width), width);
        end
      end
      5, 6: begin
        base = get_bits(stream, 4, 32);
        for (int j = 0; j < 16; j++) begin
          int width;
          width = (code == 5) ? 8 : 16;
          line[32*j +: 32] = 32'(base + sign_extend(get_bits(stream, 36 + j * width, width), width));
        end
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // one stored version of a line
  class clp_ref_line;
    logic [31:0] addr;
    line_t data;
    int code;
    int size;
    int offset;
    line_t stream;
    bit poison;
    bit corrupt;
    clp_ref_page page;
    clp_ref_line previous;

    function new();
      addr = '0;
      data = '0;
      stream = '0;
      code = 0;
      size = 0;
      offset = 0;
      poison = 0;
      corrupt = 0;
      page = null;
      previous = null;
    endfunction
  endclass

  // one page of a lane: expected bits and the mask of bits that lines own
  class clp_ref_page;
    int lane;
    int epoch;
    int order;
    int number;
    int claimed;
    bit sealed;
    bit abandoned;
    bit may_restart;
    bit drained;
    int next_beat;
    logic [BEATS_PER_PAGE-1:0] written;
    beat_t data [BEATS_PER_PAGE];
    beat_t mask [BEATS_PER_PAGE];
    clp_ref_line lines [$];

    function new(int lane, int epoch, int order);
      this.lane = lane;
      this.epoch = epoch;
      this.order = order;
      sealed = 0;
      abandoned = 0;
      may_restart = 0;
      drained = 0;
      next_beat = 0;
      number = -1;
      claimed = -1;
      written = '0;
      for (int b = 0; b < BEATS_PER_PAGE; b++) begin
        data[b] = '0;
        mask[b] = '0;
      end
    endfunction

    function void place(clp_ref_line line);
      logic [3*BEAT_BITS-1:0] bits;
      logic [3*BEAT_BITS-1:0] owned;
      int first;
      int shift;
      first = line.offset / BEAT_BITS;
      shift = line.offset % BEAT_BITS;
      owned = ((768'd1 << line.size) - 768'd1) << shift;
      bits = (768'(line.stream) << shift) & owned;
      for (int k = 0; k < 3; k++) begin
        if (first + k < BEATS_PER_PAGE) begin
          data[first + k] |= bits[BEAT_BITS*k +: BEAT_BITS];
          mask[first + k] |= owned[BEAT_BITS*k +: BEAT_BITS];
        end
      end
      lines.push_back(line);
    endfunction
  endclass

  // packing state of one lane
  class clp_ref_lane;
    int index;
    clp_ref_page open;
    int fill;
    int available;
    int order;
    clp_ref_page unbound [$];
    clp_ref_page last_bound;
    bit asked;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      open = null;
      fill = 0;
      available = 0;
      last_bound = null;
      asked = 0;
    endfunction
  endclass

  // what a response on hr_ must carry
  class clp_ref_expect;
    bit config_read;
    logic [31:0] addr;
    line_t data;
    logic [1:0] status;
    bit abort_ok;
    bit any;
    bit after_flush;
    logic [63:0] mask;
    bit ranged;
    longint low;
    longint high;
    string what;

    function new();
      config_read = 0;
      addr = '0;
      abort_ok = 0;
      any = 0;
      after_flush = 0;
      low = 0;
      high = 0;
      data = '0;
      status = ST_OK;
      mask = '1;
      ranged = 0;
    endfunction
  endclass

  // model of the packer, remap contents, DRAM pages and backing store
  class clp_ref_model;

    // settings of the checks
    bit seal_without_page = 1;
    bit writes_count_poisoned = 1;

    // random numbers
    logic [63:0] seed = 64'h9e37_79b9_7f4a_7c15;

    // configuration registers and counters, in host order
    logic compress_enable;
    logic [5:0] seal_residue;
    logic [6:0] low_water;
    longint count_writes;
    longint count_reads;
    longint count_poisoned;
    bit quiet;

    // seen on rm_
    longint seen_writebacks;
    longint seen_fetches;
    longint seen_single_flips;
    longint seen_double_flips;

    // lanes and lines
    clp_ref_lane lanes [LANES];
    int epoch;
    clp_ref_line current [logic [31:0]];
    bit unknown [logic [31:0]];
    bit persisted [logic [31:0]];
    bit ecc_fatal [logic [31:0]];
    bit flush_pending;
    clp_ref_line flush_lines [logic [31:0]];
    clp_ref_page flush_pages [$];
    bit core_limbo;
    bit dram_limbo;
    bit core_window;
    bit dram_reset_seen;
    bit dram_window;

    // pages
    int next_page_number;
    int page_lane [int];
    int page_epoch [int];
    clp_ref_page bound [int];

    // memories behind the DRAM ports
    beat_t dram [logic [32:0]];
    logic [63:0] store [logic [31:0]];
    logic [63:0] flips [logic [31:0]];

    // channel knobs
    int wr_ready_pct = 100;
    int rq_ready_pct = 100;
    int rd_gap_pct = 0;
    int dram_latency = 4;
    bit wr_hold [LANES];
    bit rd_hold [LANES];
    int request_counts [LANES][$];
    longint beats_taken [LANES];
    int rm_ready_pct = 100;
    int rm_latency = 4;
    bit rm_hold;

    // failures and tracing
    bit trace;
    int errors;
    longint cycle;

    function new();
      for (int l = 0; l < LANES; l++) begin
        lanes[l] = new(l);
        wr_hold[l] = 0;
        rd_hold[l] = 0;
        beats_taken[l] = 0;
      end
      epoch = 0;
      next_page_number = 24'h010000;
      core_reset();
      errors = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    endfunction

    function logic [63:0] next64();
      seed ^= seed << 13;
      seed ^= seed >> 7;
      seed ^= seed << 17;
      return seed;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_t random_line();
      line_t line;
      for (int i = 0; i < 8; i++)
        line[64*i +: 64] = next64();
      return line;
    endfunction

    function logic [63:0] random_delta(int width, bit wide_only);
      logic [63:0] value;
      value = sign_extend(next64() & ((64'd1 << width) - 64'd1), width);
      if (wide_only && chance(50))
        value = sign_extend(next64() & ((64'd1 << (width / 2)) - 64'd1), width / 2);
      return value;
    endfunction

    // a line that compresses to exactly the given code
    function line_t line_of_code(int code);
      line_t line;
      logic [63:0] base;
      logic [31:0] narrow_base;
      encoding_t encoding;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        base = next64();
        narrow_base = base[31:0];
        line = '0;
        case (code)
          0: line = '0;
          1: for (int i = 0; i < 8; i++) line[64*i +: 64] = base;
          2, 3, 4: begin
            int width;
            width = (code == 2) ? 8 : (code == 3) ? 16 : 32;
            line[63:0] = base;
            for (int i = 1; i < 8; i++)
              line[64*i +: 64] = base + random_delta(width, 1);
          end
          5, 6: begin
            int width;
            width = (code == 5) ? 8 : 16;
            line[31:0] = narrow_base;
            for (int j = 1; j < 16; j++)
              line[32*j +: 32] = narrow_base + 32'(random_delta(width, 1));
          end
          default: line = random_line();
        endcase
        encoding = compress(line, 1);
        if (int'(encoding.code) == code)
          return line;
      end
      fail($sformatf("no line found for code %0d", code));
      return line;
    endfunction

    // lines at the edges of each code's range: variants 0 and 1 sit on the upper and lower limits, 2 and 3 put one
    // delta just beyond them, 4 and 5 take a base whose low word is about to wrap
    function line_t edge_line(int code, int variant);
      line_t line;
      logic [63:0] base;
      logic [63:0] limit;
      int width;
      int pick;
      base = next64();
      if (variant == 4)
        base[31:0] = 32'hffff_ffff - 32'(below(256));
      if (variant == 5)
        base[31:0] = 32'(below(256));
      line = '0;
      case (code)
        2, 3, 4: begin
          width = (code == 2) ? 8 : (code == 3) ? 16 : 32;
          limit = (variant == 1 || variant == 3) ? -(64'd1 << (width - 1)) : ((64'd1 << (width - 1)) - 1);
          line[63:0] = base;
          for (int i = 1; i < 8; i++)
            line[64*i +: 64] = base + ((variant >= 4) ? random_delta(width, 0) : limit);
          if (variant < 4)
            line[127:64] = base + ((variant == 1 || variant == 3) ? ((64'd1 << (width - 1)) - 1) : -(64'd1 << (width - 1)));
          pick = 1 + below(7);
          if (variant == 2)
            line[64*pick +: 64] = base + limit + 1;
          if (variant == 3)
            line[64*pick +: 64] = base + limit - 1;
        end
        5, 6: begin
          width = (code == 5) ? 8 : 16;
          limit = (variant == 1 || variant == 3) ? -(64'd1 << (width - 1)) : ((64'd1 << (width - 1)) - 1);
          line[31:0] = base[31:0];
          for (int j = 1; j < 16; j++)
            line[32*j +: 32] = base[31:0] + 32'((variant >= 4) ? random_delta(width, 0) : limit);
          if (variant < 4)
            line[63:32] = base[31:0] + 32'((variant == 1 || variant == 3) ? ((64'd1 << (width - 1)) - 1) : -(64'd1 << (width - 1)));
          pick = 1 + below(15);
          if (variant == 2)
            line[32*pick +: 32] = base[31:0] + 32'(limit + 1);
          if (variant == 3)
            line[32*pick +: 32] = base[31:0] + 32'(limit - 1);
        end
        default: line = line_of_code(code);
      endcase
      return line;
    endfunction

    // a fresh page number, never used before in the run
    function int new_page_number();
      next_page_number += 1 + below(7);
      return next_page_number & 24'hffffff;
    endfunction

    // reset of the core domain: register values, lane state and the remap cache are lost
    function void core_reset();
      compress_enable = 1;
      seal_residue = 0;
      low_water = 7'd4;
      count_writes = 0;
      count_reads = 0;
      count_poisoned = 0;
      seen_writebacks = 0;
      seen_fetches = 0;
      seen_single_flips = 0;
      seen_double_flips = 0;
      flush_pending = 0;
      quiet = 0;
      dram_reset_seen = 0;
      foreach (lanes[l]) begin
        foreach (lanes[l].unbound[k])
          lanes[l].unbound[k].abandoned = 1;
        if (lanes[l].open != null)
          lanes[l].open.abandoned = 1;
        lanes[l].reset();
      end
      foreach (bound[number])
        if (!bound[number].drained)
          bound[number].abandoned = 1;
      foreach (current[addr])
        if (!persisted.exists(addr))
          unknown[addr] = 1;
      epoch++;
    endfunction

    // reset of the DRAM domain: the page being drained starts again from beat 0
    function void dram_reset();
      dram_reset_seen = 1;
      foreach (lanes[l])
        if (lanes[l].last_bound != null && !lanes[l].last_bound.drained)
          lanes[l].last_bound.may_restart = 1;
    endfunction

    // host operations, in the order of acceptance on hw_

    function void seal(int lane);
      clp_ref_lane state;
      state = lanes[lane];
      if (state.open == null)
        return;
      if (trace)
        $display("trace %0d: reference seals page %0d of lane %0d at %0d bits, %0d lines", cycle, state.open.order, lane,
                 state.fill, state.open.lines.size());
      state.open.sealed = 1;
      state.unbound.push_back(state.open);
      state.open = null;
      state.fill = 0;
    endfunction

    function clp_ref_line host_write(logic [31:0] addr, line_t data);
      clp_ref_line line;
      clp_ref_lane state;
      encoding_t encoding;
      int start;
      quiet = 0;
      encoding = compress(data, compress_enable);
      line = new();
      line.addr = addr;
      line.data = data;
      line.code = int'(encoding.code);
      line.size = int'(encoding.size);
      line.stream = encoding.stream;
      line.previous = current.exists(addr) ? current[addr] : null;
      current[addr] = line;
      persisted.delete(addr);
      ecc_fatal.delete(addr);

      // taken just before a core reset acts: lost or not, it is gone after the reset
      if (core_limbo) begin
        unknown[addr] = 1;
        line.poison = 1;
        return line;
      end
      unknown.delete(addr);
      count_writes++;

      // fill pointer, raw alignment and seal
      state = lanes[addr[1:0]];
      state.asked = 1;
      start = 0;
      if (state.open != null) begin
        start = (line.size == SIZE_RAW) ? ((state.fill + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS : state.fill;
        if (start + line.size > PAGE_SIZE_BITS) begin
          if (!seal_without_page && state.available == 0) begin
            line.poison = 1;
            count_poisoned++;
            if (!writes_count_poisoned)
              count_writes--;
            return line;
          end
          seal(addr[1:0]);
          start = 0;
        end
      end
      if (state.open == null) begin
        if (state.available == 0) begin
          line.poison = 1;
          count_poisoned++;
          if (!writes_count_poisoned)
            count_writes--;
          return line;
        end
        state.available--;
        state.open = new(addr[1:0], epoch, state.order);
        state.order++;
      end
      line.offset = start;
      line.page = state.open;
      state.open.place(line);
      state.fill = start + line.size;
      return line;
    endfunction

    function clp_ref_expect host_read(logic [31:0] addr);
      clp_ref_expect expect_line;
      clp_ref_line line;
      quiet = 0;
      expect_line = new();
      expect_line.addr = addr;
      expect_line.what = $sformatf("read %08h", addr);
      if (core_limbo) begin
        expect_line.any = 1;
        return expect_line;
      end
      count_reads++;
      if (unknown.exists(addr)) begin
        expect_line.any = 1;
        return expect_line;
      end
      if (dram_limbo)
        expect_line.abort_ok = 1;
      if (!current.exists(addr))
        return expect_line;
      line = current[addr];
      if (line.poison)
        expect_line.status = ST_POISON;
      else if (line.corrupt || ecc_fatal.exists(addr)) begin
        expect_line.status = ST_DATA_ERROR;
        ecc_fatal.delete(addr);
      end
      else
        expect_line.data = line.data;
      return expect_line;
    endfunction

    // a push to a full list is dropped. Once the lane has asked for a page it may hold one of its pages as a
    // prefetch, so the bench pushes no 64th page to such a lane
    function void push_page(int lane, int number);
      if (lanes[lane].available >= FREE_LIST_PAGES) begin
        if (lanes[lane].asked)
          fail($sformatf("page %06h pushed to lane %0d, whose list may or may not be full", number, lane));
        return;
      end
      page_lane[number] = lane;
      page_epoch[number] = epoch;
      lanes[lane].available++;
    endfunction

    function void config_write(logic [7:0] address, logic [63:0] value);
      if (core_limbo)
        return;
      case (address)
        CFG_CTRL: compress_enable = value[0];
        CFG_SEAL_RESIDUE: seal_residue = value[5:0];
        CFG_LOW_WATER: low_water = value[6:0];
        CFG_FLUSH: if (value[0])
          flush_start();
        CFG_FREE_PAGE0, CFG_FREE_PAGE1, CFG_FREE_PAGE2, CFG_FREE_PAGE3:
          push_page(int'(address[1:0]), int'(value[23:0]));
        default: ;
      endcase
    endfunction

    function clp_ref_expect config_read(logic [7:0] address);
      clp_ref_expect expect_value;
      logic [63:0] value;
      expect_value = new();
      expect_value.config_read = 1;
      expect_value.addr = 32'(address);
      expect_value.what = $sformatf("configuration read %02h", address);
      if (core_limbo) begin
        expect_value.any = 1;
        return expect_value;
      end
      value = '0;
      case (address)
        CFG_CTRL: value = 64'(compress_enable);
        CFG_SEAL_RESIDUE: value = 64'(seal_residue);
        CFG_FLUSH: value = 0;
        CFG_LOW_WATER: value = 64'(low_water);
        CFG_FREE_PAGE0, CFG_FREE_PAGE1, CFG_FREE_PAGE2, CFG_FREE_PAGE3: begin
          // the lane may hold one of its pages as its prefetch; in traffic its pops lag host order
          int available;
          available = lanes[address[1:0]].available;
          expect_value.ranged = 1;
          expect_value.low = (available > 0 && quiet) ? available - 1 : 0;
          expect_value.high = quiet ? available : 64;
        end
        CFG_STATUS: begin
          expect_value.mask = '1;
          if (!quiet)
            expect_value.mask[7:0] = '0;
          else for (int l = 0; l < LANES; l++) begin
            int most;
            int least;
            most = lanes[l].available;
            least = (most > 0) ? most - 1 : 0;
            if ((least <= int'(low_water)) == (most <= int'(low_water)))
              value[l] = (most <= int'(low_water));
            else
              expect_value.mask[l] = 0;
            if ((least == 0) == (most == 0))
              value[4 + l] = (most == 0);
            else
              expect_value.mask[4 + l] = 0;
          end
        end
        CFG_CNT_WRITES: counter(expect_value, count_writes, count_writes);
        CFG_CNT_READS: counter(expect_value, count_reads, count_reads);
        CFG_CNT_POISONED: counter(expect_value, count_poisoned, count_poisoned);
        CFG_CNT_HITS: counter(expect_value, 0, count_reads + count_writes);
        CFG_CNT_MISSES: counter(expect_value, dram_reset_seen ? 0 : seen_fetches, count_reads);
        CFG_CNT_WRITEBACKS: counter(expect_value, seen_writebacks, seen_writebacks);
        CFG_CNT_ECC_CORRECTED: counter(expect_value, seen_single_flips, seen_single_flips);
        CFG_CNT_ECC_FATAL: counter(expect_value, seen_double_flips, seen_double_flips);
        default: value = 0;
      endcase
      expect_value.data = line_t'(value);
      return expect_value;
    endfunction

    // a counter is exact once traffic has settled, and bounded by what was sent before
    function void counter(clp_ref_expect expect_value, longint low, longint high);
      expect_value.ranged = 1;
      expect_value.low = quiet ? low : 0;
      expect_value.high = high;
    endfunction

    // DRAM channel

    function void dram_write(int lane, int number, int beat, beat_t data);
      clp_ref_page page;
      beat_t wrong;
      if (trace && (beat == 0 || beat == BEATS_PER_PAGE - 1))
        $display("trace %0d: lane %0d page %06h beat %0d", cycle, lane, number, beat);
      dram[{2'(lane), 24'(number), 7'(beat)}] = data;
      if (!page_lane.exists(number)) begin
        fail($sformatf("lane %0d wrote page %06h, which was never pushed", lane, number));
        return;
      end
      if (page_lane[number] != lane) begin
        fail($sformatf("lane %0d wrote page %06h of lane %0d", lane, number, page_lane[number]));
        return;
      end
      if (!bound.exists(number)) begin
        page = null;
        foreach (lanes[lane].unbound[k]) begin
          if (page == null && lanes[lane].unbound[k].epoch == page_epoch[number]) begin
            page = lanes[lane].unbound[k];
            lanes[lane].unbound.delete(k);
          end
        end
        // a page that ends exactly at the last bit waits for the next line or a flush
        if (page == null && page_epoch[number] == epoch && lanes[lane].open != null && lanes[lane].fill == PAGE_SIZE_BITS) begin
          fail($sformatf("lane %0d sealed its exactly full page %0d (%06h) before a next line or a flush", lane,
                         lanes[lane].open.order, number));
          seal(lane);
          page = lanes[lane].unbound.pop_back();
        end
        if (page == null) begin
          if (page_epoch[number] != epoch) begin
            page = new(lane, page_epoch[number], -1);
            page.abandoned = 1;
          end else begin
            fail($sformatf("lane %0d wrote page %06h beat %0d before sealing a page", lane, number, beat));
            page = new(lane, epoch, -1);
            page.abandoned = 1;
          end
        end
        if (!page.abandoned) begin
          if (beat != 0)
            fail($sformatf("lane %0d began page %06h at beat %0d", lane, number, beat));
          if (lanes[lane].last_bound != null && !lanes[lane].last_bound.drained
              && !lanes[lane].last_bound.abandoned)
            fail($sformatf("lane %0d began page %06h before page %06h was drained", lane, number, lanes[lane].last_bound.number));
          if (page.claimed >= 0 && page.claimed != number)
            fail($sformatf("lane %0d page %06h holds the lines whose written-back mappings name page %06h", lane, number, page.claimed));
        end
        page.number = number;
        bound[number] = page;
        if (!page.abandoned)
          lanes[lane].last_bound = page;
      end
      page = bound[number];
      if (page.abandoned)
        return;
      if (beat != page.next_beat && !(page.may_restart && beat == 0))
        fail($sformatf("lane %0d page %06h beat %0d out of order, %0d expected", lane, number, beat, page.next_beat));
      wrong = (data ^ page.data[beat]) & page.mask[beat];
      if (wrong != '0)
        fail($sformatf("lane %0d page %06h beat %0d: %0d line bits differ from the packing, first at bit %0d (%s)",
                       lane, number, beat, $countones(wrong), 256 * beat + first_one(wrong),
                       owner(page, 256 * beat + first_one(wrong))));
      page.next_beat = beat + 1;
      page.written[beat] = 1;
      if (&page.written && beat == BEATS_PER_PAGE - 1) begin
        page.drained = 1;
        page.may_restart = 0;
      end
    endfunction

    function string owner(clp_ref_page page, int position);
      foreach (page.lines[k])
        if (position >= page.lines[k].offset && position < page.lines[k].offset + page.lines[k].size)
          return $sformatf("line %08h, %s, offset %0d, size %0d, page %0d of the lane", page.lines[k].addr,
                           code_name(page.lines[k].code), page.lines[k].offset, page.lines[k].size, page.order);
      return "no line";
    endfunction

    function int first_one(beat_t value);
      for (int i = 0; i < BEAT_BITS; i++)
        if (value[i])
          return i;
      return -1;
    endfunction

    // a page read asks for exactly the beats of one stored line
    function void dram_request(int lane, int number, int beat, int count);
      clp_ref_page page;
      int first;
      int last;
      if (!bound.exists(number) || bound[number].abandoned)
        return;
      page = bound[number];
      foreach (page.lines[k]) begin
        first = page.lines[k].offset / BEAT_BITS;
        last = (page.lines[k].offset + page.lines[k].size - 1) / BEAT_BITS;
        if (first == beat && last - first + 1 == count)
          return;
      end
      fail($sformatf("lane %0d asked for beats %0d to %0d of page %06h, which are the beats of no line there",
                     lane, beat, beat + count - 1, number));
    endfunction

    // beat counts of the last page reads of each lane, in request order
    function void log_request(int lane, int count);
      request_counts[lane].push_back(count);
      if (request_counts[lane].size() > 64)
        void'(request_counts[lane].pop_front());
    endfunction

    function beat_t dram_read(int lane, int number, int beat);
      logic [32:0] key;
      key = {2'(lane), 24'(number), 7'(beat)};
      if (!dram.exists(key)) begin
        fail($sformatf("lane %0d read page %06h beat %0d, which was never written", lane, number, beat));
        return {next64(), next64(), next64(), next64()};
      end
      return dram[key];
    endfunction

    // a reserved header code written over a stored line in DRAM
    function bit corrupt_header(logic [31:0] addr, int code);
      clp_ref_line line;
      logic [32:0] key;
      int position;
      if (!current.exists(addr) || unknown.exists(addr))
        return 0;
      line = current[addr];
      if (line.poison || line.size == SIZE_RAW || line.page == null || !line.page.drained)
        return 0;
      for (int i = 0; i < 4; i++) begin
        position = line.offset + i;
        key = {2'(line.page.lane), 24'(line.page.number), 7'(position / BEAT_BITS)};
        dram[key][position % BEAT_BITS] = code[i];
      end
      line.corrupt = 1;
      return 1;
    endfunction

    // backing store

    // an entry as fetched, with the bits that a test flips on its way back. A fetch that a core reset made
    // stale is not counted and keeps its flips for the next fetch of the line
    function logic [63:0] store_fetch(logic [31:0] addr, bit stale, output int flipped);
      logic [63:0] entry;
      if (!core_window && !stale)
        seen_fetches++;
      entry = store.exists(addr) ? store[addr] : '0;
      flipped = 0;
      if (!stale && flips.exists(addr) && entry != '0) begin
        entry ^= flips[addr];
        flipped = $countones(flips[addr]);
        flips.delete(addr);
      end
      return entry;
    endfunction

    // a response taken on rm_rsp_ is decoded once, unless it is owed to a fetch from before a core reset
    function void store_answered(int flipped, bit stale);
      if (core_window || stale)
        return;
      if (flipped == 1)
        seen_single_flips++;
      else if (flipped > 1)
        seen_double_flips++;
    endfunction

    function bit entry_matches(logic [63:0] entry, clp_ref_line line, bit claim);
      if (entry[56:52] != 0 || entry[49] != 1'b1 || entry[50] != line.poison)
        return 0;
      if (line.poison)
        return entry[48:0] == '0;
      if (int'(entry[38:24]) != line.offset || int'(entry[48:39]) != line.size)
        return 0;
      if (line.page.number >= 0)
        return int'(entry[23:0]) == line.page.number;
      if (line.page.claimed >= 0)
        return int'(entry[23:0]) == line.page.claimed;
      if (claim)
        line.page.claimed = int'(entry[23:0]);
      return 1;
    endfunction

    // a write-back that a core reset found under way is finished on rm_ but not counted
    function void store_writeback(logic [31:0] addr, logic [63:0] entry, bit stale);
      clp_ref_line line;
      bit found;
      if (trace)
        $display("trace %0d: write-back %08h %016h%s", cycle, addr, entry, stale ? ", stale" : "");
      if (!core_window && !stale)
        seen_writebacks++;
      store[addr] = entry;
      if (entry[63:57] != entry_check(entry[56:0]))
        fail($sformatf("write-back of line %08h: check bits %02h, expected %02h", addr, entry[63:57], entry_check(entry[56:0])));
      if (!current.exists(addr) && !core_window) begin
        fail($sformatf("write-back of line %08h, which was never written", addr));
        return;
      end
      found = 0;
      line = current.exists(addr) ? current[addr] : null;
      for (int depth = 0; depth < 64 && line != null && !found; depth++) begin
        if (entry_matches(entry, line, 1))
          found = 1;
        line = line.previous;
      end
      // a record cut by a core reset is not judged, and its line is no longer known
      if (!found && core_window) begin
        $display("note: write-back of line %08h around a core reset carries %016h", addr, entry);
        unknown[addr] = 1;
        return;
      end
      if (!found)
        fail($sformatf("write-back of line %08h: entry %016h matches none of its writes (last: page %0d offset %0d size %0d poison %0d)",
                       addr, entry, current[addr].page == null ? -1 : current[addr].page.number,
                       current[addr].offset, current[addr].size, current[addr].poison));
    endfunction

    // after a flush every line stored before it has its page and its mapping in DRAM. The state is taken when
    // the flush is accepted and judged at the first response to a later operation, which the flush holds back
    function void flush_start();
      flush_lines.delete();
      flush_pages.delete();
      foreach (lanes[l]) begin
        seal(l);
        foreach (lanes[l].unbound[k])
          flush_pages.push_back(lanes[l].unbound[k]);
        if (lanes[l].last_bound != null)
          flush_pages.push_back(lanes[l].last_bound);
      end
      foreach (current[addr])
        if (!unknown.exists(addr))
          flush_lines[addr] = current[addr];
      flush_pending = 1;
    endfunction

    function void flush_check();
      clp_ref_line line;
      clp_ref_line newer;
      logic [32:0] key;
      int position;
      int missing;
      bit matched;
      flush_pending = 0;
      foreach (flush_pages[k])
        if (!flush_pages[k].drained && !flush_pages[k].abandoned)
          fail($sformatf("flush ended with page %0d of lane %0d (%06h) not fully written to DRAM", flush_pages[k].order,
                         flush_pages[k].lane, flush_pages[k].number));
      missing = 0;
      foreach (flush_lines[addr]) begin
        line = flush_lines[addr];
        if (unknown.exists(addr))
          continue;

        // the backing store holds this version or a later one
        matched = 0;
        newer = current[addr];
        while (newer != null && !matched) begin
          if (store.exists(addr) && entry_matches(store[addr], newer, 0))
            matched = 1;
          if (newer == line)
            break;
          newer = newer.previous;
        end
        if (!matched) begin
          if (missing < 8)
            fail($sformatf("flush ended without the mapping of line %08h in the backing store (%016h)", addr,
                           store.exists(addr) ? store[addr] : 64'd0));
          missing++;
          continue;
        end
        if (!line.poison && !line.corrupt) begin
          for (int i = 0; i < line.size; i++) begin
            position = line.offset + i;
            key = {2'(line.page.lane), 24'(line.page.number), 7'(position / BEAT_BITS)};
            if (!dram.exists(key) || dram[key][position % BEAT_BITS] !== line.stream[i]) begin
              if (missing < 8)
                fail($sformatf("flush ended without line %08h intact in DRAM page %06h", addr, line.page.number));
              missing++;
              break;
            end
          end
        end
        if (current[addr] == line)
          persisted[addr] = 1;
      end
      flush_lines.delete();
      flush_pages.delete();
    endfunction

  endclass

  clp_ref_model ref_model;

  function automatic clp_ref_model the_model();
    if (ref_model == null)
      ref_model = new();
    return ref_model;
  endfunction
  realtime drive_skew = 0.1;

endpackage
