module clp_lane_pack
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // chunks from the compressor
  input  logic in_valid,
  output logic in_ready,
  input  logic [ROW_BITS-1:0] in_data,
  input  logic [7:0] in_bits,
  input  logic in_first,
  input  logic in_last,
  input  logic [SIZE_BITS-1:0] in_size,
  input  logic [29:0] in_addr,

  // free pages
  input  logic page_valid,
  input  logic [PAGE_BITS-1:0] page_number,
  input  logic page_poison,
  output logic page_take,
  output logic page_wait,
  output logic page_poison_take,

  // flush
  input  logic flush_req,
  output logic flush_ack,
  output logic line_placed,
  output logic pack_idle,

  // updates
  input  logic update_space,
  output logic update_push,
  output logic [29:0] update_addr,
  output logic [PAGE_BITS-1:0] update_page,
  output logic [OFFSET_BITS-1:0] update_offset,
  output logic [SIZE_BITS-1:0] update_size,
  output logic update_poison,

  // page buffers
  output logic [1:0] pack_write,
  output logic [7:0] pack_row0,
  output logic [7:0] pack_row1,
  output logic [ROW_BITS-1:0] pack_data0,
  output logic [ROW_BITS-1:0] pack_data1,
  input  logic [1:0] buf_free,
  input  logic [1:0] buf_draining,
  output logic [1:0] buf_open,
  output logic [PAGE_BITS-1:0] buf_page0,
  output logic [PAGE_BITS-1:0] buf_page1,
  output logic [7:0] residue_row,
  output logic [ROW_BITS-1:0] residue_data,
  output logic seal_valid,
  output logic seal_buf,
  output logic [PAGE_BITS-1:0] seal_page
);

  // seal operand
  // the line fits when fill <= threshold, so the seal is the carry out of fill + ~threshold.
  // a raw line starts at fill rounded up to 256, so its threshold is rounded down to 256.
  logic in_raw;
  logic [15:0] in_threshold;
  logic [15:0] in_limit;
  logic [15:0] in_seal_operand;

  assign in_raw = (in_size == SIZE_RAW);
  assign in_limit = 16'(PAGE_SIZE_BITS) - {6'd0, in_size};
  assign in_threshold = in_raw ? {in_limit[15:8], 8'd0} : in_limit;
  assign in_seal_operand = ~in_threshold;

  // input stage, head and skid entries
  logic head_valid_q;
  logic [ROW_BITS-1:0] head_data_q;
  logic [7:0] head_bits_q;
  logic head_first_q;
  logic head_last_q;
  logic [SIZE_BITS-1:0] head_size_q;
  logic [29:0] head_addr_q;
  logic [15:0] seal_operand_q;
  logic head_raw_q;

  logic skid_valid_q;
  logic [ROW_BITS-1:0] skid_data_q;
  logic [7:0] skid_bits_q;
  logic skid_first_q;
  logic skid_last_q;
  logic [SIZE_BITS-1:0] skid_size_q;
  logic [29:0] skid_addr_q;
  logic [15:0] skid_seal_operand_q;
  logic skid_raw_q;

  logic advance;
  logic push;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign in_ready = !skid_valid_q;
  assign push = in_valid && in_ready;
  assign head_load = (!head_valid_q || advance) && (skid_valid_q || push);
  assign skid_load = push && head_valid_q && !advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (!head_valid_q || advance)
        head_valid_q <= skid_valid_q || push;
      if (skid_valid_q)
        skid_valid_q <= !advance;
      else
        skid_valid_q <= skid_load;
    end
  end

  clp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid_q) begin
      head_data_q <= skid_data_q;
      head_bits_q <= skid_bits_q;
      head_first_q <= skid_first_q;
      head_last_q <= skid_last_q;
      head_size_q <= skid_size_q;
      head_addr_q <= skid_addr_q;
      seal_operand_q <= skid_seal_operand_q;
      head_raw_q <= skid_raw_q;
    end else begin
      head_data_q <= in_data;
      head_bits_q <= in_bits;
      head_first_q <= in_first;
      head_last_q <= in_last;
      head_size_q <= in_size;
      head_addr_q <= in_addr;
      seal_operand_q <= in_seal_operand;
      head_raw_q <= in_raw;
    end
  end

  clp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
    skid_bits_q <= in_bits;
    skid_first_q <= in_first;
    skid_last_q <= in_last;
    skid_size_q <= in_size;
    skid_addr_q <= in_addr;
    skid_seal_operand_q <= in_seal_operand;
    skid_raw_q <= in_raw;
  end

  // fill pointer and seal
  logic [15:0] fill_q;
  logic page_open_q;
  logic [PAGE_BITS-1:0] page_q;
  logic [16:0] seal_sum;
  logic seal;
  logic new_page;
  logic [15:0] fill_next_raw;
  logic [15:0] fill_next_packed;
  logic [15:0] fill_next;
  logic s2_ready;
  logic flush_go;
  logic first_go;
  logic place_open;
  logic place_new;
  logic place_poison;
  logic seal_only;

  assign seal_sum = {1'b0, fill_q} + {1'b0, seal_operand_q};
  assign seal = seal_sum[16];
  assign new_page = seal || !page_open_q;

  assign fill_next_raw = {fill_q[15:8] + ((|fill_q[7:0]) ? 8'd3 : 8'd2), 8'd0};
  assign fill_next_packed = fill_q + {6'd0, head_size_q};
  assign fill_next = new_page ? {6'd0, head_size_q} : (head_raw_q ? fill_next_raw : fill_next_packed);

  // line decisions
  logic line_busy_q;

  assign flush_go = flush_req && !line_busy_q && s2_ready;
  assign first_go = head_valid_q && head_first_q && s2_ready && !flush_go;
  assign place_open = page_open_q && !seal;
  assign place_new = new_page && page_valid;
  assign place_poison = !page_open_q && !page_valid && page_poison;
  assign seal_only = page_open_q && seal && !page_valid;

  assign advance = head_valid_q && s2_ready && !flush_go &&
                   (!head_first_q || place_open || place_new || place_poison);

  assign page_take = first_go && place_new;
  assign page_poison_take = first_go && place_poison;
  assign page_wait = head_valid_q && head_first_q && !page_open_q && !page_valid;
  assign flush_ack = flush_go;
  assign line_placed = advance && head_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 16'd0;
      page_open_q <= 1'b0;
      line_busy_q <= 1'b0;
    end else begin
      if (first_go)
        fill_q <= fill_next;
      if (flush_go)
        page_open_q <= 1'b0;
      else if (first_go)
        page_open_q <= place_open || page_valid;
      if (advance)
        line_busy_q <= !head_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (page_take)
      page_q <= page_number;
  end

  // placement of the chunk
  logic [7:0] aligned_high;
  logic [14:0] open_start;
  logic [14:0] first_start;
  logic [6:0] line_shift_q;
  logic [7:0] line_row_q;
  logic [PAGE_BITS-1:0] line_page_q;
  logic [14:0] line_start_q;
  logic line_poison_q;
  logic [6:0] chunk_shift;
  logic [7:0] chunk_row;
  logic [PAGE_BITS-1:0] chunk_page;
  logic [14:0] chunk_start;
  logic chunk_poison;

  assign aligned_high = fill_q[15:8] + {7'd0, |fill_q[7:0]};
  assign open_start = head_raw_q ? {aligned_high[6:0], 8'd0} : fill_q[14:0];
  assign first_start = new_page ? 15'd0 : open_start;

  assign chunk_shift = head_first_q ? first_start[6:0] : line_shift_q;
  assign chunk_row = head_first_q ? first_start[14:7] : line_row_q + 8'd1;
  assign chunk_page = head_first_q ? (new_page ? page_number : page_q) : line_page_q;
  assign chunk_start = head_first_q ? first_start : line_start_q;
  assign chunk_poison = head_first_q ? place_poison : line_poison_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      line_shift_q <= chunk_shift;
      line_row_q <= chunk_row;
      line_page_q <= chunk_page;
      line_start_q <= chunk_start;
      line_poison_q <= chunk_poison;
    end
  end

  // write stage
  logic op_valid_q;
  logic op_seal_q;
  logic op_open_q;
  logic op_chunk_q;
  logic op_first_q;
  logic op_last_q;
  logic op_poison_q;
  logic [6:0] op_shift_q;
  logic [7:0] op_row_q;
  logic [7:0] op_bits_q;
  logic [ROW_BITS-1:0] op_data_q;
  logic [PAGE_BITS-1:0] op_page_q;
  logic [14:0] op_start_q;
  logic [SIZE_BITS-1:0] op_size_q;
  logic [29:0] op_addr_q;
  logic op_seal;
  logic op_emit;
  logic op_clk;

  assign op_seal = flush_go || (first_go && page_open_q && seal);
  assign op_emit = advance || (flush_go && page_open_q) || (first_go && seal_only);

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid_q <= 1'b0;
    else if (s2_ready)
      op_valid_q <= op_emit;
  end

  always_ff @(posedge clk) begin
    if (s2_ready) begin
      op_seal_q <= op_seal;
      op_open_q <= advance && head_first_q && place_new;
      op_chunk_q <= advance;
      op_first_q <= head_first_q;
      op_last_q <= head_last_q;
      op_poison_q <= chunk_poison;
      op_shift_q <= chunk_shift;
      op_row_q <= chunk_row;
      op_bits_q <= head_bits_q;
      op_page_q <= chunk_page;
      op_start_q <= chunk_start;
      op_size_q <= head_size_q;
      op_addr_q <= head_addr_q;
    end
  end

  clp_clock_gate u_op_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_data_q <= head_data_q;
  end

  // funnel shift
  logic [ROW_BITS-1:0] rotated;
  logic [ROW_BITS-1:0] keep_new;
  logic [ROW_BITS-1:0] row_data;
  logic [ROW_BITS-1:0] residue_q;
  logic [7:0] end_bit;
  logic row_full;
  logic spill;

  always_comb begin
    rotated = op_data_q;
    for (int s = 0; s < 7; s++) begin
      if (op_shift_q[s])
        rotated = (rotated << (1 << s)) | (rotated >> (ROW_BITS - (1 << s)));
    end
  end

  assign keep_new = {ROW_BITS{1'b1}} << op_shift_q;
  assign row_data = (rotated & keep_new) | (residue_q & ~keep_new);
  assign end_bit = {1'b0, op_shift_q} + op_bits_q;
  assign row_full = end_bit[7];
  assign spill = end_bit[7] && (|end_bit[6:0]);

  // open page state
  logic open_valid_q;
  logic open_buf_q;
  logic new_buf;
  logic [PAGE_BITS-1:0] page0_q;
  logic [PAGE_BITS-1:0] page1_q;
  logic [7:0] residue_row_q;
  logic partial_q;
  logic align_flush;
  logic raw_next;
  logic early_flush;
  logic early_close;
  logic seal_wait;
  logic open_wait;
  logic update_wait;
  logic complete;
  logic chunk_done;
  logic residue_write;
  logic residue_select;
  logic chunk_write;
  logic chunk_buf;
  logic residue_clk;

  assign new_buf = !open_buf_q;

  // a line that starts a fresh row while the residue row is partial (raw alignment) writes the residue row first
  assign align_flush = op_valid_q && op_chunk_q && op_first_q && !op_poison_q && !op_open_q &&
                       partial_q && (op_shift_q == 7'd0);
  // the residue row is written ahead of a raw line when the port is free, to avoid the stall above:
  // in an idle cycle, or with the last chunk of the line before when that chunk ends inside its row
  assign raw_next = head_valid_q && head_first_q && head_raw_q && page_open_q;
  assign early_flush = !op_valid_q && raw_next && partial_q;
  assign early_close = raw_next && op_last_q && !row_full;

  assign seal_wait = op_seal_q && !op_open_q && (|buf_draining);
  assign open_wait = op_open_q && !buf_free[new_buf];
  assign update_wait = op_chunk_q && op_last_q && !update_space;
  assign complete = op_valid_q && !seal_wait && !open_wait && !align_flush && !update_wait;
  assign s2_ready = !op_valid_q || complete;

  assign chunk_done = complete && op_chunk_q && !op_poison_q;
  assign residue_write = align_flush || early_flush || (complete && op_seal_q && partial_q);
  assign chunk_write = chunk_done && (row_full || early_close);
  assign chunk_buf = op_open_q ? new_buf : open_buf_q;

  assign pack_write[0] = (residue_write && !open_buf_q) || (chunk_write && !chunk_buf);
  assign pack_write[1] = (residue_write && open_buf_q) || (chunk_write && chunk_buf);

  // the open buffer takes the residue row in every case that may write it, so the
  // row and data selects do not wait for the stall decision
  assign residue_select = (op_valid_q && op_seal_q) || align_flush || early_flush;
  assign pack_row0 = (residue_select && !open_buf_q) ? residue_row_q : op_row_q;
  assign pack_row1 = (residue_select && open_buf_q) ? residue_row_q : op_row_q;
  assign pack_data0 = (residue_select && !open_buf_q) ? residue_q : row_data;
  assign pack_data1 = (residue_select && open_buf_q) ? residue_q : row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
      open_buf_q <= 1'b1;
      residue_row_q <= 8'd0;
      partial_q <= 1'b0;
    end else begin
      if (complete && op_open_q) begin
        open_valid_q <= 1'b1;
        open_buf_q <= new_buf;
      end else if (complete && op_seal_q) begin
        open_valid_q <= 1'b0;
      end
      if (chunk_done) begin
        residue_row_q <= op_row_q + {7'd0, spill};
        partial_q <= (|end_bit[6:0]) && !early_close;
      end else if (residue_write) begin
        partial_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && op_open_q && !new_buf)
      page0_q <= op_page_q;
    if (complete && op_open_q && new_buf)
      page1_q <= op_page_q;
  end

  clp_clock_gate u_residue_gate (
    .clk(clk),
    .enable(chunk_done),
    .scan_en(scan_en),
    .gated_clk(residue_clk)
  );

  // a row that ends exactly at bit 128 stays in the residue register, so that a full page still has a residue row
  always_ff @(posedge residue_clk) begin
    residue_q <= spill ? rotated : row_data;
  end

  assign buf_open[0] = open_valid_q && !open_buf_q;
  assign buf_open[1] = open_valid_q && open_buf_q;
  assign buf_page0 = page0_q;
  assign buf_page1 = page1_q;
  assign residue_row = residue_row_q;
  assign residue_data = residue_q;

  assign seal_valid = complete && op_seal_q;
  assign seal_buf = open_buf_q;
  assign seal_page = open_buf_q ? page1_q : page0_q;

  // update of the line
  assign update_push = complete && op_chunk_q && op_last_q;
  assign update_addr = op_addr_q;
  assign update_page = op_poison_q ? '0 : op_page_q;
  assign update_offset = op_poison_q ? '0 : op_start_q;
  assign update_size = op_poison_q ? '0 : op_size_q;
  assign update_poison = op_poison_q;

  assign pack_idle = !page_open_q && !op_valid_q && !open_valid_q;

endmodule
