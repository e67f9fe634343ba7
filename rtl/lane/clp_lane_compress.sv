module clp_lane_compress
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic compress_en,

  // write link
  input  logic in_valid,
  output logic in_ready,
  input  logic [29:0] in_addr,
  input  logic [LINK_BITS-1:0] in_data,
  input  logic in_last,

  // chunks to the packer
  output logic out_valid,
  input  logic out_ready,
  output logic [ROW_BITS-1:0] out_data,
  output logic [7:0] out_bits,
  output logic out_first,
  output logic out_last,
  output logic [SIZE_BITS-1:0] out_size,
  output logic [29:0] out_addr
);

  localparam int BEAT_INDEX_BITS = $clog2(BEATS_PER_LINE);
  localparam int FITS = 7;

  // fit flag order
  localparam int FIT_ZERO = 0;
  localparam int FIT_REPEAT = 1;
  localparam int FIT_B8D1 = 2;
  localparam int FIT_B8D2 = 3;
  localparam int FIT_B8D4 = 4;
  localparam int FIT_B4D1 = 5;
  localparam int FIT_B4D2 = 6;

  logic accept;
  logic consume;
  logic build;
  logic advance;

  logic head_valid;
  logic head_load;
  logic [LINK_BITS-1:0] head_data;
  logic head_en;
  logic head_clk;
  logic skid_valid;
  logic skid_load;
  logic [LINK_BITS-1:0] skid_data;
  logic skid_en;
  logic skid_clk;
  logic ready_q;

  logic [29:0] line_addr;
  logic addr_clk;

  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic beat_first;
  logic beat_final;
  logic line_full;
  logic [BEATS_PER_LINE-1:0] slot_clk;
  logic [LINE_BITS-1:0] line;

  logic [63:0] base;
  logic [FITS-1:0] word_fit [WORDS_PER_CYCLE];
  logic [32*WORDS_PER_CYCLE-1:0] beat_delta_even;
  logic [16*WORDS_PER_CYCLE-1:0] beat_delta_odd;
  logic [255:0] delta_even;
  logic [127:0] delta_odd;
  logic [FITS-1:0] beat_fit;
  logic [FITS-1:0] line_fit;

  logic [LINE_BITS-1:0] stream;
  logic [SIZE_BITS-1:0] stream_size;

  logic [ROW_BITS-1:0] emit_top;
  logic [LINE_BITS-ROW_BITS-1:0] emit_low;
  logic [SIZE_BITS-1:0] remaining;
  logic [SIZE_BITS-1:0] remaining_next;
  logic emit_load_clk;
  logic emit_shift_clk;

  // input stage, a head register and one skid entry so that in_ready is a flop
  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;

  assign head_load = (~head_valid | consume) & (skid_valid | accept);
  assign skid_load = accept & head_valid & ~consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~consume);
      skid_valid <= skid_load | (skid_valid & ~consume);
      ready_q <= ~(skid_load | (skid_valid & ~consume));
    end
  end

  clp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  clp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  // compress_en travels with each beat and counts at the first beat of a line
  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_en <= skid_en;
    end else begin
      head_data <= in_data;
      head_en <= compress_en;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_en <= compress_en;
  end

  // Address, taken with the last beat. It is read at the build of that line, before the next line can
  // complete, because only two beats of the next line fit in the head and skid registers meanwhile.
  clp_clock_gate u_addr_gate (
    .clk(clk),
    .enable(accept & in_last),
    .scan_en(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    line_addr <= in_addr;
  end

  // line buffer, one slot a beat with the deltas of its words
  assign consume = head_valid & (~line_full | build);
  assign beat_first = beat_index == '0;
  assign beat_final = beat_index == BEAT_INDEX_BITS'(BEATS_PER_LINE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      line_full <= 1'b0;
    end else begin
      if (consume)
        beat_index <= beat_final ? '0 : beat_index + 1'b1;
      line_full <= (consume & beat_final) | (line_full & ~build);
    end
  end

  for (genvar j = 0; j < BEATS_PER_LINE; j++) begin : g_slot
    clp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(consume & (beat_index == BEAT_INDEX_BITS'(j))),
      .scan_en(scan_en),
      .gated_clk(slot_clk[j])
    );

    logic [LINK_BITS-1:0] slot;
    logic [32*WORDS_PER_CYCLE-1:0] slot_delta_even;
    logic [16*WORDS_PER_CYCLE-1:0] slot_delta_odd;

    always_ff @(posedge slot_clk[j]) begin
      slot <= head_data;
      slot_delta_even <= beat_delta_even;
      slot_delta_odd <= beat_delta_odd;
    end

    assign line[j*LINK_BITS +: LINK_BITS] = slot;
    assign delta_even[j*32*WORDS_PER_CYCLE +: 32*WORDS_PER_CYCLE] = slot_delta_even;
    assign delta_odd[j*16*WORDS_PER_CYCLE +: 16*WORDS_PER_CYCLE] = slot_delta_odd;
  end

  // analysis, W words a beat against word 0
  assign base = beat_first ? head_data[63:0] : line[63:0];

  for (genvar i = 0; i < WORDS_PER_CYCLE; i++) begin : g_fit
    clp_lane_compress_fit u_fit (
      .word(head_data[64*i +: 64]),
      .base(base),
      .fit_zero(word_fit[i][FIT_ZERO]),
      .fit_repeat(word_fit[i][FIT_REPEAT]),
      .fit_b8d1(word_fit[i][FIT_B8D1]),
      .fit_b8d2(word_fit[i][FIT_B8D2]),
      .fit_b8d4(word_fit[i][FIT_B8D4]),
      .fit_b4d1(word_fit[i][FIT_B4D1]),
      .fit_b4d2(word_fit[i][FIT_B4D2]),
      .delta_even(beat_delta_even[32*i +: 32]),
      .delta_odd(beat_delta_odd[16*i +: 16])
    );
  end

  always_comb begin
    beat_fit = beat_first ? {FITS{head_en}} : line_fit;
    for (int i = 0; i < WORDS_PER_CYCLE; i++)
      beat_fit = beat_fit & word_fit[i];
  end

  always_ff @(posedge clk) begin
    if (consume)
      line_fit <= beat_fit;
  end

  // select and stream layout
  clp_lane_compress_encode u_encode (
    .line(line),
    .delta_even(delta_even),
    .delta_odd(delta_odd),
    .fit_zero(line_fit[FIT_ZERO]),
    .fit_repeat(line_fit[FIT_REPEAT]),
    .fit_b8d1(line_fit[FIT_B8D1]),
    .fit_b8d2(line_fit[FIT_B8D2]),
    .fit_b8d4(line_fit[FIT_B8D4]),
    .fit_b4d1(line_fit[FIT_B4D1]),
    .fit_b4d2(line_fit[FIT_B4D2]),
    .stream(stream),
    .size(stream_size)
  );

  // emit, one 128-bit chunk a cycle from the bottom of a shift register
  assign build = line_full & (~out_valid | (out_ready & out_last));
  assign advance = out_valid & out_ready & ~out_last;
  assign remaining_next = remaining - SIZE_BITS'(ROW_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (build)
      out_valid <= 1'b1;
    else if (out_ready & out_last)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bits <= '0;
    end else if (build) begin
      out_first <= 1'b1;
      out_last <= stream_size <= SIZE_BITS'(ROW_BITS);
      out_bits <= stream_size < SIZE_BITS'(ROW_BITS) ? stream_size[7:0] : 8'(ROW_BITS);
    end else if (advance) begin
      out_first <= 1'b0;
      out_last <= remaining_next <= SIZE_BITS'(ROW_BITS);
      out_bits <= remaining_next < SIZE_BITS'(ROW_BITS) ? remaining_next[7:0] : 8'(ROW_BITS);
    end
  end

  always_ff @(posedge clk) begin
    if (build)
      remaining <= stream_size;
    else if (advance)
      remaining <= remaining_next;
  end

  clp_clock_gate u_emit_load_gate (
    .clk(clk),
    .enable(build),
    .scan_en(scan_en),
    .gated_clk(emit_load_clk)
  );

  clp_clock_gate u_emit_shift_gate (
    .clk(clk),
    .enable(build | advance),
    .scan_en(scan_en),
    .gated_clk(emit_shift_clk)
  );

  always_ff @(posedge emit_load_clk) begin
    emit_top <= stream[LINE_BITS-1 -: ROW_BITS];
    out_size <= stream_size;
    out_addr <= line_addr;
  end

  always_ff @(posedge emit_shift_clk) begin
    if (build)
      emit_low <= stream[LINE_BITS-ROW_BITS-1:0];
    else
      emit_low <= {emit_top, emit_low[LINE_BITS-ROW_BITS-1:ROW_BITS]};
  end

  assign out_data = emit_low[ROW_BITS-1:0];

endmodule
