module clp_lane_read_issue
  import clp_pkg::*;
#(
  parameter int ENTRIES = MAP_CREDITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic dram_reset,
  input  logic scan_en,

  // mapping queue
  input  logic map_arrive,
  output logic [$clog2(ENTRIES)-1:0] decide_index,
  input  logic [1:0] decide_kind,
  input  logic [PAGE_BITS-1:0] decide_page,
  input  logic [OFFSET_BITS-1:0] decide_offset,
  input  logic [SIZE_BITS-1:0] decide_size,
  input  logic decide_reset_seen,
  output logic [$clog2(ENTRIES)-1:0] fill_index,
  input  logic [1:0] fill_kind,
  input  logic [1:0] fill_status,
  input  logic [OFFSET_BITS-1:0] fill_offset,
  input  logic [SIZE_BITS-1:0] fill_size,

  // page buffers
  input  logic [1:0] buf_open,
  input  logic [1:0] buf_draining,
  input  logic [PAGE_BITS-1:0] buf_page0,
  input  logic [PAGE_BITS-1:0] buf_page1,
  input  logic [7:0] residue_row,
  input  logic [ROW_BITS-1:0] residue_data,
  output logic [1:0] buf_pinned,
  output logic rd_req,
  output logic rd_buf,
  output logic [7:0] rd_row,
  input  logic rd_gnt,

  // DRAM requests and beats
  output logic req_push,
  output logic [PAGE_BITS-1:0] req_page,
  output logic [6:0] req_beat,
  output logic [1:0] req_last,
  output logic [$clog2(ENTRIES)-1:0] req_tag,
  input  logic req_full,
  input  logic commit_valid,
  input  logic [$clog2(ENTRIES)-1:0] commit_tag,
  input  logic beat_valid,
  input  logic beat_index,
  output logic beat_pop,

  // pieces landing in the extract window
  output logic land_row,
  output logic land_residue,
  output logic land_beat,
  output logic land_beat_index,
  output logic [1:0] land_slot,
  output logic land_odd,
  output logic land_last,
  output logic land_data,
  output logic [1:0] land_kind,
  output logic [1:0] land_status,
  output logic [SIZE_BITS-1:0] land_size,
  output logic [6:0] land_shift,
  output logic [ROW_BITS-1:0] residue_hold,
  input  logic window_full,
  input  logic coarse_full,
  input  logic stream_full
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  localparam logic [1:0] MODE_TOKEN = 2'd0;
  localparam logic [1:0] MODE_BUFFER = 2'd1;
  localparam logic [1:0] MODE_DRAM = 2'd2;

  localparam logic [1:0] PIECE_ROW = 2'd0;
  localparam logic [1:0] PIECE_RESIDUE = 2'd1;
  localparam logic [1:0] PIECE_BEAT = 2'd2;
  localparam logic [1:0] PIECE_TOKEN = 2'd3;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [1:0] piece_of(input logic [1:0] mode, input logic residue, input logic [1:0] rows_last, input logic [1:0] piece);
    if (mode == MODE_BUFFER)
      return (residue && piece == rows_last) ? PIECE_RESIDUE : PIECE_ROW;
    else if (mode == MODE_DRAM)
      return PIECE_BEAT;
    else
      return PIECE_TOKEN;
  endfunction

  // per-slot state of decided lines
  logic [ENTRIES-1:0][1:0] slot_mode;
  logic [ENTRIES-1:0] slot_buf;
  logic [ENTRIES-1:0] slot_residue;
  logic [ENTRIES-1:0][1:0] slot_rows_last;
  logic [ENTRIES-1:0][1:0] slot_beats_last;
  logic [ENTRIES-1:0][7:0] slot_first_row;
  logic [ENTRIES-1:0] slot_committed;
  logic [ENTRIES-1:0] slot_aborted;

  logic [INDEX_BITS-1:0] decide_ptr;
  logic [INDEX_BITS-1:0] fill_ptr;
  logic [COUNT_BITS-1:0] undecided_count;
  logic [COUNT_BITS-1:0] decided_count;

  assign fill_index = fill_ptr;

  // head of the queue, decoded a cycle ahead of its decision
  logic head_valid;
  logic [1:0] head_kind;
  logic [PAGE_BITS-1:0] head_page;
  logic [6:0] head_beat;
  logic [7:0] head_first_row;
  logic [7:0] head_last_row;
  logic [1:0] head_rows_last;
  logic [1:0] head_beats_last;
  logic head_reset_seen;
  logic [8:0] size_less;
  logic [9:0] row_end;
  logic [9:0] beat_end;
  logic [1:0] rows_last;
  logic decide;

  assign decide_index = head_valid ? next_index(decide_ptr) : decide_ptr;

  assign size_less = decide_size[8:0] - 9'd1;
  assign row_end = {3'd0, decide_offset[6:0]} + {1'b0, size_less};
  assign beat_end = {2'd0, decide_offset[7:0]} + {1'b0, size_less};
  assign rows_last = (row_end[9:7] > 3'd3) ? 2'd3 : row_end[8:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_reset_seen <= 1'b0;
    end else if (decide || !head_valid) begin
      head_valid <= undecided_count > (head_valid ? COUNT_BITS'(1) : COUNT_BITS'(0));
      head_reset_seen <= decide_reset_seen || dram_reset;
    end else begin
      head_reset_seen <= head_reset_seen || dram_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (decide || !head_valid) begin
      head_kind <= decide_kind;
      head_page <= decide_page;
      head_beat <= decide_offset[14:8];
      head_first_row <= decide_offset[14:7];
      head_last_row <= decide_offset[14:7] + {6'd0, rows_last};
      head_rows_last <= rows_last;
      head_beats_last <= beat_end[9:8];
    end
  end

  // source decision
  logic is_data;
  logic match0;
  logic match1;
  logic from_buffer;
  logic chosen_buf;
  logic chosen_open;
  logic use_residue;
  logic needs_pin;
  logic from_dram;
  logic dram_abort;
  logic holder_busy;
  logic holder_release;
  logic holder_capture;

  assign is_data = head_kind == MAP_DATA;
  assign match0 = (buf_page0 == head_page) && (buf_open[0] || buf_draining[0]);
  assign match1 = (buf_page1 == head_page) && (buf_open[1] || buf_draining[1]);
  assign from_buffer = is_data && (match0 || match1);
  assign chosen_buf = !match0;
  assign chosen_open = chosen_buf ? buf_open[1] : buf_open[0];
  assign use_residue = chosen_open && (head_last_row == residue_row);
  assign needs_pin = !use_residue || (head_rows_last != 2'd0);
  assign from_dram = is_data && !(match0 || match1);
  assign dram_abort = head_reset_seen || dram_reset;

  // one residue holder: a second line that needs the residue row waits
  assign decide = head_valid
               && !(from_buffer && use_residue && holder_busy && !holder_release)
               && !(from_dram && !dram_abort && req_full);

  assign holder_capture = decide && from_buffer && use_residue;

  assign req_push = decide && from_dram && !dram_abort;
  assign req_page = head_page;
  assign req_beat = head_beat;
  assign req_last = head_beats_last;
  assign req_tag = decide_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_ptr <= '0;
      undecided_count <= '0;
    end else begin
      if (decide)
        decide_ptr <= next_index(decide_ptr);
      undecided_count <= undecided_count + COUNT_BITS'(map_arrive) - COUNT_BITS'(decide);
    end
  end

  // residue holder
  logic holder_clk;

  clp_clock_gate u_holder_gate (
    .clk(clk),
    .enable(holder_capture),
    .scan_en(scan_en),
    .gated_clk(holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    residue_hold <= residue_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      holder_busy <= 1'b0;
    else
      holder_busy <= holder_capture || (holder_busy && !holder_release);
  end

  // slot state
  logic [ENTRIES-1:0] committed_next;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic write;

    assign write = decide && (decide_ptr == INDEX_BITS'(slot));
    assign committed_next[slot] = slot_committed[slot] || (commit_valid && commit_tag == INDEX_BITS'(slot));

    always_ff @(posedge clk) begin
      if (write) begin
        slot_buf[slot] <= chosen_buf;
        slot_residue[slot] <= use_residue;
        slot_rows_last[slot] <= head_rows_last;
        slot_beats_last[slot] <= head_beats_last;
        slot_first_row[slot] <= head_first_row;
      end
    end

    // a DRAM line not received in full when rst_dram_n is low is aborted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_mode[slot] <= MODE_TOKEN;
        slot_committed[slot] <= 1'b0;
        slot_aborted[slot] <= 1'b0;
      end else if (write) begin
        slot_mode[slot] <= from_buffer ? MODE_BUFFER : (from_dram && !dram_abort) ? MODE_DRAM : MODE_TOKEN;
        slot_committed[slot] <= 1'b0;
        slot_aborted[slot] <= from_dram && dram_abort;
      end else begin
        slot_committed[slot] <= committed_next[slot];
        if (dram_reset && slot_mode[slot] == MODE_DRAM && !committed_next[slot])
          slot_aborted[slot] <= 1'b1;
      end
    end
  end

  // piece sequencer: one piece of the line at fill_ptr a cycle
  logic piece_valid;
  logic [1:0] piece_type;
  logic [7:0] piece_row;
  logic piece_buf;
  logic [1:0] piece_number;
  logic [1:0] fill_mode;
  logic fill_aborted;
  logic [1:0] fill_rows_last;
  logic [1:0] fill_sram_last;
  logic piece_token;
  logic piece_last;
  logic piece_unpin;
  logic piece_allowed;
  logic piece_issue;
  logic line_done;
  logic land_unpin;
  logic land_buf;

  assign fill_mode = slot_mode[fill_ptr];
  assign fill_aborted = slot_aborted[fill_ptr];
  assign fill_rows_last = slot_rows_last[fill_ptr];
  assign fill_sram_last = fill_rows_last - 2'(slot_residue[fill_ptr]);

  assign piece_token = (piece_type == PIECE_TOKEN) || (piece_type == PIECE_BEAT && fill_aborted);
  assign piece_last = piece_token || (fill_mode == MODE_BUFFER ? piece_number == fill_rows_last : piece_number == slot_beats_last[fill_ptr]);
  assign piece_unpin = (piece_type == PIECE_ROW) && (piece_number == fill_sram_last);

  // the first piece of a line lands two cycles after issue. By then the
  // lines ahead of it in the window and the landing stage must have moved on,
  // so the coarse and stream stages need room for them whatever ex_ready does.
  logic [2:0] lines_held;

  assign lines_held = 3'(window_full) + 3'(land_last) + 3'(coarse_full) + 3'(stream_full);
  assign piece_allowed = piece_valid && (piece_number != 2'd0 || lines_held <= 3'd2);

  assign rd_req = piece_allowed && (piece_type == PIECE_ROW);
  assign rd_buf = piece_buf;
  assign rd_row = piece_row;

  always_comb begin
    piece_issue = 1'b0;
    if (piece_allowed) begin
      if (piece_token || piece_type == PIECE_RESIDUE)
        piece_issue = 1'b1;
      else if (piece_type == PIECE_ROW)
        piece_issue = rd_gnt;
      else
        piece_issue = beat_valid;
    end
  end

  assign beat_pop = piece_issue && (piece_type == PIECE_BEAT) && !piece_token;
  assign line_done = piece_issue && piece_last;

  // next piece, from the same line or the next one
  logic [INDEX_BITS-1:0] following_ptr;
  logic [1:0] same_number;
  logic [1:0] same_type;
  logic [7:0] same_row;
  logic [1:0] following_type;

  assign following_ptr = next_index(fill_ptr);
  assign same_number = piece_number + 2'(piece_issue);
  assign same_type = piece_of(fill_mode, slot_residue[fill_ptr], fill_rows_last, same_number);
  assign same_row = slot_first_row[fill_ptr] + {6'd0, same_number};
  assign following_type = piece_of(slot_mode[following_ptr], slot_residue[following_ptr], slot_rows_last[following_ptr], 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      decided_count <= '0;
      piece_valid <= 1'b0;
      piece_number <= '0;
    end else begin
      decided_count <= decided_count + COUNT_BITS'(decide) - COUNT_BITS'(line_done);
      piece_valid <= (decided_count - COUNT_BITS'(line_done)) != '0;
      if (line_done) begin
        fill_ptr <= following_ptr;
        piece_number <= '0;
      end else begin
        piece_number <= same_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      piece_type <= following_type;
      piece_row <= slot_first_row[following_ptr];
      piece_buf <= slot_buf[following_ptr];
    end else begin
      piece_type <= same_type;
      piece_row <= same_row;
      piece_buf <= slot_buf[fill_ptr];
    end
  end

  // landing stage: rows come back from the SRAM, residue and beats are read
  // from their registers in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_row <= 1'b0;
      land_residue <= 1'b0;
      land_beat <= 1'b0;
      land_last <= 1'b0;
      land_unpin <= 1'b0;
    end else begin
      land_row <= piece_issue && piece_type == PIECE_ROW;
      land_residue <= piece_issue && piece_type == PIECE_RESIDUE;
      land_beat <= beat_pop;
      land_last <= line_done;
      land_unpin <= piece_issue && piece_unpin;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_issue) begin
      land_slot <= piece_number;
      land_odd <= (fill_mode == MODE_DRAM) && fill_offset[7];
      land_buf <= piece_buf;
      land_beat_index <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      land_data <= !piece_token;
      land_kind <= fill_aborted ? MAP_NONE : fill_kind;
      land_status <= fill_aborted ? ST_ABORTED : fill_status;
      land_size <= fill_size;
      land_shift <= fill_offset[6:0];
    end
  end

  assign holder_release = land_residue;

  // pins: a buffer stays pinned until its last row read has returned
  for (genvar index = 0; index < 2; index++) begin : g_pin
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic add;
    logic remove;

    assign add = decide && from_buffer && needs_pin && (chosen_buf == 1'(index));
    assign remove = land_unpin && (land_buf == 1'(index));
    assign count_next = count + COUNT_BITS'(add) - COUNT_BITS'(remove);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        buf_pinned[index] <= 1'b0;
      end else begin
        count <= count_next;
        buf_pinned[index] <= count_next != '0;
      end
    end
  end

endmodule
