module clp_lane_expand
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stored line from the extractor
  input  logic in_valid,
  output logic in_ready,
  input  logic [LINE_BITS-1:0] in_stream,
  input  logic [SIZE_BITS-1:0] in_size,
  input  logic [1:0] in_kind,
  input  logic [1:0] in_status,

  // read link
  output logic lr_valid,
  input  logic lr_ready,
  output logic [LINK_BITS-1:0] lr_data,
  output logic lr_last,
  output logic [1:0] lr_status
);

  localparam int MODES = 7;

  // expansion modes, none set for a line of zeros
  localparam int MODE_RAW = 0;
  localparam int MODE_REPEAT = 1;
  localparam int MODE_B8D1 = 2;
  localparam int MODE_B8D2 = 3;
  localparam int MODE_B8D4 = 4;
  localparam int MODE_B4D1 = 5;
  localparam int MODE_B4D2 = 6;

  logic accept;
  logic push;
  logic pop;
  logic ready_q;

  logic [3:0] in_code;
  logic in_data_kind;
  logic in_raw;
  logic [MODES-1:0] in_mode;
  logic [1:0] in_line_status;

  logic line_valid;
  logic line_clk;
  logic [LINE_BITS-1:0] line_stream;
  logic [MODES-1:0] line_mode;
  logic [1:0] line_status;
  logic line_valid_next;
  logic [BEATS_PER_LINE-1:0] beat;
  logic [BEATS_PER_LINE-1:0] beat_next;
  logic beat_final;

  logic [63:0] raw_word [WORDS_PER_CYCLE];
  logic [7:0] delta_b8d1 [WORDS_PER_CYCLE];
  logic [15:0] delta_b8d2 [WORDS_PER_CYCLE];
  logic [31:0] delta_b8d4 [WORDS_PER_CYCLE];
  logic [7:0] delta_b4d1_low [WORDS_PER_CYCLE];
  logic [7:0] delta_b4d1_high [WORDS_PER_CYCLE];
  logic [15:0] delta_b4d2_low [WORDS_PER_CYCLE];
  logic [15:0] delta_b4d2_high [WORDS_PER_CYCLE];
  logic [LINK_BITS-1:0] expanded;

  logic head_valid;
  logic head_load;
  logic head_clk;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_load;
  logic skid_clk;
  logic [LINK_BITS-1:0] skid_data;
  logic skid_last;
  logic [1:0] skid_status;

  // header decode
  assign in_code = in_stream[3:0];
  assign in_data_kind = in_kind == MAP_DATA;
  assign in_raw = in_size == SIZE_RAW;

  always_comb begin
    in_mode = '0;
    in_mode[MODE_RAW] = in_data_kind & in_raw;
    in_mode[MODE_REPEAT] = in_data_kind & ~in_raw & (in_code == CODE_REPEAT);
    in_mode[MODE_B8D1] = in_data_kind & ~in_raw & (in_code == CODE_B8D1);
    in_mode[MODE_B8D2] = in_data_kind & ~in_raw & (in_code == CODE_B8D2);
    in_mode[MODE_B8D4] = in_data_kind & ~in_raw & (in_code == CODE_B8D4);
    in_mode[MODE_B4D1] = in_data_kind & ~in_raw & (in_code == CODE_B4D1);
    in_mode[MODE_B4D2] = in_data_kind & ~in_raw & (in_code == CODE_B4D2);
  end

  // kinds other than data and zero are returned as no data with the given status
  always_comb begin
    if (in_data_kind)
      in_line_status = (~in_raw & (in_code > CODE_B4D2)) ? ST_DATA_ERROR : ST_OK;
    else if (in_kind == MAP_ZERO)
      in_line_status = ST_OK;
    else
      in_line_status = in_status;
  end

  // line register, freed as its last beat is expanded
  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;
  assign push = line_valid & ~skid_valid;
  assign beat_final = beat[BEATS_PER_LINE-1];

  assign line_valid_next = accept | (line_valid & ~(push & beat_final));

  always_comb begin
    beat_next = beat;
    if (accept)
      beat_next = BEATS_PER_LINE'(1);
    else if (push)
      beat_next = {beat[BEATS_PER_LINE-2:0], 1'b0};
  end

  // ready when the line register is free, or will be after its last beat goes to a free output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      beat <= BEATS_PER_LINE'(1);
      ready_q <= 1'b0;
    end else begin
      line_valid <= line_valid_next;
      beat <= beat_next;
      ready_q <= ~line_valid_next | (beat_next[BEATS_PER_LINE-1] & ~skid_valid_next);
    end
  end

  clp_clock_gate u_line_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_stream <= in_stream;
    line_mode <= in_mode;
    line_status <= in_line_status;
  end

  // fields of the words in this beat
  always_comb begin
    for (int i = 0; i < WORDS_PER_CYCLE; i++) begin
      raw_word[i] = '0;
      delta_b8d1[i] = '0;
      delta_b8d2[i] = '0;
      delta_b8d4[i] = '0;
      delta_b4d1_low[i] = '0;
      delta_b4d1_high[i] = '0;
      delta_b4d2_low[i] = '0;
      delta_b4d2_high[i] = '0;
      for (int j = 0; j < BEATS_PER_LINE; j++) begin
        if (beat[j]) begin
          raw_word[i] = raw_word[i] | line_stream[64*(j*WORDS_PER_CYCLE+i) +: 64];
          delta_b8d1[i] = delta_b8d1[i] | line_stream[68+8*(j*WORDS_PER_CYCLE+i) +: 8];
          delta_b8d2[i] = delta_b8d2[i] | line_stream[68+16*(j*WORDS_PER_CYCLE+i) +: 16];
          delta_b8d4[i] = delta_b8d4[i] | line_stream[68+32*(j*WORDS_PER_CYCLE+i) +: 32];
          delta_b4d1_low[i] = delta_b4d1_low[i] | line_stream[36+16*(j*WORDS_PER_CYCLE+i) +: 8];
          delta_b4d1_high[i] = delta_b4d1_high[i] | line_stream[44+16*(j*WORDS_PER_CYCLE+i) +: 8];
          delta_b4d2_low[i] = delta_b4d2_low[i] | line_stream[36+32*(j*WORDS_PER_CYCLE+i) +: 16];
          delta_b4d2_high[i] = delta_b4d2_high[i] | line_stream[52+32*(j*WORDS_PER_CYCLE+i) +: 16];
        end
      end
    end
  end

  for (genvar i = 0; i < WORDS_PER_CYCLE; i++) begin : g_word
    clp_lane_expand_word u_word (
      .use_raw(line_mode[MODE_RAW]),
      .use_repeat(line_mode[MODE_REPEAT]),
      .use_b8d1(line_mode[MODE_B8D1]),
      .use_b8d2(line_mode[MODE_B8D2]),
      .use_b8d4(line_mode[MODE_B8D4]),
      .use_b4d1(line_mode[MODE_B4D1]),
      .use_b4d2(line_mode[MODE_B4D2]),
      .raw_word(raw_word[i]),
      .base_wide(line_stream[67:4]),
      .base_narrow(line_stream[35:4]),
      .delta_b8d1(delta_b8d1[i]),
      .delta_b8d2(delta_b8d2[i]),
      .delta_b8d4(delta_b8d4[i]),
      .delta_b4d1_low(delta_b4d1_low[i]),
      .delta_b4d1_high(delta_b4d1_high[i]),
      .delta_b4d2_low(delta_b4d2_low[i]),
      .delta_b4d2_high(delta_b4d2_high[i]),
      .word(expanded[64*i +: 64])
    );
  end

  // output beats, a head register and one skid entry so that expansion never waits on lr_ready
  assign pop = head_valid & lr_ready;
  assign head_load = (~head_valid | pop) & (skid_valid | push);
  assign skid_load = push & head_valid & ~pop;
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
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

  always_ff @(posedge head_clk) begin
    lr_data <= skid_valid ? skid_data : expanded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_last <= 1'b0;
      lr_status <= ST_OK;
    end else if (head_load) begin
      lr_last <= skid_valid ? skid_last : beat_final;
      lr_status <= skid_valid ? skid_status : line_status;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= expanded;
    skid_last <= beat_final;
    skid_status <= line_status;
  end

  assign lr_valid = head_valid;

endmodule
