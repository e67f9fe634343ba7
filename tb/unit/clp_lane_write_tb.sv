module clp_lane_write_tb;
  import clp_pkg::*;

  localparam int MAX_LINES = 40000;
  localparam int MAX_PAGES = 4096;
  localparam logic [PAGE_BITS-1:0] PAGE_KEY = 24'h5A3000;

  // clocks: clk_dram rises on every second clk_core rising edge
  logic clk_core;
  logic clk_dram;
  logic rst_core_n;
  logic rst_dram_n;
  logic scan_en;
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

  // design under test: the write side of the lane
  logic in_valid;
  logic in_ready;
  logic [ROW_BITS-1:0] in_data;
  logic [7:0] in_bits;
  logic in_first;
  logic in_last;
  logic [SIZE_BITS-1:0] in_size;
  logic [29:0] in_addr;
  logic page_valid;
  logic [PAGE_BITS-1:0] page_number;
  logic page_poison;
  logic page_take;
  logic page_wait;
  logic page_poison_take;
  logic flush_req;
  logic flush_ack;
  logic line_placed;
  logic pack_idle;
  logic update_space;
  logic update_empty;
  logic update_push;
  logic [29:0] update_addr;
  logic [PAGE_BITS-1:0] update_page;
  logic [OFFSET_BITS-1:0] update_offset;
  logic [SIZE_BITS-1:0] update_size;
  logic update_poison;
  logic [1:0] pack_write;
  logic [7:0] pack_row0;
  logic [7:0] pack_row1;
  logic [ROW_BITS-1:0] pack_data0;
  logic [ROW_BITS-1:0] pack_data1;
  logic [1:0] buf_free;
  logic [1:0] buf_open;
  logic [1:0] buf_draining;
  logic [1:0] buf_pinned;
  logic [PAGE_BITS-1:0] buf_page0;
  logic [PAGE_BITS-1:0] buf_page1;
  logic [7:0] residue_row;
  logic [ROW_BITS-1:0] residue_data;
  logic seal_valid;
  logic seal_buf;
  logic [PAGE_BITS-1:0] seal_page;
  logic drain_read;
  logic drain_buf;
  logic [7:0] drain_row;
  logic [ROW_BITS-1:0] drain_data;
  logic rd_req;
  logic rd_buf;
  logic [7:0] rd_row;
  logic rd_gnt;
  logic rd_data_valid;
  logic [ROW_BITS-1:0] rd_data;
  logic fp_req;
  logic fp_valid;
  logic [PAGE_BITS-1:0] fp_page;
  logic fp_empty;
  logic up_valid;
  logic up_ready;
  logic [29:0] up_addr;
  logic [PAGE_BITS-1:0] up_page;
  logic [OFFSET_BITS-1:0] up_offset;
  logic [SIZE_BITS-1:0] up_size;
  logic up_poison;
  logic cfg_flush;
  logic cfg_flush_done;
  logic pg_wr_valid;
  logic pg_wr_ready;
  logic [PAGE_BITS-1:0] pg_wr_page;
  logic [6:0] pg_wr_beat;
  logic [BEAT_BITS-1:0] pg_wr_data;

  clp_lane_pack u_pack (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bits(in_bits),
    .in_first(in_first),
    .in_last(in_last),
    .in_size(in_size),
    .in_addr(in_addr),
    .page_valid(page_valid),
    .page_number(page_number),
    .page_poison(page_poison),
    .page_take(page_take),
    .page_wait(page_wait),
    .page_poison_take(page_poison_take),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .line_placed(line_placed),
    .pack_idle(pack_idle),
    .update_space(update_space),
    .update_push(update_push),
    .update_addr(update_addr),
    .update_page(update_page),
    .update_offset(update_offset),
    .update_size(update_size),
    .update_poison(update_poison),
    .pack_write(pack_write),
    .pack_row0(pack_row0),
    .pack_row1(pack_row1),
    .pack_data0(pack_data0),
    .pack_data1(pack_data1),
    .buf_free(buf_free),
    .buf_draining(buf_draining),
    .buf_open(buf_open),
    .buf_page0(buf_page0),
    .buf_page1(buf_page1),
    .residue_row(residue_row),
    .residue_data(residue_data),
    .seal_valid(seal_valid),
    .seal_buf(seal_buf),
    .seal_page(seal_page)
  );

  clp_lane_free_page u_free_page (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .fp_req(fp_req),
    .fp_valid(fp_valid),
    .fp_page(fp_page),
    .fp_empty(fp_empty),
    .page_take(page_take),
    .page_wait(page_wait),
    .page_poison_take(page_poison_take),
    .page_valid(page_valid),
    .page_number(page_number),
    .page_poison(page_poison)
  );

  clp_lane_update u_update (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .push(update_push),
    .push_addr(update_addr),
    .push_page(update_page),
    .push_offset(update_offset),
    .push_size(update_size),
    .push_poison(update_poison),
    .space(update_space),
    .empty(update_empty),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_addr(up_addr),
    .up_page(up_page),
    .up_offset(up_offset),
    .up_size(up_size),
    .up_poison(up_poison)
  );

  // lines are counted at their first chunk here, as there is no lw_ link in this bench
  clp_lane_flush u_flush (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cfg_flush(cfg_flush),
    .cfg_flush_done(cfg_flush_done),
    .lw_valid(in_valid && in_first),
    .lw_ready(in_ready),
    .lw_last(1'b1),
    .line_placed(line_placed),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .pack_idle(pack_idle),
    .buf_draining(buf_draining),
    .update_empty(update_empty)
  );

  clp_lane_pagebuf u_pagebuf (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .pack_write(pack_write),
    .pack_row0(pack_row0),
    .pack_row1(pack_row1),
    .pack_data0(pack_data0),
    .pack_data1(pack_data1),
    .drain_read(drain_read),
    .drain_buf(drain_buf),
    .drain_row(drain_row),
    .drain_data(drain_data),
    .rd_req(rd_req),
    .rd_buf(rd_buf),
    .rd_row(rd_row),
    .rd_gnt(rd_gnt),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .buf_open(buf_open),
    .buf_draining(buf_draining),
    .buf_pinned(buf_pinned),
    .buf_free(buf_free)
  );

  clp_lane_drain u_drain (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_core_n(rst_core_n),
    .rst_dram_n(rst_dram_n),
    .scan_en(scan_en),
    .seal_valid(seal_valid),
    .seal_buf(seal_buf),
    .seal_page(seal_page),
    .read_yield(1'b0),
    .buf_draining(buf_draining),
    .read_en(drain_read),
    .read_buf(drain_buf),
    .read_row(drain_row),
    .read_data(drain_data),
    .pg_wr_valid(pg_wr_valid),
    .pg_wr_ready(pg_wr_ready),
    .pg_wr_page(pg_wr_page),
    .pg_wr_beat(pg_wr_beat),
    .pg_wr_data(pg_wr_data)
  );

  // test state
  int errors;
  int seed;
  logic [511:0] line_stream [MAX_LINES];
  logic [SIZE_BITS-1:0] line_size [MAX_LINES];
  int line_slot [MAX_LINES];
  int line_offset [MAX_LINES];
  bit line_stored [MAX_LINES];
  bit line_lost [MAX_LINES];
  int gen_count;
  int accepted_lines;
  int accepted_chunks;
  int update_index;

  // traffic knobs
  int gap_pct;
  int up_ready_pct;
  int wr_ready_pct;
  int read_pct;
  int read_req_pct;
  bit stall_last_beat;
  int empty_cycle [MAX_LINES];
  int empty_used;
  longint refill_cycle;
  longint line_accept_cycle [MAX_LINES];
  int fp_max_delay;
  int raw_pct;
  bit hold_traffic;
  int pages_left;
  int directed_sizes [256];
  int directed_len;
  int directed_pos;

  // model of the open page
  bit model_open;
  int model_slot;
  int model_fill;
  int model_flush_after;
  int used_pages;
  int given_pages;
  int given_slot [MAX_PAGES];
  int empty_answers;
  int poisoned;
  bit page_drained [MAX_PAGES];
  bit page_started [MAX_PAGES];
  logic [BEAT_BITS-1:0] dram_image [MAX_PAGES*128];

  // coverage of the packer cases
  int cover_exact_fill;
  int cover_over_by_one;
  int cover_raw_exact;
  int cover_raw_seal;
  int cover_raw_align;
  int cover_raw_align_odd;
  int cover_seal;
  int cover_read_residue;
  int cover_read_open;
  int cover_read_draining;
  int cover_open_wait;
  int cover_dram_restart;
  int cover_align_stall;
  int cover_pin_wait;
  int cover_early_flush;
  int cover_early_close;
  int flush_latency;

  function automatic int page_slot(input logic [PAGE_BITS-1:0] page);
    return int'(page ^ PAGE_KEY);
  endfunction

  function automatic int align_raw(input int fill);
    return (fill + 255) / 256 * 256;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // line generation
  function automatic int pick_size();
    int choice;
    if (directed_pos < directed_len)
      return directed_sizes[directed_pos];
    choice = $urandom_range(0, 99);
    if (choice < raw_pct)
      return 512;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 4;
      1: return 68;
      2: return 132;
      3: return 164;
      4: return 196;
      5: return 292;
      6: return 324;
      default: return $urandom_range(4, 511);
    endcase
  endfunction

  task automatic new_line(output int index);
    logic [511:0] stream;
    index = gen_count;
    for (int w = 0; w < 16; w++)
      stream[32*w +: 32] = $urandom;
    line_stream[index] = stream;
    line_size[index] = SIZE_BITS'(pick_size());
    if (directed_pos < directed_len)
      directed_pos++;
    line_stored[index] = 1'b0;
    line_lost[index] = 1'b0;
    gen_count++;
  endtask

  // chunk driver
  bit drive_active;
  int drive_line;
  int drive_chunk;

  always @(posedge clk_core) begin
    int chunks;
    int bits;
    logic [127:0] noise;
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      drive_active = 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        accepted_chunks++;
        if (in_first) begin
          line_accept_cycle[drive_line] = cycle;
          accepted_lines++;
        end
        if (in_last)
          drive_active = 1'b0;
        else
          drive_chunk++;
      end
      if (!in_valid || in_ready) begin
        if (!drive_active && !hold_traffic && gen_count < MAX_LINES) begin
          new_line(drive_line);
          drive_chunk = 0;
          drive_active = 1'b1;
        end
        if (drive_active && ($urandom_range(0, 99) >= gap_pct)) begin
          chunks = (int'(line_size[drive_line]) + 127) / 128;
          bits = int'(line_size[drive_line]) - 128 * drive_chunk;
          if (bits > 128)
            bits = 128;
          for (int w = 0; w < 4; w++)
            noise[32*w +: 32] = $urandom;
          in_valid <= 1'b1;
          in_data <= (line_stream[drive_line][128*drive_chunk +: 128] & ({128{1'b1}} >> (128 - bits))) |
                     (noise & ~({128{1'b1}} >> (128 - bits)));
          in_bits <= 8'(bits);
          in_first <= (drive_chunk == 0);
          in_last <= (drive_chunk == chunks - 1);
          in_size <= line_size[drive_line];
          in_addr <= 30'(drive_line * 7 + 3);
        end else begin
          in_valid <= 1'b0;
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
    end else begin
      if (fp_req) begin
        if (fp_pending)
          fail("second fp_req outstanding");
        fp_pending = 1'b1;
        fp_delay = $urandom_range(1, fp_max_delay);
      end else if (fp_pending) begin
        fp_delay--;
        if (fp_delay == 0) begin
          fp_pending = 1'b0;
          fp_valid <= 1'b1;
          if (pages_left > 0) begin
            pages_left--;
            given_slot[given_pages] = given_pages;
            fp_page <= PAGE_BITS'(given_pages) ^ PAGE_KEY;
            fp_empty <= 1'b0;
            given_pages++;
          end else begin
            fp_page <= 'x;
            fp_empty <= 1'b1;
            empty_cycle[empty_answers % MAX_LINES] = int'(cycle);
            empty_answers++;
          end
        end
      end
    end
  end

  // remap stand-in: updates
  int recent [256];
  int read_depth;
  int recent_count;
  logic up_held;
  logic [29:0] up_held_addr;

  task automatic check_update();
    int index;
    int slot;
    int start;
    bit fits;
    index = update_index;
    update_index++;
    if (up_addr != 30'(index * 7 + 3)) begin
      fail($sformatf("update %0d has address %0h", index, up_addr));
      return;
    end
    if (up_poison) begin
      poisoned++;
      // every poisoned line waited for an empty answer of its own
      while (empty_used < empty_answers &&
             (longint'(empty_cycle[empty_used % MAX_LINES]) <= line_accept_cycle[index] ||
              longint'(empty_cycle[empty_used % MAX_LINES]) <= refill_cycle))
        empty_used++;
      if (empty_used >= empty_answers)
        fail($sformatf("line %0d poisoned without an empty answer while it waited", index));
      else
        empty_used++;
      if (up_page != 0 || up_offset != 0 || up_size != 0)
        fail($sformatf("poisoned line %0d has fields", index));
      if (model_open && (model_fill + int'(line_size[index]) <= 32768) &&
          !(line_size[index] == 512 && align_raw(model_fill) + 512 > 32768))
        fail($sformatf("line %0d poisoned while it fits the open page", index));
      if (poisoned > empty_answers)
        fail("more poisoned lines than empty answers");
      model_open = 1'b0;
    end else begin
      if (up_size != line_size[index])
        fail($sformatf("line %0d size %0d, expected %0d", index, up_size, line_size[index]));
      start = (line_size[index] == 512) ? align_raw(model_fill) : model_fill;
      fits = model_open && (start + int'(line_size[index]) <= 32768);
      slot = page_slot(up_page);
      if (fits) begin
        if (slot != model_slot || int'(up_offset) != start)
          fail($sformatf("line %0d at page %0d offset %0d, expected page %0d offset %0d",
                         index, slot, up_offset, model_slot, start));
        if (start + int'(line_size[index]) == 32768)
          cover_exact_fill++;
        if (line_size[index] == 512 && start != model_fill) begin
          cover_raw_align++;
          if (model_fill % 128 != 0)
            cover_raw_align_odd++;
        end
        if (line_size[index] == 512 && model_fill == 32256)
          cover_raw_exact++;
      end else begin
        if (model_open) begin
          cover_seal++;
          if (start + int'(line_size[index]) == 32769)
            cover_over_by_one++;
          if (line_size[index] == 512 && model_fill == 32257)
            cover_raw_seal++;
        end
        if (used_pages >= given_pages || slot != given_slot[used_pages] || up_offset != 0)
          fail($sformatf("line %0d opens page %0d offset %0d, expected page %0d offset 0",
                         index, slot, up_offset, given_slot[used_pages]));
        used_pages++;
        model_slot = slot;
        model_open = 1'b1;
      end
      model_fill = int'(up_offset) + int'(line_size[index]);
      line_slot[index] = slot;
      line_offset[index] = int'(up_offset);
      line_stored[index] = 1'b1;
      recent[recent_count % 256] = index;
      recent_count++;
      if (slot >= 0 && slot < MAX_PAGES && page_drained[slot])
        check_line(index);
    end
    if (index == model_flush_after) begin
      model_open = 1'b0;
      model_flush_after = -1;
    end
  endtask

  always @(posedge clk_core) begin
    up_ready <= rst_core_n && ($urandom_range(0, 99) < up_ready_pct);
    if (rst_core_n) begin
      if (up_held && (!up_valid || up_addr != up_held_addr))
        fail("up_ changed before it was taken");
      up_held = up_valid && !up_ready;
      up_held_addr = up_addr;
      if (up_valid && up_ready)
        check_update();
    end else begin
      up_held = 1'b0;
    end
  end

  // DRAM channel model
  int dram_slot;
  int dram_next_beat;
  logic wr_held;
  logic [PAGE_BITS-1:0] wr_held_page;
  logic [6:0] wr_held_beat;
  logic [BEAT_BITS-1:0] wr_held_data;
  bit core_reset_seen;
  int beats_in_core_reset;

  task automatic check_line(input int index);
    logic [511:0] got;
    int slot;
    int bit_index;
    slot = line_slot[index];
    got = '0;
    for (int i = 0; i < int'(line_size[index]); i++) begin
      bit_index = line_offset[index] + i;
      got[i] = dram_image[slot * 128 + bit_index / 256][bit_index % 256];
    end
    for (int i = 0; i < int'(line_size[index]); i++) begin
      if (got[i] !== line_stream[index][i]) begin
        fail($sformatf("line %0d in DRAM page %0d offset %0d differs at bit %0d",
                       index, slot, line_offset[index], i));
        break;
      end
    end
  endtask

  always @(posedge clk_dram) begin
    pg_wr_ready <= rst_dram_n && ($urandom_range(0, 99) < wr_ready_pct) &&
                   !(stall_last_beat && pg_wr_valid && (pg_wr_beat == 127 || (pg_wr_beat == 126 && pg_wr_ready)));
    if (!rst_core_n) begin
      if (core_reset_seen && pg_wr_valid && !wr_held)
        fail("new page-write beat during core reset");
      core_reset_seen = 1'b1;
    end else begin
      core_reset_seen = 1'b0;
    end
    if (rst_dram_n) begin
      if ($isunknown(pg_wr_valid))
        fail("pg_wr_valid unknown after reset");
      if (wr_held && (!pg_wr_valid || pg_wr_page != wr_held_page || pg_wr_beat != wr_held_beat ||
                      pg_wr_data !== wr_held_data))
        fail("pg_wr_ changed before it was taken");
      wr_held = pg_wr_valid && !pg_wr_ready;
      wr_held_page = pg_wr_page;
      wr_held_beat = pg_wr_beat;
      wr_held_data = pg_wr_data;
      if (pg_wr_valid && pg_wr_ready) begin
        if (pg_wr_beat == 0) begin
          dram_slot = page_slot(pg_wr_page);
          if (dram_slot < 0 || dram_slot >= given_pages)
            fail($sformatf("page write to page %0h that was never given", pg_wr_page));
          if (page_started[dram_slot] && !page_drained[dram_slot])
            cover_dram_restart++;
          if (page_drained[dram_slot])
            fail($sformatf("page %0d written twice", dram_slot));
          page_started[dram_slot] = 1'b1;
          dram_next_beat = 1;
        end else if (page_slot(pg_wr_page) != dram_slot || int'(pg_wr_beat) != dram_next_beat) begin
          fail($sformatf("page write beat %0d of page %0h out of order", pg_wr_beat, pg_wr_page));
        end else begin
          dram_next_beat++;
        end
        if (dram_slot >= 0 && dram_slot < MAX_PAGES) begin
          dram_image[dram_slot * 128 + int'(pg_wr_beat)] = pg_wr_data;
          if (pg_wr_beat == 127) begin
            page_drained[dram_slot] = 1'b1;
            for (int i = 0; i < update_index; i++)
              if (line_stored[i] && line_slot[i] == dram_slot)
                check_line(i);
          end
        end
      end
    end else begin
      wr_held = 1'b0;
      dram_next_beat = 0;
    end
  end

  // read-side stand-in: pins a buffer and reads a recent line from it as the read side does
  bit read_active;
  int read_line;
  int read_first_row;
  int read_last_row;
  int read_next_row;
  int read_return_row;
  int read_rows_left;
  bit read_buffer;
  bit read_sampled_open;
  int read_sampled_row;
  logic [127:0] read_sampled_data;
  logic [127:0] read_rows [6];
  logic [1:0] pinned_q;
  logic [1:0] open_prev;

  assign buf_pinned = pinned_q;

  task automatic finish_read();
    logic [767:0] window;
    int base;
    for (int r = 0; r < 6; r++)
      window[128*r +: 128] = read_rows[r];
    base = line_offset[read_line] - 128 * read_first_row;
    for (int i = 0; i < int'(line_size[read_line]); i++) begin
      if (window[base + i] !== line_stream[read_line][i]) begin
        fail($sformatf("buffer read of line %0d (buffer %0d, open %0d, residue row %0d) differs at bit %0d",
                       read_line, read_buffer, read_sampled_open, read_sampled_row, i));
        break;
      end
    end
  endtask

  always @(posedge clk_core) begin
    int pick;
    int slot;
    if (!rst_core_n) begin
      read_active = 1'b0;
      rd_req <= 1'b0;
      pinned_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++)
        if (pinned_q[b] && buf_open[b] && !open_prev[b])
          fail($sformatf("buffer %0d opened while pinned", b));
      open_prev = buf_open;
      if (read_active) begin
        if (rd_data_valid) begin
          read_rows[read_return_row - read_first_row] = rd_data;
          read_rows_left--;
        end
        if (rd_req && rd_gnt) begin
          read_return_row = int'(rd_row);
          read_next_row = int'(rd_row) + 1;
        end
        if (read_sampled_open && read_next_row == read_sampled_row)
          read_next_row++;
        if (read_rows_left == 0) begin
          finish_read();
          read_active = 1'b0;
          rd_req <= 1'b0;
          pinned_q <= 2'b00;
        end else begin
          rd_req <= (read_next_row <= read_last_row) && ($urandom_range(0, 99) < read_req_pct);
          rd_row <= 8'(read_next_row);
          rd_buf <= read_buffer;
        end
      end else if (recent_count > 0 && ($urandom_range(0, 99) < read_pct)) begin
        pick = recent[(recent_count - 1 - $urandom_range(0, (recent_count < read_depth ? recent_count : read_depth) - 1)) % 256];
        slot = line_slot[pick];
        for (int b = 0; b < 2; b++) begin
          if (!read_active && page_slot(b ? buf_page1 : buf_page0) == slot && (buf_open[b] || buf_draining[b])) begin
            read_active = 1'b1;
            read_line = pick;
            read_buffer = b[0];
            read_sampled_open = buf_open[b];
            read_sampled_row = int'(residue_row);
            read_sampled_data = residue_data;
            read_first_row = line_offset[pick] / 128;
            read_last_row = (line_offset[pick] + int'(line_size[pick]) - 1) / 128;
            read_rows_left = read_last_row - read_first_row + 1;
            read_next_row = read_first_row;
            pinned_q[b] <= 1'b1;
            if (buf_open[b]) begin
              cover_read_open++;
              if (read_last_row > read_sampled_row)
                fail($sformatf("line %0d updated before its rows were stored", pick));
              if (read_last_row == read_sampled_row) begin
                read_rows[read_last_row - read_first_row] = residue_data;
                read_rows_left--;
                cover_read_residue++;
              end
            end else begin
              cover_read_draining++;
            end
            rd_req <= 1'b0;
          end
        end
      end
    end
  end

  // flush handshake, packer cases and unknown control outputs
  bit flush_pending;
  bit done_prev;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush_pending = 1'b0;
      done_prev = 1'b0;
    end else begin
      if (cfg_flush_done && !flush_pending)
        fail("cfg_flush_done without a flush");
      if (cfg_flush_done && done_prev)
        fail("cfg_flush_done longer than one cycle");
      if (cfg_flush_done)
        flush_pending = 1'b0;
      if (cfg_flush)
        flush_pending = 1'b1;
      done_prev = cfg_flush_done;
      if ($isunknown(in_ready) || $isunknown(fp_req) || $isunknown(up_valid) || $isunknown(buf_open) ||
          $isunknown(buf_draining) || $isunknown(buf_free) || $isunknown(pack_write) || $isunknown(rd_gnt) ||
          $isunknown(rd_data_valid) || $isunknown(cfg_flush_done) || $isunknown(drain_read) ||
          $isunknown(seal_valid) || $isunknown(residue_row))
        fail($sformatf("control output unknown after reset: %b %b %b %b %b %b %b %b %b %b %b %b %b", in_ready,
                       fp_req, up_valid, buf_open, buf_draining, buf_free, pack_write, rd_gnt, rd_data_valid,
                       cfg_flush_done, drain_read, seal_valid, residue_row));
      if (u_pack.open_wait)
        cover_open_wait++;
      if (u_pack.open_wait && buf_pinned[!u_pack.open_buf_q] && !buf_draining[!u_pack.open_buf_q])
        cover_pin_wait++;
      if (u_pack.align_flush)
        cover_align_stall++;
      if (u_pack.early_flush)
        cover_early_flush++;
      if (u_pack.chunk_done && u_pack.early_close)
        cover_early_close++;
    end
  end

  // stimulus helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_updates();
    int guard;
    guard = 0;
    while (update_index < gen_count && guard < 200000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 200000) begin
      fail($sformatf("updates stopped at %0d of %0d", update_index, gen_count));
      $display("head %b first %b open %b pfv %b poison %b outst %b op %b seal %b openop %b sw %b ow %b uw %b free %b drain %b pin %b in_valid %b drive %b",
        u_pack.head_valid_q, u_pack.head_first_q, u_pack.page_open_q, page_valid, page_poison, u_free_page.outstanding_q,
        u_pack.op_valid_q, u_pack.op_seal_q, u_pack.op_open_q, u_pack.seal_wait, u_pack.open_wait, u_pack.update_wait,
        buf_free, buf_draining, buf_pinned, in_valid, drive_active);
    end
  endtask

  task automatic flush();
    int guard;
    int mark;
    hold_traffic = 1'b1;
    while (drive_active)
      @(posedge clk_core);
    wait_cycles($urandom_range(0, 6));
    @(negedge clk_core);
    cfg_flush = 1'b1;
    @(negedge clk_core);
    mark = accepted_lines;
    cfg_flush = 1'b0;
    if (mark > 0) begin
      if (update_index >= mark)
        model_open = 1'b0;
      else
        model_flush_after = mark - 1;
    end
    guard = 0;
    while (!cfg_flush_done && guard < 100000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 100000)
      fail("cfg_flush_done missing");
    flush_latency = guard;
    if (update_index != accepted_lines)
      fail($sformatf("flush done with %0d of %0d updates", update_index, accepted_lines));
    if (buf_open != 0 || buf_draining != 0)
      fail("flush done with a page open or draining");
    for (int s = 0; s < used_pages; s++)
      if (!page_drained[given_slot[s]] && !line_lost_page(s))
        fail($sformatf("flush done before page %0d was written", s));
  endtask

  bit page_lost [MAX_PAGES];

  function automatic bit line_lost_page(input int slot);
    return page_lost[slot];
  endfunction

  task automatic run_lines(input int count);
    int target;
    int guard;
    target = gen_count + count;
    guard = 0;
    @(negedge clk_core);
    hold_traffic = 1'b0;
    while (gen_count < target && guard < 1000000) begin
      @(posedge clk_core);
      guard++;
    end
    hold_traffic = 1'b1;
    while (drive_active && guard < 1000000) begin
      @(posedge clk_core);
      guard++;
    end
  endtask

  task automatic directed(input int count);
    flush();
    hold_traffic = 1'b1;
    directed_len = count;
    directed_pos = 0;
    @(negedge clk_core);
    hold_traffic = 1'b0;
    while (directed_pos < directed_len)
      @(posedge clk_core);
    hold_traffic = 1'b1;
    while (drive_active)
      @(posedge clk_core);
    directed_len = 0;
    directed_pos = 0;
    flush();
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int s = 0; s < MAX_PAGES; s++)
      if (s < given_pages && !page_drained[s])
        page_lost[s] = 1'b1;
    repeat (length) @(negedge clk_core);
    update_index = gen_count;
    accepted_lines = gen_count;
    model_open = 1'b0;
    model_flush_after = -1;
    used_pages = given_pages;
    recent_count = 0;
    rst_core_n = 1'b1;
  endtask

  task automatic dram_reset(input int length);
    @(posedge clk_dram);
    #1;
    rst_dram_n = 1'b0;
    repeat (length) @(posedge clk_dram);
    #1;
    rst_dram_n = 1'b1;
  endtask

  // throughput: chunks accepted per cycle over a window
  task automatic measure(input string name, input int lines, input real min_chunk_rate);
    longint start_cycle;
    int start_lines;
    int start_chunks;
    real chunk_rate;
    start_cycle = cycle;
    start_lines = accepted_lines;
    start_chunks = accepted_chunks;
    run_lines(lines);
    chunk_rate = real'(accepted_chunks - start_chunks) / real'(cycle - start_cycle);
    $display("RATE %s: %0d lines in %0d cycles, %0.3f cycles per line, %0.3f chunks per cycle", name,
             accepted_lines - start_lines, cycle - start_cycle,
             real'(cycle - start_cycle) / real'(accepted_lines - start_lines), chunk_rate);
    if (chunk_rate < min_chunk_rate)
      fail($sformatf("%s: chunk rate below %0.3f", name, min_chunk_rate));
  endtask

  initial begin
    int count;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    scan_en = 1'b0;
    cfg_flush = 1'b0;
    rst_core_n = 1'b0;
    rst_dram_n = 1'b0;
    hold_traffic = 1'b1;
    gap_pct = 0;
    up_ready_pct = 100;
    wr_ready_pct = 100;
    read_pct = 0;
    read_req_pct = 100;
    read_depth = 8;
    stall_last_beat = 1'b0;
    refill_cycle = 0;
    empty_used = 0;
    fp_max_delay = 4;
    raw_pct = 20;
    pages_left = 1 << 30;
    model_open = 1'b0;
    model_flush_after = -1;
    directed_len = 0;
    directed_pos = 0;
    for (int s = 0; s < MAX_PAGES; s++) begin
      page_drained[s] = 1'b0;
      page_started[s] = 1'b0;
      page_lost[s] = 1'b0;
    end
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_dram_n = 1'b1;
    repeat (4) @(negedge clk_core);

    // flush with nothing to do
    flush();
    if (flush_latency > 3)
      fail($sformatf("flush with nothing to do took %0d cycles", flush_latency));
    $display("flush with nothing to do: cfg_flush_done %0d cycles after cfg_flush", flush_latency);

    // a line ending exactly at bit 32,768, then one more
    for (int i = 0; i < 65; i++)
      directed_sizes[i] = 500;
    directed_sizes[65] = 268;
    directed_sizes[66] = 4;
    directed(67);

    // one bit too long
    directed_sizes[65] = 269;
    directed(66);

    // 64 raw lines fill a page exactly
    for (int i = 0; i < 65; i++)
      directed_sizes[i] = 512;
    directed(65);

    // raw alignment from a partial row, from the middle of a 256-bit beat, and from an odd row
    count = 0;
    for (int i = 0; i < 20; i++) begin
      directed_sizes[count++] = 4 + 37 * i;
      directed_sizes[count++] = 512;
      directed_sizes[count++] = 128;
      directed_sizes[count++] = 512;
      directed_sizes[count++] = 384;
      directed_sizes[count++] = 512;
    end
    directed(count);

    // raw line at the seal threshold: fill 32,256 fits, fill 32,257 seals
    for (int i = 0; i < 62; i++)
      directed_sizes[i] = 512;
    directed_sizes[62] = 508;
    directed_sizes[63] = 4;
    directed_sizes[64] = 512;
    directed(65);
    directed_sizes[63] = 5;
    directed(65);

    // rows ending exactly at 128
    for (int i = 0; i < 200; i++)
      directed_sizes[i] = (i % 3 == 0) ? 128 : ((i % 3 == 1) ? 256 : 384);
    directed(200);

    // random traffic at full rate
    measure("random, full rate", 3000, 0.85);
    raw_pct = 100;
    measure("raw, full rate", 2000, 0.96);
    raw_pct = 0;
    measure("compressed, full rate", 3000, 0.98);
    raw_pct = 20;
    flush();

    // random traffic with stalls and buffer reads
    gap_pct = 30;
    up_ready_pct = 70;
    wr_ready_pct = 80;
    read_pct = 30;
    fp_max_delay = 12;
    for (int round = 0; round < 6; round++) begin
      run_lines(1000);
      flush();
    end

    // reads with a slow drain, so that pins hold buffers
    wr_ready_pct = 40;
    read_pct = 80;
    read_req_pct = 30;
    run_lines(2000);

    // slow reads that hold pins on the draining page while the packer waits for that buffer
    raw_pct = 60;
    wr_ready_pct = 90;
    read_depth = 200;
    read_req_pct = 4;
    run_lines(3000);
    read_depth = 8;
    read_req_pct = 100;
    raw_pct = 20;
    flush();
    wr_ready_pct = 80;

    // empty free list: lines are poisoned, then stored again after a refill
    pages_left = 0;
    raw_pct = 100;
    run_lines(200);
    raw_pct = 20;
    run_lines(100);
    wait_updates();
    pages_left = 1 << 30;
    refill_cycle = cycle;
    run_lines(500);
    flush();
    pages_left = 0;
    run_lines(20);
    wait_updates();
    pages_left = 3;
    refill_cycle = cycle;
    raw_pct = 100;
    run_lines(300);
    wait_updates();
    pages_left = 1 << 30;
    refill_cycle = cycle;
    raw_pct = 20;
    run_lines(300);

    // an empty answer to the prefetch after a page opened poisons nothing, even after a refill
    flush();
    pages_left = 0;
    raw_pct = 0;
    run_lines(4);
    wait_updates();
    pages_left = 1 << 30;
    refill_cycle = cycle;
    raw_pct = 100;
    run_lines(200);
    raw_pct = 20;
    flush();

    // flush while lines wait behind a stalled update port
    for (int round = 0; round < 20; round++) begin
      up_ready_pct = 0;
      run_lines($urandom_range(1, 12));
      fork
        flush();
        begin
          wait_cycles($urandom_range(1, 20));
          up_ready_pct = 70;
        end
      join
    end

    // core reset while the last beat of a page waits on pg_wr_, then a new page drains
    stall_last_beat = 1'b1;
    raw_pct = 100;
    run_lines(70);
    while (!(pg_wr_valid && pg_wr_beat == 127))
      @(posedge clk_core);
    wait_cycles(10);
    core_reset(2);
    fork
      run_lines(140);
      begin
        while (buf_draining == 0)
          @(posedge clk_core);
        wait_cycles(20);
        stall_last_beat = 1'b0;
      end
    join
    raw_pct = 20;
    flush();

    // DRAM reset alone in the middle of page drains
    for (int round = 0; round < 8; round++) begin
      fork
        run_lines(600);
        begin
          wait_cycles($urandom_range(100, 1500));
          dram_reset($urandom_range(1, 4));
        end
      join
    end
    flush();

    // core reset alone in mid-traffic, then traffic again
    for (int round = 0; round < 6; round++) begin
      fork
        run_lines(600);
        begin
          wait_cycles($urandom_range(50, 1500));
          core_reset($urandom_range(1, 6));
        end
      join
      wait_cycles(20);
      flush();
    end

    // both resets together
    fork
      run_lines(800);
      begin
        wait_cycles($urandom_range(100, 1000));
        fork
          core_reset(4);
          dram_reset(2);
        join
      end
    join
    wait_cycles(20);
    flush();

    $display("COVER exact_fill %0d over_by_one %0d raw_exact %0d raw_seal %0d raw_align %0d raw_align_partial %0d seals %0d",
             cover_exact_fill, cover_over_by_one, cover_raw_exact, cover_raw_seal, cover_raw_align,
             cover_raw_align_odd, cover_seal);
    $display("COVER reads open %0d residue %0d draining %0d, open waits %0d, dram restarts %0d, poisoned %0d, pages %0d",
             cover_read_open, cover_read_residue, cover_read_draining, cover_open_wait, cover_dram_restart,
             poisoned, used_pages);
    $display("COVER pinned buffer waits %0d", cover_pin_wait);
    $display("COVER residue row ahead of a raw line: stalls %0d, idle writes %0d, with the last chunk %0d",
             cover_align_stall, cover_early_flush, cover_early_close);
    if (cover_exact_fill == 0 || cover_over_by_one == 0 || cover_raw_exact == 0 || cover_raw_seal == 0 ||
        cover_raw_align_odd == 0 || cover_read_residue == 0 || cover_read_draining == 0 || poisoned == 0 ||
        cover_dram_restart == 0 || cover_align_stall == 0 || cover_early_flush == 0 || cover_early_close == 0 ||
        cover_pin_wait == 0)
      fail("a packer case was not reached");
    if (errors == 0)
      $display("PASS clp_lane_write_tb lines %0d", gen_count);
    else
      $display("FAIL clp_lane_write_tb errors %0d", errors);
    $finish;
  end

endmodule
